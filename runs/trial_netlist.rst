Trial netlist placed at both levels
===================================

Run 5 is a clean build of commit 7968d50 in an empty build folder (``make ci-layout
bin_engine-groute binner-groute check-floorplan``, 92 s on 6 threads for the partition and 4
for the top). It is the reference for the README's figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um2)
     - Utilization
   * - ``bin_engine``
     - global placement
     - 22,381
     - -48.2
     - -136.8
     - +14.8
     -
     - 7,577.3
     - 53.6%
   * - ``bin_engine``
     - repaired and legalized
     - 22,340
     - +47.7
     - 0
     - +14.8
     -
     - 7,580.8
     - 53.6%
   * - ``bin_engine``
     - global route
     - 22,340
     - +39.7
     - 0
     - +12.6
     - 0
     - 7,580.8
     - 53.6%
   * - ``binner``
     - placed
     - 40,316
     - -5.5
     - -5.5
     - -4.1
     -
     - 122,780.8
     - 79.8% of the L
   * - ``binner``
     - global route
     - 40,316
     - +30.1
     - 0
     - -4.3
     - 0
     - 122,780.8
     - 79.8% of the L

Cell counts include taps, row-end caps and repair buffers; the top's count is its own cells,
with each partition one macro. The partition's global placement misses by 48.2 ps only on its
scan ports, before repair buffers them.

The worst partition path after repair runs from a list bank through the first sorter stage::

    239.8  239.8 v banks.bank[6].memory.macro/rd_out[26] (fakeram7_256x32)
    ...
     56.3  987.0 ^ _27174_/Y (AO32x1_ASAP7_75t_R)
    -43.0 1035.0   library setup time
                     47.7   slack (MET)

The worst top path at placement is ``rc7_ready`` into partition 7 (-5.5 ps), which crosses
the whole arm on M7; at global route every top path meets. The floorplan check passed both
levels with no miss: partition utilization 53.6%, channels of 8 and 10 um, pin edges, macro
orientation and keep-outs, routing layers, 0% SLVT, 8 partition chains of at most 540 flops
and 15 top chains of at most 578, and the E7 render path at +107.8 ps against its 523 ps
budget (+185.7 ps at global route). The bottom channel carries 138 nets at 18.8% density.

Not run: clock trees, hold repair, detailed route, extraction, IR drop and the full sign-off.
The partition's views at the top were written from its placed database and the SRAMs have
typical-only Liberty, so these figures are estimates.
