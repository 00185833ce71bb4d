Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 33 ps setup and 8 ps hold uncertainty, at the 1,111 ps period,
with ideal clocks. Hold is not repaired before the clock tree, so the hold column is a reading
and not a target yet. Partition views were written from the placed partition, and the SRAMs
have typical-only Liberty, so every figure here is an estimate until routing and extraction.
No run has been routed in detail, so no DRC count exists yet.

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

Area is the standard-cell and macro area that the flow reports; at the top it counts each
partition as one macro.

The project's own checks were each seen to fail on a bad input; see :doc:`checks_on_bad_inputs`.
