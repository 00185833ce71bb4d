Cells of the routed top
=======================

The first full pass routed the top with 61,078 cells by the flow's count, against 20,757 in
its synthesized netlist. This record counts them by class with ``scripts/cell_census.py``
(``make cell-census``), finds the cause of each large class, and gives the count after the
fixes. The base column is the layout of run 7b at commit c6ce213. The after column is run 8,
the top laid out by the flow of commit 9abdc39 on the same partition (the partition's stages
did not change), and the final base run of ``make signoff`` rebuilds the same layout.

Counts
------

.. list-table:: Cells of the routed top by class
   :header-rows: 1

   * - Class
     - Base (run 7b)
     - After (run 8)
   * - **Partitions**
     -
     -
   * - bin_engine
     - 8
     - 8
   * - **Synthesized**
     -
     -
   * - logic
     - 12,345
     - 11,864
   * - scan flops
     - 8,148
     - 8,148
   * - flops without scan
     - 2
     - 2
   * - clock gates
     - 229
     - 229
   * - **Added by the layout**
     -
     -
   * - logic remapped by timing repair
     - 25
     - 88
   * - tie cells
     - 31
     - 31
   * - **Clock tree**
     -
     -
   * - leaf buffers
     - 253
     - 567
   * - root and branch buffers
     - 287
     - 309
   * - partition trunk
     - 13
     - 13
   * - delay stages
     - 19
     - 23
   * - **Hold buffers**
     -
     -
   * - scan hop between top flops
     - 2,949
     - 192
   * - scan port (scan_in)
     - 1
     - 4
   * - functional, AXI slices to settings copy
     - 6,710
     - 0
   * - functional, other
     - 633
     - 318
   * - port input to a top register
     - 1,644
     - 1,888
   * - partition output to a top register
     - 58
     - 0
   * - port, render ports
     - 444
     - 0
   * - port, scan
     - 12
     - 0
   * - partition pin, scan
     - 5
     - 0
   * - other, mixed endpoints
     - 1
     - 0
   * - **Repeaters**
     -
     -
   * - return stream
     - 4,361
     - 1,886
   * - broadcast
     - 962
     - 357
   * - render ports
     - 358
     - 0
   * - spill
     - 2,373
     - 649
   * - scan
     - 1,435
     - 477
   * - AXI
     - 1,161
     - 326
   * - configuration and status
     - 1,937
     - 603
   * - other, Gaussian input and quantizer
     - 2,319
     - 611
   * - other, resets
     - 53
     - 36
   * - other, return stream and scan
     - 0
     - 5
   * - **Fixed repeaters**
     -
     -
   * - render ports
     - 360
     - 360
   * - scan ports
     - 192
     - 192
   * - **Port buffers**
     -
     -
   * - input
     - 424
     - 466
   * - output
     - 413
     - 414
   * - **Physical only**
     -
     -
   * - row ends
     - 8,896
     - 4,194
   * - taps
     - 2,025
     - 2,025
   * - **Total**
     -
     -
   * - cells, fillers left out
     - 61,086
     - 36,285
   * - without the partitions (the flow's count)
     - 61,078
     - 36,277
   * - **Left out**
     -
     -
   * - filler cells
     - 800,200
     - 800,963

Hold buffers fall from 12,457 to 2,402 and the whole top from 61,078 to 36,277. The aim was
under 2,000 hold buffers and about 35,000 cells. The remaining gap is explained below.

Hold buffers
------------

The AXI settings copy. 6,710 buffers sat on the 1,024 paths from the AXI setting slices
(``u_axi_regs.g_slice[*].u_start`` and ``u_scale``) into the quantizer's copy
(``u_quantizer.u_copy.start`` and ``scale``), which launch on ``clk_axi`` and capture on
``clk_core``. The clock tree stage delayed the AXI tree until its mean arrival equalled the
core tree's. The slices hang one buffer level below their byte gates, and the copy three levels
below its own gate, so the copy was clocked about 40 ps after the slices at the fast corner. The
tree stage now delays the AXI tree until the paths into the core domain meet hold by 10 ps, and
the route stage does the same again on the global routes. The 45 paths the other way (status
reads into the AXI read data) take a few buffers instead. No hold buffer is left on the copy.

Scan hops. The top's stitch ran back and forth along 10 um bands of the whole L, so one hop could
join a flop under one clock leaf to one under another, in another region, and 2,949 buffers
sat on 2,652 hops. Each chain now keeps to one clock domain and one region (the foot, or the
spine with the channels and margins that open onto it), with the same 15 chain ports, and the
chains are stitched again after the clock tree, leaf by leaf, so consecutive flops share a leaf
buffer. The core chains hold 564 to 609 flops, the AXI chains 405. 192 buffers are left on
174 hops, where a chain passes from one leaf to the next.

Estimates that moved. Hold was repaired at the clock tree stage with a 15 ps margin and again
after global route. Between the two, the fast corner's clock arrivals rose by 23 ps at the
median and by 2 to 41 ps from the 10th to the 90th percentile (run on the base database), so
1,595 ends lost their margin. The placement's estimate prices clock wires on M5 at their Steiner
length, while the global routes detour and change layers, and the deep trees behind clock gates
move most. Hold is now repaired once, on the global routes, with a 12 ps margin, and padding
goes only to ends that miss it. After detailed routing a few scan hops between leaves had lost
up to 22 ps, so the route stage extracts the wires, repairs those ends to 16 ps and routes
every net again from its guides. That took 133 buffers in run 8.

What stays. 1,888 buffers sit on 392 paths from input ports to the registers that take them,
mostly ``rt_data`` into the return ingress's corner register and ``gs_data`` into the input skid.
Their budgets have a minimum input delay of 0 at the registers' mean clock arrival, and these
registers sit behind their own clock gates, the corner register 20.8 ps after the mean at the
fast corner. This is above the aim. Release 1.1 gives the return ingress's gates a clock branch
of their own and cuts the class to 1,076 (run 16, :doc:`port_clocking`).

Repeaters and physical cells
----------------------------

The layout tool's repair also buffers nets that run into or over a hardened block, for edges
that no limit asks for. At global route it put a buffer on each of 8,027 such nets. The top's
floorplan now turns those cures off through the layout tool's settings in ``tools/``, and the
route stage's repair adds a handful of buffers.

The per-partition staging was checked by query in run 8. It showed that the return word
(``u_return_ingress.part_data``, 267 bits) and the broadcast word
(``u_broadcast_spine.part_data``, 51 bits) are each one register in the RTL, and each bit drives
the same pin of all eight partitions. So no placement can put them beside every partition's
pins. From the register to the partitions' ``rt_data`` pins the distance is 112 um at the
median and 509 um at most, and ``bc_data`` 92 and 349 um. Their nets run the length of the
spine, and their 2,243 repeaters stay. The valid and credit bits of each partition, which have
a register per partition, stand 15 to 50 um from their pins. The spill, configuration and
quantizer groups are mostly ``rebuffer`` cells of setup repair on the quantizer's and spill
merge's long nets.

The physical-only cells were 18% of the count. Beside each partition, the left margin and the
strip between the right column and the notch held rows of about 3 um, each with its two row
ends and a tap and hardly a cell. The floorplan now takes out 2,351 of these rows with their
4,702 cells. The left margin keeps its rows within 10 um of its render pins, for the port
buffers. The remaining 4,194 row ends and 2,025 taps are above the 35,000 aim's share. They
come from the L's rows being cut by the partitions into the spine, channel and foot segments.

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
each, and their own cells are not counted here. The layout after the timing ECO is counted in
its own record.
