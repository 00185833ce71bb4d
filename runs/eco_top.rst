Timing ECO of the top for the upper bin
=======================================

Run 10 also takes the frozen top of run 9 (commit 5ae344a, netlist freeze) to the 900 MHz upper
bin. ``make eco-binner`` ran after the partition's round 1, on ``build/binner/final.odb`` with
the frozen top's extracted parasitics, and timed it against the ECO'd partition's routed views
(``build/eco/bin_engine/abstract_routed``) at 1,111.1 ps, one session a corner.

Round 0
-------

Round 0 is the frozen top itself. The rounds' own timing read::

    sta SS: setup 25.9 ps, tns 0.0 ps, hold 30.0 ps, tns 0.0 ps
    sta TT: setup 175.2 ps, tns 0.0 ps, hold 21.6 ps, tns 0.0 ps
    sta FF: setup 257.6 ps, tns 0.0 ps, hold 8.5 ps, tns 0.0 ps

The picker read the top's worst setup path, with 25.9 ps in hand against its 8 ps aim, and
3,734 hold paths, and found nothing to change::

    pick: 1 setup paths read, worst 25.88 ps; 3734 hold paths read
    pick: 0 swaps, 0 resizes, 0 hold buffers, 30 cells held for hold
    eco binner: no round was run, so the frozen base is the result

The top's flow is run at 1,111 ps from the first synthesis, and run 8 met setup there by
+12.6 ps on its own extraction, so the frozen top needs no change for the upper bin. Its
worst setup path at 900 MHz is a render-port input into a partition (``rc7_ready`` to
``u_part7/rc_ready``), whose budget is a share of the period. The upper bin's top is therefore
the frozen top, with the ECO'd partition inside it. Its GDS is merged again with
the partition's new GDS, and its database, netlist and parasitics are the frozen ones.

Checks
------

.. list-table:: Checks of the top's ECO
   :header-rows: 1

   * - Check
     - Result
   * - Instances touched (``make eco-count``)
     - 0 of 30,066 logic cells and macros, 0.00% against 6%
   * - Equivalence with the frozen netlist (``make eco-equiv``)
     - proved equivalent, register by register
   * - SLVT share (``make eco-level-checks``)
     - 0.0% (0 of 30,058), limit 28%
   * - Final-layout checks on the ECO's DEF
     - no miss

Sign-off (run 12)
-----------------

Run 10's whole run of the top stopped on ``frozen``, because the ECO's DEF of the top is a byte
copy of the frozen one, and sign-off refused to compare a layout with itself. The frozen check
now starts at both levels from the frozen base's routed database, and since sign-off's OpenROAD
can't open the layout tool's database (schema 0.139 against 0.129), ``make eco-start-dbs``
reads each level's frozen routed DEF into a database that it opens (``eco/start_db.tcl``).

Run 12 (commit 83ae31a, records committed in 1e4ac01) ran ``make signoff-900`` with
``--record``, the partition first and the top after it, so that the top counted each
partition's power from the partition's finished run::

    SIGNOFF PASS bin_engine_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS binner_900: 30 passed; not applicable: antenna, rebuilt, faults, record

    PASS  frozen       6 of 6 items passed        (top: 0 cells added, removed, resized or moved)
    PASS  levels       bin_engine: build/signoff/bin_engine_900.full/report.json says PASS
    pass  total        320.8 mW on the run test=workload +period_ns=1.1111, mode func, corner TT
    pass  drop/VDD     1.1596 % (at most 1.5), 8.12 mV at u_part0 (81.774, 57.861)
    pass  drop/VSS     1.3886 % (at most 1.5), 9.72 mV at u_part0 (81.774, 57.477)

.. list-table:: The upper bin's top at sign-off (run 12)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func``
     - +23.0 ps
     - +169.0 ps
     - +249.1 ps
   * - Setup slack, ``shift``
     - +2,227.7 ps
     - +2,449.5 ps
     - +2,563.8 ps
   * - Hold slack, both modes
     - +33.4 ps
     - +18.3 ps
     - +7.4 ps

TNS is 0 at every corner and mode. ``make ir-sum-900`` adds the partition's drop: VDD 0.409% +
1.160% = 1.569% and VSS 0.334% + 1.389% = 1.722%, against 2%. ``make flat-timing-900`` on these
views read setup +34.7 ps at SS and hold +3.5 ps at FF (``rt_data[136]`` into
``u_return_ingress``) in ``func``, and +2,227.6 ps and +3.5 ps in ``shift``.
