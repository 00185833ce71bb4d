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
