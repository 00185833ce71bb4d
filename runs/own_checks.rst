Project checks after sign-off
=============================

The binner is signed off level by level, and the sign-off command times the top against the
partition's Liberty view. Four checks of the project's own cover what that leaves out: flat
timing of the whole hierarchy, the floorplan, layer and SLVT targets on the final layouts, and
the static IR drop summed over both levels. ``make signoff`` runs them after both sign-off runs
and the scan and reset checks. Their output goes to ``build/own``.

.. list-table:: Targets and variables
   :header-rows: 1

   * - Target
     - What it runs
   * - ``signoff``
     - every step below in turn, each even after a failure, then a table of step and result;
       it exits 1 if any step failed or if a level's ``report.json`` is older than the run
   * - ``signoff-bin_engine``, ``signoff-binner``
     - the back end of the level to GDS, then ``signoff run`` into ``SIGNOFF_PART_DIR`` or
       ``SIGNOFF_TOP_DIR`` (``build/signoff/bin_engine.full``, ``build/signoff/binner.full``)
       with ``SIGNOFF_JOBS`` (6) jobs
   * - ``flat-timing``
     - ``scripts/flat_timing.py``, one session of ``scripts/flat_timing.tcl`` a corner and mode,
       ``FLAT_JOBS`` (2) side by side with ``FLAT_THREADS`` (4) threads each, at
       ``FLAT_PERIOD`` (the ``PERIOD`` of ``signoff/binner.toml``, 1149.4 ps)
   * - ``level-checks``
     - ``scripts/check_floorplan.py --final`` on each level's ``layout/final.def``, the top read with
       the partition abstract ``LEVEL_PART_LEF`` that its sign-off names
   * - ``cell-census``
     - ``scripts/cell_census.py`` on the top's ``layout/final.def``, a count of its cells by class
       against the base layout's table ``runs/top_cells.base.csv`` (``CENSUS_BEFORE``); it is not
       one of the steps of ``signoff``
   * - ``ir-sum``
     - ``scripts/ir_sum.py`` on both levels' ``report.json``
   * - ``hold-margins``
     - ``flow/binner/hold_margins.tcl`` on the top's ``final.odb``, one session for each set of
       wires (the flow's guides, its first and final extraction, sign-off's) on
       ``HOLD_THREADS`` (4) threads, then ``scripts/hold_margins.py``, a table of the hold
       losses between them, into ``build/own/hold_margins``; one of the steps of ``signoff``
   * - ``notch-windows``
     - ``scripts/notch_windows.py`` on each top's DRC folder from sign-off and its routed DEF:
       the notch edge from the DEF's outline, the windows that the deck sampled across it, the
       notch pins inside them and the deck's markers within 0.5 um of the edge; one of the
       steps of ``signoff``
   * - ``port-clocks``
     - ``flow/binner/port_clocks.tcl`` on the top's ``final.odb`` with sign-off's parasitics: the
       registers that the return and Gaussian data ports reach, whether a clock gate drives
       them, their clock arrival at SS and FF against the mean of the top's ``clk_core``
       registers and their worst hold from the ports, into ``build/own/port_clocks.csv``; one
       of the steps of ``signoff``
   * - ``dft-final``
     - the scan shift simulation through every chain and the four-state reset check, on the
       routed netlists ``build/bin_engine/final.v`` and ``build/binner/final.v`` that sign-off
       reads, into ``build/dft/final``

Flat timing
-----------

Each session links the top's ``layout/final.v`` with the partition's, reads the top's
``parasitics/CORNER.spef`` and the partition's once for each of ``u_part0`` to ``u_part7``, and
constrains the mode with the top's own SDC, as the sign-off command does: propagated clocks,
on-chip variation analysis, and the SDC's 5% derate and 33 ps and 8 ps uncertainty. Two
settings come from the partition's run. The SRAMs get its 10% derate, because their only view is
typical. The clock gates' views are read without the condition on their enables, because the
timer passes no clock edge through a gate whose enable is held by case analysis, and the
registers behind it would be untimed in mode ``shift``.

Clock arrival is taken at every flip-flop's clock pin, midway between early and late, as the
SDC's port budgets take it. Skew in the tables is the spread of those arrivals in a group. The
port skew is capture minus launch arrival for every register pair whose worst path crosses a
partition port.

The run on the existing data used the partition's run ``bin_engine.full3`` and the top's earlier
run ``binner.full``, at 1149.4 ps. Each session took about 40 s.

.. list-table:: Flat slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Hold failing endpoints
   * - func SS
     - +72.3
     - 0
     - -27.0
     - -89.1
     - 6
   * - func TT
     - +264.8
     - 0
     - -18.0
     - -62.1
     - 8
   * - func FF
     - +320.3
     - 0
     - -20.1
     - -116.5
     - 15
   * - shift SS
     - +2137.5
     - 0
     - -27.0
     - -89.1
     - 6
   * - shift TT
     - +2402.7
     - 0
     - -18.0
     - -62.1
     - 8
   * - shift FF
     - +2549.9
     - 0
     - -20.1
     - -116.5
     - 15

Every session also found 225 timing arcs broken in combinational loops. The top's netlist of
``binner.full`` was written before each repeated port kept its own name: the repeater on
``rc3_data[42]`` reads net ``rc3_data[42]`` and drives it again through ``assign rc3_data[42] =
repeater_rc3_data_42_0_wire``. The loops cover every bit of ``rc3_*``, ``rc5_*`` and ``rc7_*``
and 48 ``scan_out`` bits, and no path through them is timed. On the input side the same
renaming left ``rc3_ready``, ``rc5_ready``, ``rc7_ready`` and 48 ``scan_in`` repeaters with
their port net driven twice or their own net undriven. The script counts loops but not undriven
nets, so those inputs are untimed without a miss of their own. The netlist that the flow now
writes (``build/binner/final.v``) has no ``assign``, so a new top run should clear both.

The hold misses are all on scan inputs to the first flop of a partition chain, in both modes::

    func SS      hold      -27.00  scan_in[32] -> u_part4/buffer.rc_data[12]$_SDFFE_PP0P_/SI
    func SS      hold      -26.07  scan_in[40] -> u_part5/buffer.rc_data[12]$_SDFFE_PP0P_/SI
    func SS      hold      -18.87  scan_in[24] -> u_part3/buffer.rc_data[12]$_SDFFE_PP0P_/SI

The top's own run saw +23.9 ps of hold at SS, because the partition's view hides the path from
its ``scan_in`` pin to that flop. Part of the difference, about 12 ps at SS, is the reference of
the input delay. The SDC budgets ports against the register nearest the mean clock arrival,
which in a flat session includes the partitions' registers (mean 377.5 ps at SS, against 389.9
ps for the top's registers alone). The rest is real and needs hold buffers on those scan inputs.

.. list-table:: Clock arrival at flip-flops, mode func (ps)
   :header-rows: 1

   * - Corner, clock, registers
     - Count
     - Min
     - Mean
     - Max
     - Skew
   * - SS ``clk_core`` top
     - 6,934
     - 377.9
     - 389.9
     - 418.3
     - 40.5
   * - SS ``clk_core`` partitions
     - 34,496
     - 349.4
     - 375.0
     - 397.1
     - 47.7
   * - SS ``clk_core`` both
     - 41,430
     - 349.4
     - 377.5
     - 418.3
     - 69.0
   * - SS ``clk_axi`` top
     - 1,216
     - 369.1
     - 377.1
     - 381.1
     - 12.0
   * - FF ``clk_core`` both
     - 41,430
     - 212.8
     - 231.4
     - 252.7
     - 39.8

Within one partition the spread is 15.4 ps at TT. The partitions of the bottom row see their
clock 24 ps earlier than those of the top row (mean 268.2 ps against 292.2 ps at TT). Across the
partition ports, 10,306 register pairs at SS have a skew of -47.1 to +38.9 ps (-27.9 to +31.1 ps
at FF). At SS the extremes are the return path into partition 1
(``u_return_ingress.part_data[50]`` to ``u_part1/transmittance.return_blocks[50]``) and the idle
status out of partition 1 (``u_part1/st_idle`` to ``u_core_access.part_idle_status[1]``).

Final layouts
-------------

``check_floorplan.py --final`` keeps every placed-mode check that the specification bounds
(outline, channels, pin edges, macro orientation, supply and pin layers, SLVT share, chains) and
adds the layers of the routed signal and clock wires, with the vias on them. It reports
utilization, the top's region densities and its keep-out without a limit, since the 53% target
holds at placement. The macro keep-out, the render-path report and the route guides are placement
checks and are left out. Fill and decap cells are not counted as utilization in either mode.

.. list-table:: Final layouts (``bin_engine.full3``, ``binner.full``)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Limit
   * - SLVT share
     - 0.0% of 21,860
     - 0.0% of 48,314
     - 28%
   * - Utilization
     - 55.0%
     - 80.8% of the L, partitions counted as macros
     - reported only
   * - Signal and clock wire layers
     - M1 to M6
     - M1 to M7
     - M6, M7
   * - Channels
     - bank channels 8.00 um
     - rows 7.91 to 8.10 um, bottom 9.98 um
     - 10 um
   * - Misses
     - 0
     - 0
     -

Both levels took 35 s together. The placed mode, as ``make check-floorplan`` runs it, printed
the same lines before and after the change on ``build/bin_engine/4_placed.def`` and
``build/binner/3_place.def``.

IR drop
-------

``ir_sum.py`` reads the drop of each rail from the ``drop/VDD`` and ``drop/VSS`` items of each
level's ``ir`` check and adds them. A level without the check or without a rail's figure fails.

.. list-table:: Static IR drop (%) in the release run (run 13)
   :header-rows: 1

   * - Rail
     - Base partition
     - Base top
     - Base sum
     - Upper-bin partition
     - Upper-bin top
     - Upper-bin sum
     - Limit
   * - VDD
     - 0.396
     - 1.135
     - 1.531
     - 0.409
     - 1.160
     - 1.569
     - 2.0
   * - VSS
     - 0.323
     - 1.359
     - 1.682
     - 0.334
     - 1.389
     - 1.722
     - 2.0

Checks on bad inputs
--------------------

Each script failed on a broken input. The inputs were made in ``build/own/bad`` from the runs
above by short Python edits, and none is committed: one ``NEW M3`` wire of the partition's
``final.def`` changed to ``NEW M8``; every third logic cell of that DEF renamed from
``_ASAP7_75t_R`` or ``_L`` to ``_ASAP7_75t_SL``; the partition's ``report.json`` with the VDD drop
raised to 1.70% or the ``drop/VSS`` item removed, read as the top's.

.. list-table::
   :header-rows: 1

   * - Script and bad input
     - What it printed
   * - ``flat_timing.py --period 700 --corners SS --modes func``
     - ``flat: MISS func SS: setup WNS -377.09 ps on 28576 endpoints``, ``FLAT TIMING FAIL``
   * - ``flat_timing.py --part build/signoff/bin_engine.early`` (no parasitics)
     - ``flat: MISS input build/signoff/bin_engine.early/parasitics/SS.spef is missing or empty``
   * - ``flat_timing.py`` on the flow's ``build/binner/final.v``, which holds fill cells
     - ``a cell of the netlists has no timing view``, then ``the session stopped before its last
       figure``
   * - ``check_floorplan.py bin_engine --final``, wire on M8
     - ``MISS bin_engine signal wire layers M1,M2,M3,M4,M5,M6,M8 limit M1 to M6``
   * - ``check_floorplan.py bin_engine --final``, SLVT-heavy
     - ``MISS bin_engine SLVT share 33.3% (7286 of 21860) limit <= 28%``
   * - ``check_floorplan.py bin_engine --final``, missing DEF
     - ``MISS bin_engine check cannot read DEF build/own/bad/none.def``
   * - ``ir_sum.py``, top VDD at 1.70%
     - ``VDD 0.396 1.700 2.096 2.00``, ``IR SUM FAIL: 1 misses``
   * - ``ir_sum.py``, ``drop/VSS`` removed
     - ``ir: MISS binner: no drop figure for VSS``
   * - ``ir_sum.py`` on ``binner.full``
     - ``cannot read build/signoff/binner.full/report.json``

Not run: ``make signoff`` itself, which rebuilds both levels; only its dry run
(``make -n signoff``) was read, and the three check targets were run on the existing folders.
The flat check was not seen to pass, because every session of the existing data fails on the
loops and the scan-input hold. Flat timing uses the partition's run ``bin_engine.full3``, whose
report was not written, so that run's own verdict is not known.

The same checks on the layouts of run 7b, where flat timing passes at every corner and mode,
are recorded in :doc:`first_full_pass`. The check of the top's own cells' IR drop
(``make ir-top-cells``) was added then, and failed on a voltage file with one pin at 0.69 V and
on a missing rail.

Scan and reset on the routed netlists
-------------------------------------

``make dft`` runs the scan shift simulation and the four-state reset check on the placed
netlists, as CI does. ``make dft-final`` runs the same scripts and benches on the routed
netlists, with their clock trees, hold buffers and repeaters, and ``make signoff`` runs it
after ``make dft``. On the layouts of run 7b every one of the partition's 8 chains and the top's
79 (its own 15 and the partitions' 64) shifted its pattern out after exactly its length, and
no control output of either level was unknown after reset (9 of the partition, 37 of the top,
for 400 cycles). The two shift runs took 7 s and 31 s, the reset runs 1 s and 4 s.

Both failed once on a broken copy of the routed partition netlist, made in ``build/own/bad``
by a short Python edit and not committed:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What it printed
   * - scan enable of ``buffer.count[1]`` tied to 0
     - ``scan: chain  0 FAIL, 603 of 603 bits wrong after 539 cycles``, ``scan: bin_engine 7
       passed, 1 failed``
   * - the output buffer of ``st_idle`` fed from an undriven net
     - ``st_idle known from edge 410, unknown in 400 of 400 cycles after release``,
       ``RESET CHECK FAIL: 1 controls unknown after reset``
