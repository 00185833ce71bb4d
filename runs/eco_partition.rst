Timing ECO of the partition for the upper bin
=============================================

Run 10 takes the frozen partition (built unchanged since run 7b) to the 900 MHz upper bin (1,111.1 ps) by a timing
ECO alone. The base database ``build/bin_engine/final.odb`` was built by ``make
bin_engine-final`` with every stage kept, and ``make eco-bin_engine`` ran the rounds on it into
``build/eco/bin_engine/``, then wrote the GDS and the routed views for the top. The rounds
ran on 4 threads and the sign-off runs with ``-j 2``.

Cause
-----

At 1,111.1 ps the frozen partition missed setup on two paths from ``rc_ready``, which the
partition receives at 75% of the period. The port budget shrinks with the period, so these
paths lose only 9.6 ps against 870 MHz while the register paths lose 38.3 ps. The other paths
had room for that: after the ECO the worst path that does not start at ``rc_ready`` reads
+29.3 ps. The project's own timing of round 0 (the frozen base, with the flow's extraction)
read::

    sta SS: setup -7.4 ps, tns -10.7 ps, hold 15.8 ps, tns 0.0 ps
    sta TT: setup 71.4 ps, tns 0.0 ps, hold 13.2 ps, tns 0.0 ps
    sta FF: setup 107.1 ps, tns 0.0 ps, hold 8.1 ps, tns 0.0 ps

The same script on the base at 1,149.4 ps with the sign-off's own parasitics read +4.0 ps,
against the sign-off's +4.1 ps, so the rounds time the partition as sign-off does to within
a few picoseconds. With the flow's parasitics it read 1.8 ps lower.

Fix
---

The picker aims at +8 ps of setup at SS and +3 ps of hold, and leaves alone every cell on a
hold path with less than 12 ps at any corner. For each failing path it takes the slowest
stages first and swaps them one flavour faster (RVT to LVT, LVT to SLVT), resizing only where
no faster flavour is left. Round 1 swapped six cells, all on the two ``rc_ready`` paths:

.. list-table:: Round 1 edits
   :header-rows: 1

   * - Instance
     - Frozen
     - ECO
   * - ``_19729_``
     - ``OR2x2_ASAP7_75t_L``
     - ``OR2x2_ASAP7_75t_SL``
   * - ``_19730_``
     - ``AND2x4_ASAP7_75t_L``
     - ``AND2x4_ASAP7_75t_SL``
   * - ``_21185_``
     - ``AO21x1_ASAP7_75t_L``
     - ``AO21x1_ASAP7_75t_SL``
   * - ``_33626_``
     - ``OA332x1_ASAP7_75t_L``
     - ``OA332x1_ASAP7_75t_SL``
   * - ``hold2536``
     - ``BUFx4_ASAP7_75t_R``
     - ``BUFx4_ASAP7_75t_L``
   * - ``hold3137``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_L``

The two buffers were placed by hold repair on ``rc_ready``. Their worst hold path, into
``buffer.count[3]``, had 17.9 ps at FF, above the picker's guard, and keeps 13.4 ps after the
swaps. In the flat hierarchy that path is the worst hold at TT and FF (below).

The flavours share a footprint, so nothing moved. The incremental session still took the
wires off the 19 nets on the swapped pins, and the router put them back with no violation. The picker then found every path above its
targets, so round 1 is the result. Run again after the last script change, ``make
eco-bin_engine`` rebuilt round 1 with the same DEF, netlist and parasitics.

.. list-table:: Worst setup paths at SS, 1,111.1 ps, the project's own timing (ps)
   :header-rows: 1

   * - Endpoint, from ``rc_ready``
     - Frozen (round 0)
     - ECO (round 1)
   * - ``buffer.count[4]``
     - -7.4
     - +18.2
   * - ``buffer.rc_end``
     - -3.3
     - +16.6

On ``buffer.rc_end`` the LVT hold buffer saves 7.1 ps and the SLVT ``OA332x1`` 9.9 ps.

.. list-table:: Rounds, the project's own timing (ps)
   :header-rows: 1

   * - Round
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
     - Edits
   * - 0, frozen
     - -7.4
     - +15.8
     - +13.2
     - +8.1
     -
   * - 1
     - +16.6
     - +17.8
     - +13.3
     - +7.9
     - 6 swaps

Checks of the round
-------------------

The equivalence tool proved round 1's netlist equal to the frozen netlist, both without taps
and fill, with every register paired to its namesake and compared from the first frame, and
the nine memories compared at their pins. The tool's own verdict line is in
``build/eco/bin_engine/round1/equiv.log``.

``eco/count_touched.py`` counted the instances touched over all rounds against the frozen
base. Its basis is the base DEF's 21,869 logic cells and macros, with fill, taps and decaps
left out on both sides::

    count bin_engine: 6 resized or swapped, 0 added, 0 removed, 0 moved
    count bin_engine: 6 touched, 0.03% against a limit of 4.0%

``make eco-level-checks-bin_engine`` ran the final-layout checks on the ECO's DEF and found no
miss. The SLVT share is 0.0% (4 of 21,860), against 28%.

Sign-off
--------

``signoff run signoff/bin_engine_900.toml`` ran first with ``--only timing`` into
``build/signoff/bin_engine_900.timing``, where corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions passed, and then whole, with ``--record``, into
``build/signoff/bin_engine_900.full``. The whole run gave ``SIGNOFF PASS`` at 900 MHz::

    PASS  frozen       6 of 6 items passed, 87 s
    PASS  lvs          7 of 7 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 909 s
    PASS  slack        36 of 36 items passed, 1784 s
    PASS  ir           2 of 2 items passed, 2210 s
    PASS  drc          3 of 3 items passed, 2987 s
    SIGNOFF PASS bin_engine_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check found no change to the logic, clock tree, ports, pins, pin order or outline,
and counted 6 cells resized, none added, removed or moved, and 5,323 nets whose wires differ
from the base, since the router's incremental pass also moves neighbours' wires. The lock
check had nothing to compare, because the work tree that ran it has no locked copy beside
it, and the record check wrote the run's 15 figures to ``runs/signoff.csv`` as
``bin_engine_900``.

.. list-table:: Sign-off of the partition, base at 1,149.4 ps and ECO at 1,111.1 ps
   :header-rows: 1

   * - Figure
     - Base (run 7b)
     - ECO (run 10)
   * - Setup SS, func (ps)
     - +4.1
     - +16.2
   * - Setup TT, func (ps)
     - +81.9
     - +81.5
   * - Setup FF, func (ps)
     - +119.9
     - +116.2
   * - Hold SS, func (ps)
     - +15.8
     - +17.7
   * - Hold TT, func (ps)
     - +14.3
     - +13.1
   * - Hold FF, func (ps)
     - +7.7
     - +7.6
   * - Clock skew at the registers (ps)
     - 20.0
     - 20.0
   * - Power, sustained workload (mW)
     - 38.9
     - 39.7
   * - Leakage (mW)
     - 1.166
     - 1.166
   * - Static IR drop, VDD and VSS
     - 0.396% and 0.323%
     - 0.409% and 0.334%

TNS is 0 at every corner and mode, and shift mode has over 2,300 ps of setup slack. The
partition's sign-off reads +16.2 ps where the rounds read +16.6 ps on the same endpoint.

Flat timing
-----------

The top's own ECO has not run, because its frozen database is still being reworked. The
base top of the clean-checkout sign-off (run 7b's layout) stood in for it. Its sign-off
netlist, parasitics and report were copied to ``build/standin/binner.full`` and passed as
``SIGNOFF_900_TOP_DIR``. ``make flat-timing-900`` then linked it with the partition's ECO
netlist from sign-off, read the partition's parasitics into each of ``u_part0`` to
``u_part7``, and timed the whole hierarchy at 1,111.1 ps, every corner and mode: 91,241 endpoints, no loop, and no negative slack
(``FLAT TIMING PASS: 6 sessions``). Every placement of the partition, the far ends of both
arms included, is therefore met in the stand-in hierarchy.

.. list-table:: Flat slack at 1,111.1 ps, ECO partition in the base top (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +19.5
     - +174.1
     - +253.0
     - +31.4
     - +21.0
     - +11.5
   * - shift
     - +1,992.8
     - +2,312.3
     - +2,488.5
     - +31.4
     - +21.0
     - +11.5

The worst setup path at SS is the top's own, from ``u_quantizer.u_copy.start[378]`` to
``scan_out[67]`` (+19.5 ps). The worst into a partition is ``rc7_ready`` to
``u_part7/buffer.rc_end`` (+29.8 ps, against +33.0 ps at 1,149.4 ps before the ECO), and the
worst hold is ``rc1_ready`` to ``u_part1/buffer.count[3]`` at FF (+11.5 ps). Skew at the
``clk_core`` registers is 55.6 ps over the hierarchy and 22.4 ps inside the partitions at SS,
as at the base.

The stand-in top's round was also tried, into a scratch folder. Its timing with the ECO
partition's views met at 1,111.1 ps with no edit (setup at SS +17.5 ps, hold at FF +12.9 ps).
A hand-made edit list of one swap, one resize and one hold buffer then routed with four
opens on M1 at the two changed cells, where every track was taken. The round now takes the
signal wires off every standard cell within 2.5 um of each violation and routes again, which
closed them in two passes, and the equivalence job proved that netlist equal to the base
top's, with the eight partitions compared at their pins.

Not run
-------

The top's ECO and its sign-off (``make eco-binner``, ``make signoff-binner_900``) wait for the
top's frozen database. ``make ir-sum-900`` ran with the stand-in top's report, whose drop is
the 870 MHz reading that ``signoff/pending`` lists against the sign-off command, and gave
1.544% on VDD and 1.693% on VSS against 2%. It has to run again on the top's own 900 MHz
sign-off. No round resized a cell or added a buffer on the
partition, so those edits were seen only in the trials above and on a scratch copy of the
partition, where two resizes and a hold buffer routed with no violation, the count read nine touched
instances, and the equivalence job proved the netlist with its hold buffer.
