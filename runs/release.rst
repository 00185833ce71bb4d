Release run
===========

Run 13 is the release run of release 1.0. It ran ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit 1e4ac01 with an empty build folder, from 22:40 to 00:55 (2 hours
15 minutes) on 15 cores with nothing beside it. The build rebuilt the base revision from the
RTL to GDS and the upper bin from it by the timing ECO, signed off each level's two revisions
side by side with the release bars, and then ran every own check. The records that the record
check compares against were current: the base's from run 8 and the upper bin's from run 12.
The checkout lay beside the locked limits, so the ``lock`` check ran in all four. The release runs
of release 1.1 (runs 19 and 20) and of release 1.3 (run 25) are in sections of their own below.

Verdicts
--------

::

    SIGNOFF PASS bin_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bin_engine_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS binner_900: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  record       18 of 18 items passed        (each run, against runs/signoff.csv)
    PASS  frozen       6 of 6 items passed          (both upper-bin runs)
    SIGNOFF STEPS PASS

``frozen`` has nothing to judge in the base, ``levels`` has no hardened block inside a
partition, the kit has no antenna rules, and no run lists a rebuilt view or a fault. The
partition's DRC deck read 36 of the die's 160 windows and the top's 413 of 2,064, and both
found no violation in them.

.. list-table:: Sign-off slack by level, mode and corner, in ps (TNS 0 everywhere)
   :header-rows: 1

   * - Run
     - Check
     - SS
     - TT
     - FF
   * - ``bin_engine``, 1,149.4 ps
     - setup ``func`` / ``shift``
     - +4.1 / +2,368.3
     - +81.9 / +2,553.5
     - +119.9 / +2,649.6
   * -
     - hold, both modes
     - +15.8
     - +14.3
     - +7.7
   * - ``binner``, 1,149.4 ps
     - setup ``func`` / ``shift``
     - +24.2 / +2,227.7
     - +177.7 / +2,449.5
     - +261.5 / +2,563.8
   * -
     - hold, both modes
     - +33.4
     - +18.3
     - +7.4
   * - ``bin_engine_900``, 1,111.1 ps
     - setup ``func`` / ``shift``
     - +16.2 / +2,370.1
     - +81.5 / +2,552.2
     - +116.2 / +2,649.3
   * -
     - hold, both modes
     - +17.7
     - +13.1
     - +7.6
   * - ``binner_900``, 1,111.1 ps
     - setup ``func`` / ``shift``
     - +23.0 / +2,227.7
     - +169.0 / +2,449.5
     - +249.1 / +2,563.8
   * -
     - hold, both modes
     - +33.4
     - +18.3
     - +7.4

.. list-table:: Power and static IR drop (``VDD`` / ``VSS``)
   :header-rows: 1

   * - Revision
     - Partition
     - Top
     - Sum, limit 2%
     - Power, TT
   * - Base, 870 MHz
     - 0.396% / 0.323%
     - 1.135% / 1.359%
     - 1.531% / 1.682%
     - 38.89 mW a partition, 314.0 mW in all
   * - Upper bin, 900 MHz
     - 0.409% / 0.334%
     - 1.160% / 1.389%
     - 1.569% / 1.722%
     - 39.73 mW a partition, 320.8 mW in all

Own steps
---------

Every step passed. Scan shift went through all 8 partition chains and 79 top chains on the
placed netlists and again on the routed netlists of both revisions (261 chains in all), and the
four-state reset check passed on the top's RTL (9 controls) and on the placed netlists and the
routed netlists of both revisions (37 controls).

.. list-table:: Own steps of run 13
   :header-rows: 1

   * - Step
     - Result
   * - Flat timing, base (``func`` / ``shift``)
     - setup +37.6 / +2,227.6 ps at SS, +186.0 / +2,450.1 at TT, +268.3 / +2,563.5 at FF;
       hold +19.7, +12.2 and +3.4 ps; TNS 0; 91,241 endpoints
   * - Flat timing, upper bin
     - setup +34.7 / +2,227.6 ps at SS, +179.0 / +2,450.1 at TT, +255.2 / +2,563.5 at FF;
       hold +18.1, +13.8 and +3.5 ps; TNS 0
   * - Level checks
     - no miss at either level of either revision; SLVT 0% in the base, 4 of 21,860 cells in
       the upper bin's partition, 0 of 30,058 at its top
   * - IR sums
     - both rails of both revisions within 2%
   * - Instances touched by the ECO
     - partition 6 of 21,869 (0.03%, limit 4%), top 0 of 30,066 (0%, limit 6%)
   * - Equivalence of the ECO netlists with the frozen ones
     - proved at both levels
   * - Cell census of the top
     - 36,277 cells, 2,402 hold buffers, as frozen
   * - Notch pins in the DRC windows
     - five sampled windows lie across the notch edge and hold 92 of the 176 notch pins; the
       deck's markers within 0.5 um of the edge are 2 of M4.S.5 and 2 of V5.M6.AUX.2, rules
       that it does not judge
   * - Hold margins of the top
     - the tables of *Hold margins of the top* in the plan, unchanged
   * - Hand-off
     - both revisions' folders written, and their top LEFs passed the outline check

Step times, from the log's step lines: the partition's synthesis and layout about
1 minute, its ECO 1 minute, the two partition sign-off runs 38 minutes, the top's layout
4 minutes, its ECO 1 minute, the two top sign-off runs 85 minutes and the own steps 5 minutes.

Not judged in this run: the DRC deck's windows that it did not sample, and what the notes of
each check name (typical-only SRAM views, glitch power, ideal supplies at the pins).

Release 1.1 (run 19)
--------------------

Run 19 is the release run of release 1.1. It ran ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit 860f27e with an empty build folder, from 11:53 to 13:54 (2 hours 1 minute)
on 15 cores with nothing beside it. The records that the record check compares against were
current: the partitions' from release 1.0 and the tops' from run 18. The checkout lay beside the
locked limits, and the ``lock`` check passed in all four.

::

    SIGNOFF PASS bin_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bin_engine_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS binner_900: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF STEPS PASS

.. list-table:: Sign-off slack of run 19 by level, mode and corner, in ps (TNS 0 everywhere)
   :header-rows: 1

   * - Run
     - Check
     - SS
     - TT
     - FF
   * - ``bin_engine``, 1,149.4 ps
     - setup ``func`` / ``shift``; hold
     - +4.1 / +2,368.3; +15.8
     - +81.9 / +2,553.5; +14.3
     - +119.9 / +2,649.6; +7.7
   * - ``binner``, 1,149.4 ps
     - setup ``func`` / ``shift``; hold
     - +36.8 / +2,401.7; +29.1
     - +184.0 / +2,525.6; +23.2
     - +268.1 / +2,603.9; +8.8
   * - ``bin_engine_900``, 1,111.1 ps
     - setup ``func`` / ``shift``; hold
     - +16.2 / +2,370.1; +17.7
     - +81.5 / +2,552.2; +13.1
     - +116.2 / +2,649.3; +7.6
   * - ``binner_900``, 1,111.1 ps
     - setup ``func`` / ``shift``; hold
     - +23.9 / +2,401.7; +29.1
     - +175.3 / +2,525.6; +23.2
     - +255.1 / +2,603.9; +8.8

Own steps of run 19: every step passed (the list under ``SIGNOFF STEPS PASS``
above, 22 steps and the four fresh-report checks). The record check passed in all four runs (17
and 18 items) and the frozen check in both upper-bin runs (6 of 6). The partitions' and the
top's routed DEFs came out equal to those of run 18 and the partitions' to release 1.0's, so
the figures of run 18 in :doc:`port_clocking` (flat timing, census, hold margins, port clocks)
are this run's too. Power is 314.3 mW at the base and 321.1 mW at the upper bin; IR drop sums
to 1.531% / 1.682% and 1.569% / 1.722%. Step times: the partitions' build and ECO 2 minutes,
their two sign-off runs 37 minutes, the top's layout 4 minutes and its ECO 1 minute, the two
top sign-off runs 74 minutes, and the own steps 4 minutes.

Not judged in this run: the DRC deck's windows that it did not sample, and what the notes of
each check name (typical-only SRAM views, glitch power, ideal supplies at the pins).

Release 1.1 again (run 20)
--------------------------

Run 19 began 58 minutes into its session, after a layout and a record run. Run 20 repeats the
release run of the same commit from the start of a session: ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clean checkout of commit 860f27e with an empty build
folder, started 33 seconds into the session at 14:34 and ended at 16:29 (1 hour 56 minutes), on
15 cores with nothing beside it. The checkout lay beside the locked limits, testbench and cases,
and the ``lock`` check passed in all four runs.

::

    SIGNOFF PASS bin_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bin_engine_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS binner_900: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF STEPS PASS

Every slack, power and IR figure of the four sign-off reports equals run 19's in the table
above, and the routed DEFs of both partitions and both tops came out byte-equal to run 19's (the
GDS files, compared record by record, differ only in the dates of their library and structure
headers). The record check passed in all four runs
(17 and 18 items), the frozen check in both upper-bin runs (6 of 6), and every own step passed
(22 steps and the four fresh-report checks). Step times, read from the files' times: the
partitions' build and ECO 1 minute, their two sign-off runs 33 minutes, the top's layout 4
minutes and its ECO 1 minute, the two top sign-off runs 73 minutes, and the own steps 5 minutes.

Not judged in this run: the DRC deck's windows that it did not sample, and what the notes of
each check name (typical-only SRAM views, glitch power, ideal supplies at the pins).

After release 1.1 (run 21)
--------------------------

Commit 7d979c1 writes the upper bin's design description of the top from the base's at build
time (``scripts/upper_bin_design.py``) in place of a second committed copy, and names the build
folder by variable in the make files; it changes no RTL, constraint, flow stage or layout
setting. Run 21 checks that commit the release run's way, though it is not a release run: it
began 33 minutes into its session. ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clean
checkout of commit 7d979c1 with an empty build folder, started at 17:59 and ended at 20:01 (2
hours 2 minutes), on 15 cores with nothing beside it::

    SIGNOFF PASS bin_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bin_engine_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS binner_900: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF STEPS PASS

The routed DEFs of both partitions and both tops are byte-equal to run 20's, and so are the
cell census, every slack of the four sign-off reports (the table above) and their power
(314.3 mW and 321.1 mW). The flat timing and hold-margin reports differ from run 20's only in
the checkout's path in their logs. Release 1.1 stays commit 860f27e.

Not judged in this run: the DRC deck's windows that it did not sample, and what the notes of
each check name (typical-only SRAM views, glitch power, ideal supplies at the pins).

Release 1.3, run 25
-------------------

Run 25 is the release run of release 1.3. It ran ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clean checkout of commit eec2a9f with an empty build folder, from 10:17 to 12:46 (2 hours
28 minutes) on 15 cores, 2 hours 42 minutes into its session, after run 24, and beside CI for
its first 28 minutes. The records that the record check compares against are run 24's. The
checkout lay beside the locked limits, and the ``lock`` check passed in all four runs::

    SIGNOFF PASS bin_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bin_engine_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS binner_900: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF STEPS PASS

    PASS  record       17 of 17 items passed        (each partition run, against runs/signoff.csv)
    PASS  record       18 of 18 items passed        (each top run)
    PASS  frozen       6 of 6 items passed          (both upper-bin runs)
    PASS  faults       13 of 13 items passed        (the base top: the spill bit's 11, the drain's 2)

The routed DEFs of both partitions and both tops, the top's synthesized netlist and the cell
census came out byte-equal to run 24's, and every slack and power figure of the four sign-off
reports equals run 24's (``runs/drain_order.rst``), as do the flat timing, the summed IR drop,
the ECO count and the clock window of both revisions. Every own step passed, the two clock
window steps among them (24 steps and the four fresh-report checks). The bench ran the new
cases ``skip_clear`` and ``skip_stall`` in ``test=one_entry`` in all four runs, which commit
ee68be8 of run 24 did not hold.

Not judged in this run: the DRC deck's windows that it did not sample, and what the notes of
each check name (typical-only SRAM views, glitch power, ideal supplies at the pins).
