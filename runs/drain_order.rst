Drain order after SKIP falls
============================

Release 1.3 mends the drain's tile order and lays both levels out again from the RTL. Run 24
is the first layout of both levels and the sign-off of both revisions on it, every level with
``--record``; run 25 is ``make signoff`` with the release bars on a clean checkout of the
release commit.

The fault
---------

*Draining* in *Ports and registers* has a partition visit the tiles of each slice in order,
skipping a list that is empty or whose tile is dead, and ``CTRL.SKIP`` at 0 sends the dead
lists with a mask of zero instead. The drain kept a row of to-do bits for the slice that it
was draining, and an issued list cleared only its own bit. A dead tile's list that the
priority search passed over while SKIP was 1 kept its bit, so once SKIP fell in the middle of
the slice it was the lowest candidate, and the drain sent it next, after the higher tiles that
it had already sent. With a kill on (2, 3) in partition 1 and SKIP cleared during slice 5,
``rc1`` offered (5, 0), (5, 1), (5, 2), (5, 4), (5, 5), (5, 6) and then (5, 3) with mask 0000.
No entry was lost and no pass hung, but a render core that follows the stated order is handed a
tile that it has already passed.

Every lower bit that is still set in the row at an issue belongs to a dead tile that the search
passed over, because the picked list is the lowest live one. An issued list now clears its own
bit and every lower bit, in the issue branch and in the advance branch, which takes the first
list of the next row (``rtl/part/drain_control.sv``, commit 40a1a22).

The test
--------

A checker on every render port, in every run, fails when a list's first beat does not come
after the previous list of the same pass in (slice, tile) order. No earlier run cleared SKIP
during a drain, so the checker alone does not catch the fault. Run ``test=one_entry`` now ends
with the generated case ``skip_clear``: one pass over partition 1's whole group in slices 2, 5
and 9 with a kill on (2, 3), which times the drain, and then 40 passes that each clear SKIP at
one offset from 16 cycles before to 23 cycles after the offer of (5, 4). The bench checks that
each write landed on its planned cycle and that a dead list skipped after the write was decided
less than three core cycles after the edge that raised ``axi_bvalid``, and the sweep reaches
all three outcomes: (5, 3) sent in its place in 7 passes, (5, 3) skipped and (9, 3) sent in 15,
both skipped in 18.

On the drain before the mend (the fault ``tests/faults/drain_order_below_kept.patch``) the
bench fails::

    test=one_entry               FAIL    0.12 s  ERROR cycle 4396: rc1 pass 8: list (5, 3) after list (5, 4) of the same pass
    11 passed, 1 failed

With no error limit, 24 of the 40 offsets failed.

That sweep reaches only the issue branch: the first pick of each new row has no dead tile below
it, so a drain that clears only its own bit when it opens a row passed all 12 runs. Run
``one_entry`` therefore also loads the case ``skip_stall``: partition 1's group in slices 2 and
5 with a kill on (2, 0), and seven more Gaussians on tile 2, so that (5, 2) holds 8 entries.
Once ``rc1`` has taken 4 lists its ready is held low for 40 cycles. The output buffer then has
room to open slice 5 with (5, 1), past the dead (5, 0), but not for (5, 2), so the decision
after the opening stalls. 24 passes clear SKIP at offsets from 7 cycles before that decision to
17 after it, and (5, 0) is sent in its place with mask 0000 in 7 of them and skipped in 17.
With only the advance branch put back (``tests/faults/drain_order_advance_kept.patch``) the
bench fails::

    test=one_entry               FAIL    0.26 s  ERROR cycle 10748: rc1 pass 8: list (5, 0) after list (5, 1) of the same pass
    11 passed, 1 failed

With no error limit, 17 of the 24 offsets failed, every one at which SKIP fell after the
decision of (5, 1). On the mended RTL all 12 runs pass in both simulators, ``one_entry`` in
13,336 cycles (8,856 before), and the other 11 runs' logs are unchanged. Both patches are
release faults of sign-off's ``binner`` configuration.

Left unchecked by these tests:

* The stall depends on the output buffer's 16 entries and the drain's latency. With 2 to 7
  lists taken before the hold the advance-branch fault fails 17 offsets; with 8 or more the
  window closes to one offset. A change of either could leave the fault uncaught.
* ``axi_bvalid`` rises only on AXI edges, so SKIP starts to govern one core cycle before or
  after the decision in question, never on it: the rule's edge is bracketed, not hit.
* The check of dead lists sent with SKIP on allows a send once the write was taken before the
  list's offer less 5 cycles. Under the hold that bound lies after the real decision, so a
  drain that sent (5, 0) with mask 0000 while SKIP was still 1 would pass the stall sweep.
* No run drains a whole pass with SKIP at 0, and none sets SKIP from 0 to 1 during a drain.

The layout
----------

The partition is frozen and routed, so the mend needed either a functional ECO on the routed
partition or a new layout. The mend changes the next state of a 16-bit row in two branches
through a borrow chain of the picked bit, inside logic that synthesis had flattened, and the
partition's setup at SS had 4.1 ps of margin at 870 MHz. A new layout takes the partition to
GDS in about two minutes and the top in about five, and re-times the new logic with the rest.
Both levels were laid out again from the RTL, which also synthesizes the top's spill bit with
the rest of the top instead of adding it by release 1.2's functional ECO.

The first new layout moved the partition's pins: the pin placer chooses them from the netlist,
and with the new netlist it put most of the spine, render and scan pins elsewhere. The top's
render pins of the four mirrored partitions follow the partition's pins, so 240 pins of
``rc1``, ``rc3``, ``rc5`` and ``rc7`` moved 1.728 um along the top's bottom edge. That layout
was not kept. The partition's floorplan now places every signal pin from
``flow/bin_engine/pins.csv``, which ``scripts/frozen_pins.py`` writes from the floorplan frozen
at commit 5ae344a (rebuilt from commit f9cb0ed's files), with its layer, shape and placement
status (commit ee68be8). The partition's pins section is byte-equal to the frozen floorplan's,
its routed abstract LEF equals release 1.2's, and the top's pins section and outline equal
release 1.2's.

The flow's own timing at 1,111 ps, against release 1.2's layouts rebuilt on the same machine:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Release 1.2
     - Pins placed by the placer
     - Release 1.3
   * - Partition, after the clock tree
     - +1.7 ps, 24,229 cells
     - +7.2 ps, 24,181 cells
     - +15.4 ps, 24,342 cells
   * - Partition, final (setup / hold)
     - -5.5 / +8.9 ps, 24,394 cells
     - +11.2 / +8.2 ps, 24,355 cells
     - +11.6 / +13.3 ps, 24,565 cells
   * - Partition, upper bin's rounds
     - one round of six swaps
     - none needed
     - none needed
   * - Top, final (setup / hold)
     - +13.1 / +14.2 ps, 35,742 cells after the ECO
     - +44.5 / +11.2 ps, 35,568 cells
     - +33.7 / +10.1 ps, 35,598 cells
   * - Top, upper bin's rounds
     - one round, ``sp_data[32]``'s six drivers to x3
     - one round of five edits
     - one round, ``sp_data[32]``'s three drivers to x3

Sign-off, run 24
----------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ee68be8, whose build folder
held that commit's layouts, from 07:53 to 10:17 (2 hours 24 minutes) on 15 cores beside two
testbench builds. Each level wrote its records, which commit eec2a9f holds::

    SIGNOFF PASS bin_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bin_engine_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS binner_900: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF STEPS PASS

The top's faults check ran the four faults of the spill bit that CI runs (4 of 4); commit
ee68be8 predates the drain's two faults and the testbench's new cases, which run 25 checks.

.. list-table:: Slack in ps, SS / TT / FF, against release 1.2 (run 23); TNS is 0 everywhere
   :header-rows: 1

   * - Level
     - Setup, ``func``
     - Setup, ``shift``
     - Hold
     - Release 1.2, setup / hold
   * - ``bin_engine``, 1,149.4 ps
     - +23.6 / +95.2 / +124.4
     - +2,424.3 / +2,593.2 / +2,677.2
     - +33.0 / +24.2 / +13.5
     - +4.1 / +81.9 / +119.9, +15.8 / +14.3 / +7.7
   * - ``bin_engine_900``, 1,111.1 ps
     - +14.0 / +85.6 / +116.8
     - +2,424.3 / +2,593.2 / +2,677.2
     - +33.0 / +24.2 / +13.5
     - +16.2 / +81.5 / +116.2, +17.7 / +13.1 / +7.6
   * - ``binner``, 1,149.4 ps
     - +49.7 / +204.7 / +288.4
     - +2,267.0 / +2,485.3 / +2,601.0
     - +43.1 / +22.1 / +8.4
     - +34.5 / +184.5 / +268.3, +26.2 / +23.2 / +8.8
   * - ``binner_900``, 1,111.1 ps
     - +30.6 / +185.5 / +269.2
     - +2,267.0 / +2,485.3 / +2,601.0
     - +43.1 / +22.1 / +8.4
     - +23.9 / +175.9 / +255.3, +26.2 / +23.2 / +8.8
   * - Flat, 1,149.4 ps
     - +62.1 / +208.1 / +284.2
     - +2,267.8 / +2,485.1 / +2,601.0
     - +34.4 / +21.8 / +8.4
     - +37.7 / +189.2 / +272.0, +22.8 / +18.7 / +8.8
   * - Flat, 1,111.1 ps
     - +42.9 / +189.0 / +265.0
     - +2,267.8 / +2,485.1 / +2,601.0
     - +34.4 / +21.8 / +8.4
     - +23.3 / +180.4 / +257.7, +20.2 / +18.7 / +8.8

The worst flat setup path at SS is ``rc7_ready`` into ``u_part7``'s output buffer (+62.1 ps),
and the worst flat hold at FF the quantizer's last stage into the broadcast queue (+8.4 ps),
the top's own worst hold too. The partition's setup gained 19.5 ps with the new placement, and
the upper bin's partition, which needs no round, is 2.2 ps below release 1.2's, whose round
had sized it.

The own checks:

* IR drop, partition + top: VDD 0.386% + 1.134% = 1.520%, VSS 0.322% + 1.358% = 1.681% at the
  base; VDD 1.558% and VSS 1.721% at the upper bin (limit 2%).
* Power on the workload at TT: 313.9 mW at the base and 320.8 mW at the upper bin.
* ECO count: partition 0 of 22,040 instances, top 3 of 29,387 (0.01%, the drivers of
  ``sp_data[32]`` to x3); ``make eco-equiv`` proves both levels equivalent.
* Cell census: 35,598 cells without the partitions (35,742 in release 1.2), 1,446 hold buffers
  (1,677), 1,112 of them on port inputs to top registers.
* Level checks: every partition pin on the die boundary and in its group, the top's pins and
  partition places as limited, SLVT 0% at both levels of both revisions, scan chains of 539
  flops in the partition and 565 to 611 (``clk_core``) and 405 (``clk_axi``) at the top.
* Scan shift and reset simulations on the placed, routed and upper bin's netlists: 79 chains
  shift at the top, 8 in the partition.
* Hold margins: every near-margin step covered by its margin. Port clocks: the return stream's
  gated registers 38.2 ps before the top's register mean at SS and 31.4 ps at FF.
* Notch windows: 92 of 176 notch pins in sampled windows, no deck violation there.
* Hand-off of both revisions, with the LEF outline check.

The skew window of the two clock pins (``make clock-window`` and ``make clock-window-900`` on
run 24's sign-off folders, run by hand because commit ee68be8 predates the targets)::

    clock window: SS clk_axi late by at most 90.7 ps, early by at most 60.7 ps
    clock window: TT clk_axi late by at most 49.7 ps, early by at most 44.9 ps
    clock window: FF clk_axi late by at most 29.8 ps, early by at most 31.1 ps

Hold binds every bound, at both revisions: ``clk_core`` to ``clk_axi`` through the partitions'
idle status into ``axi_rdata`` (late), and ``clk_axi`` to ``clk_core`` from the scale
settings into the quantizer's settings copy (early).

Run 25, the release run on a clean checkout of commit eec2a9f, repeats these layouts byte for
byte and these figures exactly, with the testbench's new cases and the drain's two faults
(``runs/release.rst``).
