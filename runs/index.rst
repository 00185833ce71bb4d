Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 33 ps setup and 8 ps hold uncertainty, at the 1,111 ps period.
Rows before the clock tree have ideal clocks, and hold is repaired only after the tree, so
their hold column is a reading and not a target. The top reads the partition's views, and the
SRAMs have typical-only Liberty, so every figure here is an estimate until sign-off. The DRC
column counts the router's own violations; the DRC deck runs in sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - bin_engine
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 6,998.5
     - :doc:`first_synthesis`
   * - 1
     - binner
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 63,053.2
     - :doc:`first_synthesis`
   * - 2A
     - bin_engine
     - global route
     - +35.9
     - 0
     - +21.8
     - 1 gcell
     - not run
     - 7,579.0
     - :doc:`partition_table_edge`
   * - 2E
     - bin_engine
     - global route
     - +33.6
     - 0
     - +11.3
     - 0
     - not run
     - 7,590.3
     - :doc:`partition_table_edge`
   * - 3A1
     - binner
     - global route
     - -465.7
     -
     -
     - 4,868 edges
     - not run
     -
     - :doc:`top_placement`
   * - 3A4
     - binner
     - global route
     - -2.8
     -
     -
     - 0
     - not run
     -
     - :doc:`top_placement`
   * - 4
     - binner
     - placement
     - -68.4
     - -434.7
     - -3.1
     -
     - not run
     - 122,868.4
     - :doc:`render_and_scan_wires`
   * - 5
     - bin_engine
     - placement
     - +47.7
     - 0
     - +14.8
     -
     - not run
     - 7,580.8
     - :doc:`trial_netlist`
   * - 5
     - bin_engine
     - global route
     - +39.7
     - 0
     - +12.6
     - 0
     - not run
     - 7,580.8
     - :doc:`trial_netlist`
   * - 5
     - binner
     - placement
     - -5.5
     - -5.5
     - -4.1
     -
     - not run
     - 122,780.8
     - :doc:`trial_netlist`
   * - 5
     - binner
     - global route
     - +30.1
     - 0
     - -4.3
     - 0
     - not run
     - 122,780.8
     - :doc:`trial_netlist`
   * - 6
     - bin_engine
     - placement
     - +65.8
     - 0
     - +21.8
     -
     - not run
     - 7,584.6
     - :doc:`first_route`
   * - 6
     - bin_engine
     - routed
     - -3.1
     - -3.1
     - +7.0
     - 0
     - 0
     - 7,772.2
     - :doc:`first_route`
   * - 6
     - binner
     - placement
     - -30.1
     - -100.4
     - +8.1
     -
     - not run
     - 122,889.9
     - :doc:`first_route`
   * - 6
     - binner
     - routed
     - +25.2
     - 0
     - +9.8
     - 1 gcell at global route
     - 0
     - 124,475.5
     - :doc:`first_route`
   * - 7b
     - binner
     - clock tree
     - -115.1
     - -561.3
     - +8.1
     -
     - not run
     - 123,562.7
     - :doc:`first_full_pass`
   * - 7b
     - binner
     - routed
     - +1.4
     - 0
     - +12.9
     - 6 edges at global route
     - 0
     - 124,616.5
     - :doc:`first_full_pass`
   * - 7b
     - bin_engine
     - sign-off, 1,149.4 ps
     - +4.1
     - 0
     - +7.7
     -
     - 0
     - 7,698.3
     - :doc:`first_full_pass`
   * - 7b
     - binner
     - sign-off, 1,149.4 ps
     - +12.9
     - 0
     - +11.7
     -
     - 0
     -
     - :doc:`first_full_pass`
   * - 8
     - binner
     - clock tree
     - -110.8
     - -124.1
     - -60.3 (before repair)
     -
     - not run
     - 122,516.9
     - :doc:`top_cells`
   * - 8
     - binner
     - routed
     - +12.6
     - 0
     - +8.4
     - 2 edges at global route
     - 352 (notch pins)
     - 122,738.6
     - :doc:`top_cells`
   * - 9
     - bin_engine
     - sign-off, 1,149.4 ps
     - +4.1
     - 0
     - +7.7
     -
     - 0
     - 7,698.3
     - :doc:`base_closure`
   * - 9
     - binner
     - sign-off, 1,149.4 ps
     - +24.2
     - 0
     - +7.4
     -
     - 0
     -
     - :doc:`base_closure`
   * - 10
     - bin_engine
     - ECO round 1, 1,111.1 ps
     - +16.6
     - 0
     - +7.9
     -
     - 0
     - 7,698.3
     - :doc:`eco_partition`
   * - 10
     - bin_engine
     - sign-off, 1,111.1 ps
     - +16.2
     - 0
     - +7.6
     -
     - 0
     - 7,698.3
     - :doc:`eco_partition`
   * - 12
     - binner
     - sign-off, 1,111.1 ps
     - +23.0
     - 0
     - +7.4
     -
     - 0
     -
     - :doc:`eco_top`
   * - 13
     - bin_engine
     - release sign-off, 1,149.4 ps
     - +4.1
     - 0
     - +7.7
     -
     - 0
     - 7,698.3
     - :doc:`release`
   * - 13
     - binner
     - release sign-off, 1,149.4 ps
     - +24.2
     - 0
     - +7.4
     -
     - 0
     - 
     - :doc:`release`
   * - 13
     - bin_engine
     - release sign-off, 1,111.1 ps
     - +16.2
     - 0
     - +7.6
     -
     - 0
     - 7,698.3
     - :doc:`release`
   * - 13
     - binner
     - release sign-off, 1,111.1 ps
     - +23.0
     - 0
     - +7.4
     -
     - 0
     - 
     - :doc:`release`
   * - 14a
     - binner
     - route, corner register and skid entries on enables; 36,528 cells
     - +9.1
     - 0
     - +9.9
     -
     -
     -
     - :doc:`port_clocking`
   * - 14b
     - binner
     - route, corner register every cycle, spine and skid on enables; 36,952 cells
     - +25.5
     - 0
     - +8.0
     -
     -
     -
     - :doc:`port_clocking`
   * - 14c
     - binner
     - route, port gates moved up the tree; 36,409 cells
     - +23.5
     - 0
     - +8.2
     -
     -
     -
     - :doc:`port_clocking`
   * - 14d
     - binner
     - route, all three port registers on enables; 37,122 cells
     - +5.9
     - 0
     - +10.5
     -
     -
     -
     - :doc:`port_clocking`
   * - 14e
     - binner
     - route, port registers 20 ps early, built as skew; 38,064 cells
     - -1.9
     - -1.9
     - +11.7
     -
     -
     -
     - :doc:`port_clocking`
   * - 14f
     - binner
     - route, as 14c, a buffer beside each gate; 23 shorts
     - 
     - 
     - 
     -
     -
     -
     - :doc:`port_clocking`
   * - 14g
     - binner
     - route, both streams on branches, 10% early; 3 shorts
     - 
     - 
     - 
     -
     -
     -
     - :doc:`port_clocking`
   * - 14h
     - binner
     - route, branches behind the partition delay stages; 35,739 cells
     - +6.5
     - 0
     - +9.1
     -
     -
     -
     - :doc:`port_clocking`
   * - 14i
     - binner
     - route, as 14h, the skid at the mean; 35,645 cells
     - +2.3
     - 0
     - +6.2
     -
     -
     -
     - :doc:`port_clocking`
   * - 14j
     - binner
     - route, as 14i, branches from the clock port; 35,638 cells
     - +19.3
     - 0
     - +5.9
     -
     -
     -
     - :doc:`port_clocking`
   * - 14k
     - binner
     - route, as 14j, estimates from the extraction rules; 36,130 cells
     - +12.0
     - 0
     - +9.7
     -
     -
     -
     - :doc:`port_clocking`
   * - 14l
     - binner
     - route, as 15, aimed 10 ps earlier; 43 violations and an open
     -
     -
     -
     -
     - 395
     -
     - :doc:`port_clocking`
   * - 15
     - binner
     - route, return branch alone, setup repaired on the routed wires; 35,581 cells
     - +1.7
     - 0
     - +8.5
     -
     -
     -
     - :doc:`port_clocking`
   * - 16
     - binner
     - route, as 15, 10 ps more hold margin on the return bits; 35,709 cells
     - +1.7
     - 0
     - +12.4
     -
     -
     -
     - :doc:`port_clocking`
   * - 15
     - binner
     - sign-off with ``--record``, 1,149.4 ps; levels failed, flat hold -1.4 ps at SS
     - +31.3
     - 0
     - +3.4
     -
     - 0
     -
     - :doc:`port_clocking`
   * - 15
     - bin_engine
     - sign-off again on the new top RTL, 1,149.4 ps; SIGNOFF PASS against its record
     - +4.1
     - 0
     - +7.7
     -
     - 0
     -
     - :doc:`port_clocking`
   * - 15
     - bin_engine_900
     - sign-off again on the new top RTL, 1,111.1 ps; SIGNOFF PASS against its record
     - +16.2
     - 0
     - +7.6
     -
     - 0
     -
     - :doc:`port_clocking`
   * - 16
     - binner
     - sign-off with ``--record``, 1,149.4 ps; DRC failed on 1 marker
     - +43.9
     - 0
     - +10.3
     -
     - 1
     -
     - :doc:`port_clocking`
   * - 16
     - binner_900
     - sign-off with ``--record``, 1,111.1 ps; DRC failed on 1 marker
     - +34.3
     - 0
     - +11.6
     -
     - 1
     -
     - :doc:`port_clocking`
   * - 17
     - binner
     - route, as 16, vias onto M1 pins inside the pins; 35,725 cells
     - +0.9
     - 0
     - +10.1
     -
     - 352 (notch pins)
     -
     - :doc:`port_clocking`
   * - 17
     - binner
     - sign-off with ``--record``, 1,149.4 ps; SIGNOFF PASS, but flat hold -0.93 ps at SS
     - +31.9
     - 0
     - +8.9
     -
     - 0
     -
     - :doc:`port_clocking`
   * - 18
     - binner
     - route, as 17, clock nets keep their first routing; 35,725 cells
     - +13.1
     - 0
     - +14.2
     -
     - 352 (notch pins)
     -
     - :doc:`port_clocking`
   * - 18
     - binner
     - sign-off with ``--record``, 1,149.4 ps; SIGNOFF PASS
     - +36.8
     - 0
     - +8.8
     -
     - 0
     -
     - :doc:`port_clocking`
   * - 18
     - binner_900
     - sign-off with ``--record``, 1,111.1 ps; SIGNOFF PASS
     - +23.9
     - 0
     - +8.8
     -
     - 0
     -
     - :doc:`port_clocking`
   * - 19
     - bin_engine
     - release sign-off of release 1.1, 1,149.4 ps
     - +4.1
     - 0
     - +7.7
     -
     - 0
     - 7,698.3
     - :doc:`release`
   * - 19
     - binner
     - release sign-off of release 1.1, 1,149.4 ps
     - +36.8
     - 0
     - +8.8
     -
     - 0
     - 
     - :doc:`release`
   * - 19
     - bin_engine
     - release sign-off of release 1.1, 1,111.1 ps
     - +16.2
     - 0
     - +7.6
     -
     - 0
     - 7,698.3
     - :doc:`release`
   * - 19
     - binner
     - release sign-off of release 1.1, 1,111.1 ps
     - +23.9
     - 0
     - +8.8
     -
     - 0
     - 
     - :doc:`release`
   * - 20
     - bin_engine
     - release sign-off of release 1.1 from a session's start, 1,149.4 ps
     - +4.1
     - 0
     - +7.7
     -
     - 0
     - 7,698.3
     - :doc:`release`
   * - 20
     - binner
     - release sign-off of release 1.1 from a session's start, 1,149.4 ps
     - +36.8
     - 0
     - +8.8
     -
     - 0
     - 
     - :doc:`release`
   * - 20
     - bin_engine
     - release sign-off of release 1.1 from a session's start, 1,111.1 ps
     - +16.2
     - 0
     - +7.6
     -
     - 0
     - 7,698.3
     - :doc:`release`
   * - 20
     - binner
     - release sign-off of release 1.1 from a session's start, 1,111.1 ps
     - +23.9
     - 0
     - +8.8
     -
     - 0
     - 
     - :doc:`release`
   * - 21
     - bin_engine
     - release bars on commit 7d979c1, after release 1.1, 1,149.4 ps
     - +4.1
     - 0
     - +7.7
     -
     - 0
     - 7,698.3
     - :doc:`release`
   * - 21
     - binner
     - release bars on commit 7d979c1, after release 1.1, 1,149.4 ps
     - +36.8
     - 0
     - +8.8
     -
     - 0
     - 
     - :doc:`release`
   * - 21
     - bin_engine
     - release bars on commit 7d979c1, after release 1.1, 1,111.1 ps
     - +16.2
     - 0
     - +7.6
     -
     - 0
     - 7,698.3
     - :doc:`release`
   * - 21
     - binner
     - release bars on commit 7d979c1, after release 1.1, 1,111.1 ps
     - +23.9
     - 0
     - +8.8
     -
     - 0
     - 
     - :doc:`release`
   * - 22
     - binner
     - functional ECO of the spill bit on release 1.1's rebuilt top, flow's extraction, 1,111 ps
     - +13.0
     - 0
     - +14.2
     - 
     - 0
     - 122,677.6
     - :doc:`spill_bit_eco`
   * - 22
     - binner
     - sign-off of the ECO's top, 1,149.4 ps
     - +34.5
     - 0
     - +8.8
     - 
     - 0
     - 
     - :doc:`spill_bit_eco`
   * - 23
     - bin_engine
     - sign-off on the new RTL, 1,149.4 ps
     - +4.1
     - 0
     - +7.7
     - 
     - 0
     - 7,698.3
     - :doc:`spill_bit_eco`
   * - 23
     - bin_engine
     - sign-off on the new RTL, 1,111.1 ps
     - +16.2
     - 0
     - +7.6
     - 
     - 0
     - 7,698.3
     - :doc:`spill_bit_eco`
   * - 23
     - binner
     - sign-off with ``--record``, 1,149.4 ps
     - +34.5
     - 0
     - +8.8
     - 
     - 0
     - 
     - :doc:`spill_bit_eco`
   * - 23
     - binner
     - sign-off with ``--record`` after the upper bin's first round, 1,111.1 ps
     - +23.9
     - 0
     - +8.8
     - 
     - 0
     - 
     - :doc:`spill_bit_eco`
   * - 24
     - bin_engine
     - route and finish, the pins placed by the pin placer (not kept); 24,355 cells
     - +11.2
     - 0
     - +8.2
     -
     - 0
     - 7,765.3
     - :doc:`drain_order`
   * - 24
     - bin_engine
     - route and finish, the pins from the frozen table; 24,565 cells
     - +11.6
     - 0
     - +13.3
     -
     - 0
     - 7,797.1
     - :doc:`drain_order`
   * - 24
     - binner
     - route and finish on the kept partition; 35,598 cells
     - +33.7
     - 0
     - +10.1
     -
     - 352 (notch pins)
     - 122,696.4
     - :doc:`drain_order`
   * - 24
     - bin_engine
     - sign-off with ``--record``, 1,149.4 ps; SIGNOFF PASS
     - +23.6
     - 0
     - +13.5
     -
     - 0
     - 7,723.2
     - :doc:`drain_order`
   * - 24
     - bin_engine_900
     - sign-off with ``--record``, 1,111.1 ps, no ECO round; SIGNOFF PASS
     - +14.0
     - 0
     - +13.5
     -
     - 0
     - 7,723.2
     - :doc:`drain_order`
   * - 24
     - binner
     - sign-off with ``--record``, 1,149.4 ps; SIGNOFF PASS
     - +49.7
     - 0
     - +8.4
     -
     - 0
     -
     - :doc:`drain_order`
   * - 24
     - binner_900
     - sign-off with ``--record``, 1,111.1 ps, one ECO round; SIGNOFF PASS
     - +30.6
     - 0
     - +8.4
     -
     - 0
     -
     - :doc:`drain_order`
   * - 25
     - bin_engine
     - release run, 1,149.4 ps; SIGNOFF PASS, record 17 of 17
     - +23.6
     - 0
     - +13.5
     -
     - 0
     - 7,723.2
     - :doc:`release`
   * - 25
     - bin_engine_900
     - release run, 1,111.1 ps; SIGNOFF PASS, record 17 of 17
     - +14.0
     - 0
     - +13.5
     -
     - 0
     - 7,723.2
     - :doc:`release`
   * - 25
     - binner
     - release run, 1,149.4 ps; SIGNOFF PASS, faults 13 of 13, record 18 of 18
     - +49.7
     - 0
     - +8.4
     -
     - 0
     -
     - :doc:`release`
   * - 25
     - binner_900
     - release run, 1,111.1 ps; SIGNOFF PASS, record 18 of 18
     - +30.6
     - 0
     - +8.4
     -
     - 0
     -
     - :doc:`release`

Area is the standard-cell and macro area that the flow reports; at the top it counts each
partition as one macro.

The project's own checks were each seen to fail on a bad input; see :doc:`checks_on_bad_inputs`
and :doc:`own_checks`. The sign-off rows give the sign-off command's own figures, and its DRC
column counts the deck's violations. The routed top's cells are counted by class in
:doc:`top_cells`.
