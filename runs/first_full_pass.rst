First full pass to GDS and sign-off
===================================

Run 7 takes both levels from the committed netlists to routed, filled and streamed layouts,
and runs the whole of ``signoff run`` on each, with ``--record``. The partition's layout is
that of run 6, because nothing that it depends on changed. The top was laid out from its
placement again for the clock trunk (run 7a) and then for a port buffer (run 7b). A first try
of the trunk stopped at global route, because its delay chain drove one net from two buffers
(RSZ-9360). The figures below are those of run 7b, commit 1f83444, on 6 threads. Sign-off ran on
``build/bin_engine/final.*`` into ``build/signoff/bin_engine.full`` and on
``build/binner/final.*`` into ``build/signoff/binner.full``.

Flow changes
------------

The first top sign-off had stopped in LVS with ``bin_engine is not drawn as in its library``.
Both levels' DEFs generate a via named ``VIA_VIA56_2_2_66_58``, with different cuts, and the
GDS merge kept the top's, so the partition cell inside the top's GDS no longer matched the
partition's GDS. The merge now prefixes each level's via cells with its design's name. LVS of
the top then passed.

The top's clock tree was one stock tree with the partitions' clock pins among its sinks. It
had a latency of 176 to 420 ps and 244 ps of skew at its registers, with the gated branches
late. The partitions' clock pins now come off that net. A binary trunk of 13 BUFx12f on the
spine's centre line reaches the eight pins from the clock port with equal wire and buffer
counts, and the tree builder balances the top's registers alone, to 19 ps of skew. The
partition's run writes its registers' mean insertion behind the clock pin beside each timing
view (188.0 ps at SS), and nine delay buffers at the root of the top's tree then bring the
top's registers to within 4 ps of the partitions' mean. Ten more at the ``clk_axi`` root
align that tree with ``clk_core``.

The electrical check of run 7a found ``sp_ready`` on a gate's input: setup
repair at global route had rebuilt the cone behind it and removed its port buffer. The top's
clock tree stage now has the layout tool keep every port buffer through later repairs, right
after ``buffer_ports`` (``tools/hooks/top_cts.tcl``).

.. list-table:: Flow figures at 1,111 ps (SS for setup, FF for hold)
   :header-rows: 1

   * - Level, stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
   * - ``bin_engine`` placed (run 6)
     - 22,369
     - +65.8
     - 0
     - +21.8
     - 53.7%
   * - ``bin_engine`` routed (run 6)
     - 24,394
     - -3.1
     - -3.1
     - +7.0
     - 55.0%
   * - ``binner`` placed
     - 41,765
     - -30.1
     - -100.4
     - +8.1
     - 61.8%
   * - ``binner`` clock tree, before repair
     - 45,671
     - -130.8
     - -1,062.6
     - -35.2
     -
   * - ``binner`` clock tree, repaired
     - 48,803
     - -115.1
     - -561.3
     - +8.1
     - 62.1%
   * - ``binner`` routed
     - 61,078
     - +1.4
     - 0
     - +12.9
     - 62.6%

Top utilization counts the partitions as macros. Hold repair after the top's tree still
found 3,929 endpoints short, most of them scan inputs of the top's own registers, where the
hop from one flop's QN to the next flop's SI has no logic, and added 6,086 buffers. At global
route, repair added 8,500 buffers on 8,120 long nets and hold repair 6,395 more, 1,595
endpoints having lost their margin on the routed estimates. The top's final 61,078 cells are
over four times the planned 14,000 (the synthesized netlist, which the size check judges,
has 20,738).

Global routing of the top left 6 gcell edges over their adjusted capacity, each with free
tracks, and detailed routing ended with no violation at either level.

Sign-off
--------

The partition gave ``SIGNOFF PASS`` at 870 MHz (1,149.4 ps): 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. Its figures went into
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 149 s
    PASS  lvs          7 of 7 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 1642 s
    PASS  ir           2 of 2 items passed, 2258 s
    PASS  mutants      2 of 2 items passed, 2393 s
    SIGNOFF PASS bin_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second whole run on commit 6d2c409, with those figures committed, gave ``SIGNOFF PASS
bin_engine: 29 passed``, the record check included (17 of 17 figures within their bounds).

The top passed every check but ``ir``. The run started before ``signoff/pending`` held the
two IR rows, so its verdict line reads FAIL::

    PASS  lvs          7 of 7 items passed, 910 s
    PASS  slack        36 of 36 items passed, 1316 s
    PASS  electrical   13 of 13 items passed, 1315 s
    FAIL  ir           0 of 2 items passed, 2927 s
            fail drop/VDD: 1.135 % (at most 0.6), 7.94 mV at u_part0 (81.774, 57.861)
            fail drop/VSS: 1.3591 % (at most 0.6), 9.51 mV at u_part0 (81.774, 57.477)
    PASS  drc          3 of 3 items passed, 5595 s
    SIGNOFF FAIL binner (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both IR items now stand in ``signoff/pending`` with reasons that start with 'tool:'. The drop sits at the centre of every partition alike, left column and right. The check's
current file shows the cause: the solver sinks each partition supply pin's current, 2.43 mA,
at the pin's midpoint, and carries it 2.2 um along the partition's own 0.288 um M6 strap from
the nearest M7 via. That run of strap (about 2.9 ohm) gives about 6.9 of the 7.94 mV. The
partition's own run already counts its straps, with the current spread over its cells. The
top's own cells drop at most 0.248% on VDD and 0.235% on VSS, which ``make ir-top-cells`` reads
from the same voltage files and holds to the top's 0.6% share.
The whole run from a clean checkout of commit c6ce213, with both rows listed, reads SIGNOFF
OPEN with ``ir`` alone open (*make signoff from a clean checkout*, below).

.. list-table:: Sign-off timing at 1,149.4 ps (ps)
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``bin_engine`` func
     - +4.1
     - +81.9
     - +119.9
     - +15.8
     - +14.3
     - +7.7
   * - ``bin_engine`` shift
     - +2,368.3
     - +2,553.5
     - +2,649.6
     - +15.8
     - +14.3
     - +7.7
   * - ``binner`` func
     - +12.9
     - +174.3
     - +262.2
     - +31.4
     - +25.1
     - +11.7
   * - ``binner`` shift
     - +2,026.2
     - +2,331.8
     - +2,502.8
     - +31.4
     - +25.1
     - +11.7

TNS is 0 everywhere. The partition's worst setup path runs from ``rc_ready`` into the output
buffer's counters, at its 75% input budget; the top's is the same path seen from
``rc7_ready``. The top reads the partition through its Liberty views, so its figures leave out
the paths inside the partitions.

Flat timing
-----------

``make flat-timing`` linked both levels' sign-off netlists, read the top's parasitics and the
partition's for each of ``u_part0`` to ``u_part7``, and timed the whole hierarchy at each
corner and mode: 91,241 endpoints, no loop, and no negative slack.

.. list-table:: Flat slack at 1,149.4 ps (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +33.0
     - +184.7
     - +266.6
     - +31.4
     - +24.5
     - +11.7
   * - shift
     - +1,992.8
     - +2,312.3
     - +2,488.5
     - +31.4
     - +24.5
     - +11.7

.. list-table:: Flat clock arrival at the flip-flops, mode func (ps)
   :header-rows: 1

   * - Corner, registers
     - Count
     - Min
     - Mean
     - Max
     - Skew
   * - SS, partitions
     - 34,496
     - 417.1
     - 426.2
     - 439.5
     - 22.4
   * - SS, top ``clk_core``
     - 6,934
     - 435.8
     - 446.4
     - 472.6
     - 36.8
   * - SS, all ``clk_core``
     - 41,430
     - 417.1
     - 429.6
     - 472.6
     - 55.5
   * - SS, ``clk_axi``
     - 1,216
     - 418.3
     - 427.4
     - 431.2
     - 12.9
   * - FF, all ``clk_core``
     - 41,430
     - 248.9
     - 259.7
     - 279.8
     - 30.9

Insertion delay is about 430 ps at SS, of which the delay chains at the roots hold some
150 ps. Across the partition ports, the skew between launching and capturing registers is
-34.2 to +40.4 ps at SS and -14.0 to +20.9 ps at FF (11,617 and 12,143 register pairs). The
scan-input hold misses of the earlier flat run, on the netlist written before the repeaters
kept their port names, are gone.

Final layouts
-------------

``make level-checks`` found no miss at either level. The SLVT share is 0% at both (21,860
partition cells and 50,157 top cells counted). Routed wires stay on M1 to M6 in the partition
and M1 to M7 in the top. The channels are 8.00 um between bank pairs, 7.91 to 8.10 um between
partition rows and 9.98 um at the bottom. The partition is 55.0% full after routing, and the
top's cells, taps and partitions fill 80.9% of the L's core.

.. list-table:: Outline and areas
   :header-rows: 1

   * - Figure
     - Value
   * - Top bounding box
     - 476.936 x 421.320 um (200,943 um2)
   * - Notch
     - 130.0 x 361.32 um at the top right, 23.4% of the bounding box
   * - Top die (the L)
     - 153,971 um2
   * - Top core (the L, 1.08 um inside the die)
     - 152,036 um2: eight partitions of 14,668 um2 and 30,402 um2 of rows for the top's cells
   * - Top utilization, partitions as macros
     - 61.8% placed and 62.6% routed of the bounding box's core (198,947 um2); 80.9% of the
       L's core routed
   * - Partition die and core
     - 153.468 x 95.580 um, core 151.308 x 93.420 um (14,135 um2)
   * - Partition utilization
     - 53.7% placed, 55.0% routed

.. list-table:: Static IR drop (% of 0.7 V)
   :header-rows: 1

   * - Rail
     - Partition run
     - Top run (pending)
     - Top's own cells
     - Sum of the two runs
     - Limit
   * - VDD
     - 0.396
     - 1.135
     - 0.248
     - 1.531
     - 2.0 per rail
   * - VSS
     - 0.323
     - 1.359
     - 0.235
     - 1.682
     - 2.0 per rail

``make ir-sum`` adds the two runs' figures and passes on both rails.

The sustained workload at 870 MHz gives 38.9 mW a partition and 313.9 mW for the whole block,
of which the top's own logic is 2.8 mW. Code coverage from the testbench is 99.4% of lines and
97.9% of branches in the partition, 99.8% and 98.3% at the top. The DRC deck, run by sign-off
on 413 of the top's 2,064 windows and 36 of the partition's 160, found no violation beyond
the classes that stock blocks break.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran end to end in a clean clone of commit d800540, in 2 hours 45 minutes on
15 cores beside other runs. Every layout figure, sign-off figure and own check came out equal
to those above, so the flow repeats exactly. Its summary::

    bin_engine-backend                           pass
    signoff-bin_engine                           FAIL
    binner-backend                               pass
    signoff-binner                               FAIL
    dft                                          pass
    flat-timing                                  pass
    level-checks                                 pass
    ir-sum                                       pass
    ir-top-cells                                 pass

Both sign-off failures come from that commit's age. It had no ``runs/signoff.csv`` yet, so the
record check failed at both levels, and the top's levels check then failed because the
partition's report read FAIL::

    SIGNOFF FAIL bin_engine (not signed off): 27 passed; failed: record; ...
    SIGNOFF FAIL binner (not signed off): 26 passed; failed: levels, record; open: ir; ...

On commit 6d2c409, with the figures committed, the partition reads SIGNOFF PASS.

``make signoff`` ran again end to end in a clean clone of commit c6ce213, with an empty build
folder, in 1 hour 18 minutes on 15 cores beside one CI run. It now includes ``make dft-final``.
Every layout figure, sign-off figure and own check came out equal to run 7b's, and the record
check passed at both levels against ``runs/signoff.csv``. Its summary::

    bin_engine-backend                           pass
    signoff-bin_engine                           pass
    binner-backend                               pass
    signoff-binner                               pass
    dft                                          pass
    dft-final                                    pass
    flat-timing                                  pass
    level-checks                                 pass
    ir-sum                                       pass
    ir-top-cells                                 pass

The two verdict lines::

    SIGNOFF PASS bin_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN binner (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The top is open on its IR check alone, which sign-off 1.6d read again with the same figures as
before (VDD 1.135%, VSS 1.359% at ``u_part0``, limit 0.6%), so the two 'tool:' rows in
``signoff/pending`` stand. The top's own cells drop at most 0.248% and 0.235%
(``make ir-top-cells``), and the two levels sum to 1.531% and 1.682% (``make ir-sum``, limit
2%). The clone held no locked limits beside it, so the lock comparison did not apply there.

Scan and reset on the routed netlists
-------------------------------------

The scan shift simulation and the four-state reset check of ``make signoff`` first ran on the
placed netlists only. They now run on the routed netlists of run 7b too (``make dft-final``,
recorded in :doc:`own_checks`): every chain of both levels shifts, and no control output is
unknown after reset. ``make level-checks`` traced every flop of the routed top onto its chain
(8,148 of 8,148).
