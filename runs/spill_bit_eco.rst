Spill bit by functional ECO
===========================

Release 1.2 adds ``STATUS[10]`` SPILLED to release 1.1's routed base top by a scripted
functional ECO (``eco/spill_bit``), and the upper bin is made from the new base by the timing
ECO (*Spill summary bit* in the *Binner plan*). Run 22 is the first whole pass: the start
rebuilt from committed files, the ECO, a sign-off check of the ECO's logic and timing, and one
full sign-off of the base top. Run 23 signs off both levels of both revisions on it, the tops
with ``--record``.

The start
---------

``make binner-finish`` synthesizes release 1.1's top RTL from ``eco/start`` and runs the
top's stages. The netlist, ``7_finish.def``, ``7_finish.v`` and ``7_finish.spef`` are
byte-equal to release 1.1's ``synth.v`` and ``final.*`` of its release run (run 20),
compared with ``cmp``. Every stage from the placement on was kept, because its inputs' content
did not change.

The ECO
-------

The ECO's log on run 22 (``build/binner/final.log``)::

    spill bit: inputs tapped, clear request on net9765, core reset on net6849, AXI reset on _09008_, old axi_rdata[10] input _16445_
    spill bit: 17 cells added
    spill bit: no start cell moved or changed in the placement step
    spill bit: eco_spilled_reg clocked by clknet_leaf_101_clk_core, whose nearest flop is 0.54 um away
    spill bit: eco_spilled_reg stitched between u_counters.g_counter\[3\].bytes\[17\]$_DFFE_PP_ and u_counters.g_counter\[1\].bytes\[27\]$_DFFE_PP_, 0.54 um away
    spill bit: setup through the new cells 253.2 ps on the placement's estimate
    spill bit: repair added 0 cells
    spill bit: no start cell moved or changed in the repair step
    spill bit: 47 nets routed again
    spill bit: 0 violations left, and 352 at the notch's edges
    spill bit: no start cell moved or changed in the fill step

The flop and the core logic sit in the spine beside the counters, between y 186 and 221 um
for the overflow AND gates and at (180.7, 120.7) um for the flop. The clear's AO21 sits at the
spine base beside ``clear_acknowledge``. Repeaters 1 to 4 stand down the spine, at its foot in
the bottom channel, halfway along the channel and at the foot's left edge, and the read term's
six gates sit within 8 um of ``axi_rdata[10]`` in the foot. Each cell landed within 0.7 um of
its aim. The 352 router markers at the notch's edges are release 1.1's.

.. image:: ../doc/images/binner_eco_spill.png
   :width: 600
   :alt: the ECO's cells and wires highlighted over the spine, the bottom channel and the foot

The picture (``make binner-eco-picture``, run 22) shows the ECO's nets highlighted over the
routed top from x 150 to 390 um and y 0 to 240 um: the flop's output runs down the spine, along
the bottom channel under ``u_part1`` and up into the foot, and no new wire crosses a partition.

Two earlier tries of the same run failed and were mended at their cause:

* Setup repair on every path rebuilt the repeater chain along its own estimate. It removed one
  repeater, downsized the rest and wired them in the order 0, 4, 3, 2, so the flop's output
  went to the foot's edge, back to the spine and out to the foot again. Setup repair now runs
  only where a path through the new cells misses; on run 22 the worst one had 253.2 ps.
* The first netlist gave a cell and a net the same name (``eco_spilled_drop``), which sign-off's
  netlist reader refused (``Cannot add cell ... a signal with the same name``), so equiv, rtl,
  structure, crossings, frozen and parasitics could not run. The new nets are now named
  ``*_net``.

The worst paths through the new cells on the flow's extraction, at 1,111 ps
(``final.eco_setup.rpt``, ``final.eco_hold_SS.rpt``, ``final.eco_hold_FF.rpt``)::

    setup SS  eco_spilled_reg -> u_axi_regs.axi_rdata[10]                    +300.9 ps
    setup SS  u_core_reset.top_rst_n -> eco_spilled_reg                       +423.6 ps
    hold  SS  u_counters.g_counter[3].bytes[17] -> eco_spilled_reg (scan)     +78.0 ps
    hold  FF  u_counters.g_counter[3].bytes[17] -> eco_spilled_reg (scan)     +30.5 ps
    hold  FF  eco_spilled_reg -> u_counters.g_counter[1].bytes[27] (scan)     +52.3 ps
    hold  FF  u_axi_regs.read_word[7] -> u_axi_regs.axi_rdata[10]             +63.3 ps
    hold  FF  u_spill_merge.overflow_increment[2] -> eco_spilled_reg         +113.2 ps

On the crossing, the flop's leaf is reached at 465 ps and ``axi_rdata[10]``'s at 435 ps at SS,
and the flop's QN and five repeaters take 711 ps to the D pin. The whole top's worst slack in
the flow moved from +13.1 to +13.0 ps setup at SS, from +34.4 to +34.3 ps hold at SS, and
stayed +14.2 ps at FF.

Sign-off of the ECO
-------------------

``signoff run signoff/binner.toml --only logic,timing`` on run 22
(``build/signoff/binner.eco_check2``)::

    PASS  equiv        6 of 6 items passed, 59 s
    PASS  frozen       7 of 7 items passed, 114 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        36 of 36 items passed, 212 s
    PASS  rtl          7 of 7 items passed, 216 s
            note: not a full proof: 76 of 27781 compare points rest on 20000 random cycles (u_quantizer.s5_product_high[10], ...

``equiv`` proves the ECO netlist against the synthesis of the new RTL and ``rtl`` against the
RTL; the 76 random compare points are the quantizer's multiplier, as in release 1.1. The
frozen check keeps placement, clock tree, ports, pins, pin order and outline against release
1.1's routed top (``build/binner/start.odb``), and its figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 17
   * - ``cells_removed``
     - 0
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 2,390

The router rerouted far more nets than the ECO destroyed (47). Comparing the two DEFs net by
net, 2,373 nets have other wires, 105 of them clock nets, and nearly all lie along the new
cells' region: about 1,250 in the spine and 1,000 in the foot and the bottom channel. The
router rips up and routes again the nets around every net that it has to route, as the
timing ECO's rounds do on a smaller scale (16 nets for the upper bin's six resizes). Those
wires move the top's sign-off slack against release 1.1, at 1,149.4 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 20)
     - Run 22
   * - setup, func, SS / TT / FF
     - +36.8 / +184.0 / +268.1 ps
     - +34.5 / +184.5 / +268.3 ps
   * - hold, func, SS / TT / FF
     - +29.1 / +23.2 / +8.8 ps
     - +26.2 / +23.2 / +8.8 ps
   * - setup, shift, SS
     - +2,401.7 ps
     - +2,401.2 ps
   * - mean clock arrival, ``clk_core`` at SS
     - 432.94 ps
     - 432.87 ps

The worst setup path at SS (``rc7_ready`` into ``u_part7``) and the worst hold path at SS
(``rt_data[220]`` into the corner register) are release 1.1's, and both lose less than 3 ps.
Neither passes through a new cell. The upper bin's top has the same hold, +26.2 ps at SS, and
its setup at SS is +23.9 ps as in release 1.1.

The full sign-off of run 22 (``build/signoff/binner.run22``) passed 30 checks and failed one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bin_engine: build/signoff/bin_engine.full/report.json says PASS, but changed since: rtl/top/axi_regs.sv, rtl/top/binner.sv, rtl/top/event_counters.sv

The partition's sign-off runs the top's testbench over the whole RTL, so its report named the
old top files. The partition does not change, but its sign-off is run again on the new RTL in
run 23.

Scan and faults
---------------

``make dft-final`` on run 22's netlists shifts every chain: the flop joined chain 72, which now
has 568 flops and no longer inverts, and all 79 chains pass, with the reset check's 37 controls
known after reset::

    scan: chain 72 traced, 568 flops, 6 inverters, 26 buffers, not inverting
    scan: chain 72 pass, 720 bits out after exactly 568 cycles
    scan: binner 79 passed, 0 failed in 18 s
    RESET CHECK PASS: 37 controls known for 400 cycles after reset

Sign-off's mutant draw placed none of its mutants in the new logic, so the eleven patches in
``tests/faults`` plant them as faults: stuck and inverted set, clear and reset of the flop,
STATUS bit 10 stuck at 0, stuck at 1 and inverted, and a clear that drops the increment of its
own cycle. ``signoff run signoff/binner.toml --only faults`` caught all of them with the bench::

    PASS  faults       11 of 11 items passed, 1111 s

Four of them run in CI, the rest at a release.

The upper bin
-------------

The timing ECO's first round on the new base sizes up the six drivers of ``sp_data[32]``
(``eco/port_chain.tcl``), since no repair had sized them after the clock tree stage of release
1.1 sized them down::

    port chain: sp_data[32], 6 drivers sized up to x3, up to u_spill_merge.sp_data\[32\]$_DFF_P_
    round: 0 swaps, 6 resizes, 0 buffers
    round: 7 nets routed again
    count binner: 6 touched, 0.02% against a limit of 6.0%
    Verdict: EQUIVALENT (exit 0)

The round met setup at SS and hold at every corner with nothing more to pick. Sign-off's
``--only logic,timing`` on it (``build/signoff/binner_900.eco_check``) passed all 14 checks,
with its frozen check against the new base: 0 cells added, 6 resized, 2 moved, 16 nets
rerouted.

Census
------

``make cell-census`` on run 22's routed top counts 35,742 cells without the partitions,
against release 1.1's 35,725: the 17 ECO cells, with every other class unchanged.

Run 23
------

Run 23 signs off both levels of both revisions on commit 32feadf, the partitions first and
then both tops side by side with ``--record``, whose records are in ``runs/signoff.csv``::

    SIGNOFF PASS bin_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bin_engine_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL binner (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record
    SIGNOFF PASS binner_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The base top's faults check did not run: each fault copies the project to a temporary folder,
and the disk was full (``[Errno 28] No space left on device``) while the other runs wrote their
files. Old build folders of earlier runs were deleted, and the same check run alone on the same
files then passed (``build/signoff/binner.faults23``)::

    PASS  faults       4 of 4 items passed, 795 s
            note: 7 faults are planted only at a release

Slack in ps, SS / TT / FF, TNS 0 at every corner and mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func
     - Hold, func
     - Setup, shift
   * - ``bin_engine`` at 1,149.4 ps
     - +4.1 / +81.9 / +119.9
     - +15.8 / +14.3 / +7.7
     - +2,368.3 / +2,553.5 / +2,649.6
   * - ``binner`` at 1,149.4 ps
     - +34.5 / +184.5 / +268.3
     - +26.2 / +23.2 / +8.8
     - +2,401.2 / +2,525.6 / +2,603.8
   * - ``bin_engine_900`` at 1,111.1 ps
     - +16.2 / +81.5 / +116.2
     - +17.7 / +13.1 / +7.6
     - +2,370.1 / +2,552.2 / +2,649.3
   * - ``binner_900`` at 1,111.1 ps
     - +23.9 / +175.9 / +255.3
     - +26.2 / +23.2 / +8.8
     - +2,401.2 / +2,525.6 / +2,603.8
   * - flat, base (``make flat-timing``)
     - +37.7 / +189.2 / +272.0
     - +22.8 / +18.7 / +8.8
     - +2,348.7 / +2,525.6 / +2,590.7
   * - flat, upper bin (``make flat-timing-900``)
     - +23.3 / +180.4 / +257.7
     - +20.2 / +18.7 / +8.8
     - +2,367.5 / +2,525.6 / +2,590.7

Against release 1.1 (run 20), the partitions are equal, the tops lose 2.3 ps of setup at SS at
the base and 2.9 ps of hold at SS at both revisions (above), and flat timing gains 3.2 ps of
setup and hold at SS at the base and 11.7 ps of setup at the upper bin. The upper bin's flat
setup moved off ``sp_data[32]``, which reads +173.9 ps with its drivers sized (a session of the
flat timing's script with one more report)::

    120.44  591.65 v u_spill_merge.sp_data[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     33.28  624.93 ^ _21712_/Y (INVx3_ASAP7_75t_L)
     31.60  656.53 v rebuffer5362/Y (INVx3_ASAP7_75t_L)
     41.10  697.62 ^ rebuffer10241/Y (INVx3_ASAP7_75t_L)
     38.27  735.90 v rebuffer10242/Y (INVx3_ASAP7_75t_L)
     55.22  791.12 ^ rebuffer5364/Y (INVx3_ASAP7_75t_L)
     57.97  849.09 ^ output11473/Y (BUFx3_ASAP7_75t_L)
            173.86   slack (MET)

It now reads +23.3 ps on the quantizer's multiplier path
(``u_quantizer.s4_scale_mantissa[9]`` to ``u_quantizer.s5_product_middle[32]``), the top's own
worst setup path at 900 MHz (+23.9 ps in sign-off, equal to release 1.1's), which release
1.1's flat timing read at +23.4 ps as its second path. Release 1.0's flat timing had it above
+41.9 ps; what moved it between the two releases was not traced. The timing ECO picks
paths from its own timer, which reads the top's worst setup at SS at +13.1 ps, above its target
of 8 ps, so no round sizes this path, and the flat figure stays 11.4 ps below release 1.0's.

The other figures, with release 1.1's in brackets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Upper bin
   * - IR drop, partition + top, VDD
     - 0.396% + 1.135% = 1.531% (equal)
     - 0.409% + 1.160% = 1.569% (equal)
   * - IR drop, partition + top, VSS
     - 0.323% + 1.359% = 1.682% (equal)
     - 0.334% + 1.389% = 1.722% (equal)
   * - Power, sustained workload, TT
     - 314.3 mW (314.3)
     - 321.1 mW (321.1)
   * - SLVT share (``make level-checks``, ``make eco-level-checks``)
     - 0% at both levels
     - partition 4 cells (0.02%), top 0%
   * - ECO instances touched (``make eco-count``)
     - 17 cells added by the functional ECO
     - partition 6 of 21,869, top 6 of 29,531 (0.02%)
   * - Throughput, ``intake_per_kcycle`` and ``drain_per_kcycle``
     - 1000 and 1000
     - 1000 and 1000

The own checks on run 23's files all passed: ``make cell-census`` (35,742 cells), ``make
eco-count``, ``make eco-equiv`` (both levels equivalent), ``make level-checks``, ``make
eco-level-checks``, ``make ir-sum``, ``make ir-sum-900``, ``make dft-eco`` (79 chains shift at
the upper bin), ``make hold-margins`` (every near-margin step covered by its margin), ``make
port-clocks`` (return registers 26.9 ps before the mean at SS and 29.9 ps at FF, as in release
1.1) and ``make notch-windows`` (92 of 176 notch pins in sampled windows, no deck violation
there).
