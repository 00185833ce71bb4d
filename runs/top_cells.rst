Cells of the routed top
=======================

The routed top has 61,078 cells by the flow's count, against 20,757 in its synthesized netlist.
This record counts them by class with ``scripts/cell_census.py`` (``make cell-census``). The
base column is the layout of run 7b, as the flow builds it at commit c6ce213: the top's
``final.def`` that sign-off read into ``layout/final.def``, with ``build/binner/synth.v`` as the
synthesized netlist. The script reads the DEF's components, ports and net connections, and the
pin directions from the cell LEFs and the partition's routed abstract. It took 13 s on one
thread. The ``after`` column is left for a later layout, which you fill with the same target
(see `Running it`_).

Counts
------

.. list-table:: Cells of the routed top by class
   :header-rows: 1

   * - Class
     - Base (c6ce213, run 7b)
     - After
   * - **Partitions** (``bin_engine``)
     - 8
     -
   * - **Synthesized**
     -
     -
   * - logic
     - 12,345
     -
   * - scan flops
     - 8,148
     -
   * - flops without scan (reset synchronizers)
     - 2
     -
   * - clock gates
     - 229
     -
   * - **Added by the layout**
     -
     -
   * - logic remapped by timing repair
     - 25
     -
   * - tie cells
     - 31
     -
   * - **Clock tree**
     -
     -
   * - leaf buffers
     - 253
     -
   * - root and branch buffers
     - 287
     -
   * - partition trunk
     - 13
     -
   * - delay stages
     - 19
     -
   * - **Hold buffers**, by endpoint
     -
     -
   * - scan hop between top flops
     - 2,949
     -
   * - scan port (``scan_in``)
     - 1
     -
   * - functional, AXI slices to settings copy
     - 6,710
     -
   * - functional, other
     - 2,335
     -
   * - port, render ports
     - 444
     -
   * - port, scan (``scan_out``)
     - 12
     -
   * - partition pin, scan (``scan_in``)
     - 5
     -
   * - other, mixed endpoints
     - 1
     -
   * - **Repeaters**, by net group
     -
     -
   * - return stream
     - 4,361
     -
   * - broadcast
     - 962
     -
   * - render ports
     - 358
     -
   * - spill
     - 2,373
     -
   * - scan
     - 1,435
     -
   * - AXI
     - 1,161
     -
   * - configuration and status
     - 1,937
     -
   * - other, Gaussian input and quantizer
     - 2,319
     -
   * - other, resets
     - 53
     -
   * - **Fixed repeaters**
     -
     -
   * - render ports
     - 360
     -
   * - scan ports
     - 192
     -
   * - **Port buffers**
     -
     -
   * - input
     - 424
     -
   * - output
     - 413
     -
   * - **Physical only**
     -
     -
   * - row ends
     - 8,896
     -
   * - taps
     - 2,025
     -
   * - **Total**, fillers left out
     - 61,086
     -
   * - without the partitions (the flow's count)
     - 61,078
     -
   * - fillers, left out
     - 800,200
     -

The classes add up to the DEF's 861,286 components less its fillers, and the count without the
partitions equals the final stage's figures line, ``figures: stage final cells 61078``. The flow
counts every instance but the partitions before it places the fillers, so it leaves out both,
and this layout has no decap cells. The base table is also kept as ``runs/top_cells.base.csv``,
which the script wrote.

Where the cells come from
-------------------------

The synthesized cells are 20,724 of the 20,757 in the netlist. Six synthesized buffers and 27
synthesized gates are no longer in the layout, and timing repair added 25 gates named
``remap``. The scan swap after the floorplan turned every flop into a scan flop except one in
each reset synchronizer. Of the 31 tie cells, 23 drive the partitions' ``part_id`` pins and 8
drive inputs of the quantizer's ``s6_overflow_mask`` flops, each cell a single pin.

The physical-only cells are one row-end cell at each end of the 4,448 rows, which the L-shaped
die and the partitions cut into short segments, and taps every 25 um. They are 18% of the
flow's count.

The layout adds 12,457 hold buffers, second only to the repeaters. More than half of them,
6,710, sit on the paths from the AXI setting slices (``u_axi_regs.g_slice[*].u_start`` and
``u_scale``) into the quantizer's copy (``u_quantizer.u_copy.start`` and ``scale``). These paths
launch on ``clk_axi`` and capture on ``clk_core``. There is one chain on each of the 1,024 copy
bits (16 slices of 32 start and 32 scale bits), 6.6 buffers long on average. The scan hops come
next, 2,949 buffers in 2,652 chains, each on the scan input of a top flop fed by another top
flop's output. Of the 2,335 other functional ones, the script puts their endpoints in these
units:

.. list-table:: Hold buffers, functional, other
   :header-rows: 1

   * - Endpoint unit
     - Buffers
   * - ``u_return_ingress``
     - 982
   * - ``u_input_skid``
     - 645
   * - ``u_quantizer.u_copy`` (far, window and threshold)
     - 333
   * - gates of the synthesized logic
     - 178
   * - ``u_axi_regs``
     - 122
   * - ``u_spill_merge``
     - 58
   * - ``u_quantizer``, ``u_core_access``, ``u_broadcast``
     - 17

The copy's far, window and threshold registers are not in the slice line, because their fan-in
also holds the core reset. The 444 buffers at the render ports are on the paths from the
partitions' ``rc_*`` pins to the ``rc<n>_*`` ports. The one mixed chain
(``hold19565``) follows ``u_quantizer.s3_slice[1]`` to a gate and to the next flop's scan input.

The 14,959 repeaters are 8,508 ``load_slew``, 6,408 ``rebuffer``, 40 ``max_length`` and 3
``wire`` buffers, and no ``split``. The return stream has the most, on the 268-bit return data
that the return ingress sends to every partition. The spill group follows, on the partitions'
spill data into the spill merge. About two thirds of the 1,435 scan repeaters are the ``scan_en``
tree that the clock-tree stage builds, and the rest sit on the ``scan_in`` ports and on scan
hops. The 2,319 in
'other, Gaussian input and quantizer' belong to the input skid and the depth quantizer, which
have no group of their own, and the 53 in 'other, resets' to the reset synchronizers' fan-out.

.. list-table:: Repeaters by kind
   :header-rows: 1

   * - Net group
     - ``load_slew``
     - ``rebuffer``
     - ``max_length``
     - ``wire``
   * - return stream
     - 2,492
     - 1,862
     - 7
     - 0
   * - broadcast
     - 516
     - 443
     - 3
     - 0
   * - render ports
     - 6
     - 352
     - 0
     - 0
   * - spill
     - 1,028
     - 1,339
     - 6
     - 0
   * - scan
     - 1,378
     - 57
     - 0
     - 0
   * - AXI
     - 549
     - 609
     - 3
     - 0
   * - configuration and status
     - 1,177
     - 756
     - 4
     - 0
   * - other, Gaussian input and quantizer
     - 1,335
     - 965
     - 16
     - 3
   * - other, resets
     - 27
     - 25
     - 1
     - 0

The clock tree has 572 buffers. The root and branch buffers include one BUFx16f at the output
of each of the 229 clock gates. The 13 trunk buffers reach the partitions' clock pins, and the
19 delay stages are the 9 at the root of the top's ``clk_core`` tree and the 10 at the
``clk_axi`` root.

The clock-tree stage puts a port buffer on each port that has no buffer yet, and leaves out the
clocks, the test controls and the ports with fixed repeaters. The fixed repeaters are the
floorplan's, one in each row channel that a render or scan wire crosses.

How the cells are classed
-------------------------

A cell whose name is in the synthesized netlist is synthesized, and its master's pins tell a
scan flop (``SI``), another flop (``CLK``) and a clock gate (``GCLK``) from logic. The cells that
the layout adds are known by their names:

.. list-table:: Names of added cells
   :header-rows: 1

   * - Class
     - Names
   * - hold buffers
     - ``hold<N>``
   * - repeaters
     - ``load_slew<N>``, ``rebuffer<N>``, ``max_length<N>``, ``split<N>``, ``wire<N>``
   * - fixed repeaters
     - ``repeater_rc<n>_*``, ``repeater_scan_*``
   * - port buffers
     - ``input<N>``, ``output<N>``
   * - clock tree
     - ``clkbuf_leaf_*``, ``clkbuf_trunk_*``, ``clkbuf_*_delay_*``, and the other ``clkbuf_*``
   * - remapped logic
     - ``remap<N>``
   * - physical only
     - ``TAP_*``, ``PHY_EDGE_*``

Tie cells are known by their master. Any other added cell goes to 'other cells', which the
script prints with example names.

A hold buffer is classed by the pins that it reaches downstream through the buffers that the
layout added. A scan input fed from another top flop's output is a scan hop, and one fed from a
``scan_in`` port is a scan port. Any other flop pin or a gate is a functional endpoint. It counts
as 'AXI slices to settings copy' when the flop is a start or scale register of the copy and every
register in its fan-in cone is a slice register. A port or a partition pin is named with its
net group. A buffer whose endpoints differ in kind is counted as mixed.

A repeater is classed by the signal that it repeats: its real driver, found upstream through the
added buffers, and its own loads downstream. The first of these rules that applies decides:

#. A port or partition pin at either end gives its group, by the table below.
#. Loads that are all scan inputs make it a scan repeater.
#. A driving register gives its unit's group.
#. Loads in the units of one group give that group.
#. The synthesized logic is flat, so for a gate the cone is followed through unnamed logic,
   downstream and then upstream, to the registers, ports and partition pins of a single group.

.. list-table:: Net groups
   :header-rows: 1

   * - Group
     - Ports
     - Partition pins
     - Units
   * - return stream
     - ``rt_*``
     - ``rt_*``
     - ``u_return_ingress``
   * - broadcast
     -
     - ``bc_*``
     - ``u_broadcast``, ``u_broadcast_spine``
   * - render ports
     - ``rc<n>_*``
     - ``rc_*``
     -
   * - spill
     - ``sp_*``
     - ``sp_*``
     - ``u_spill_merge``
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``scan_en``, ``scan_in``, ``scan_out``
     -
   * - AXI
     - ``axi_*``
     -
     - ``u_axi_regs``
   * - configuration and status
     -
     - ``cfg_*``, ``st_*``, ``tr_*``, ``part_id``
     - ``u_quantizer.u_copy``, ``u_counters``, ``u_core_access``
   * - other, Gaussian input and quantizer
     - ``gs_*``
     -
     - ``u_input_skid``, ``u_quantizer``
   * - other, resets
     - ``rst_*``
     - ``rst_n``
     - ``u_core_reset``, ``u_axi_reset``

A repeater that fits no group, or more than one, is printed on an 'other' line of its own. On
the base layout 8,022 repeaters were decided by a port or partition pin, 303 by scan inputs,
2,096 by their driving register, 2,229 by their loads, and 2,309 by the logic cones, and none
was left undecided.

Running it
----------

``make cell-census`` reads ``SIGNOFF_TOP_DIR/layout/final.def``, as ``make level-checks`` does,
with ``CENSUS_SYNTH`` (``build/binner/synth.v``) and the LEFs of that target. It prints the
table and the details above, writes ``build/own/cell_census.csv``, and prints a before-and-after
table against ``CENSUS_BEFORE``, which is the base table unless you set another. With
``CENSUS_LOG`` set to the top's ``final.log``, it also holds the count to the flow's figures
line. The base run was::

    make cell-census SIGNOFF_TOP_DIR=<clean build>/signoff/binner.full \
      CENSUS_SYNTH=<clean build>/binner/synth.v \
      LEVEL_PART_LEF=<clean build>/bin_engine/abstract_routed/bin_engine.lef \
      CENSUS_LOG=<clean build>/binner/final.log CENSUS_BEFORE=

The script exits 1 if the DEF is cut short or a line that it needs does not parse, if a
section's count differs from what it read, if a master or pin is missing from the LEFs, if a net
that it follows has no single driver, or if the classes do not add up. Its failures on bad
inputs are in :doc:`checks_on_bad_inputs`.

Not checked
-----------

The net group of a repeater on flat logic is the first group that the rules give, not a
proof of where the signal belongs. A gate whose loads lie in one unit is put in that unit's
group, for example, even when its inputs come from another. The partitions count as one cell
each, and their own cells are not counted here. The layout after the timing ECO was not
counted.
