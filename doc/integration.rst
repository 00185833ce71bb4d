Integration notes
=================

The binner is delivered as one hardened block, ``binner``, in ASAP7. It is an L-shaped macro
of about 470 x 431 um whose notch, about 130 x 371 um at the top right, is left for the
projection unit. Inside it, eight instances of the hardened partition ``bin_engine`` stand
around a central spine. You place and connect ``binner`` as a macro, and you see the partitions
only in the top's netlist and layout. Two revisions share the netlist, floorplan,
pins and clock tree: the base revision at 870 MHz and the upper bin at 900 MHz, which differs
from the base only by timing ECO rounds. The targets, floorplan and pin edges are given in
the *Binner plan*, and every port and register in *Ports and registers*.

Hand-off views
--------------

``make handoff`` builds the views of both levels under ``build/handoff/870/LEVEL/``, where
LEVEL is ``binner`` or ``bin_engine``. The upper bin's views will follow under
``build/handoff/900/`` with its ECO rounds. The ``bin_engine`` views are those that the top
was built with, and you need them only to reproduce the top's own runs.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``LEVEL.gds``
     - the top's GDS has the partitions merged in; the SRAMs are their abstracts' empty cells
   * - Abstract
     - ``LEVEL.lef``
     - outline, pins, and obstructions on M1 to M7 (M1 to M6 for a partition)
   * - Timing model
     - ``LEVEL_CORNER.lib``
     - one per corner (SS, TT and FF), each written in a session with that corner alone
   * - Netlist
     - ``LEVEL.v``
     - the routed netlist, with scan chains
   * - Parasitics
     - ``LEVEL.spef``
     - one extraction, because the kit has one set of RC rules for every corner
   * - Constraints
     - ``LEVEL_MODE.sdc``
     - one per mode, ``func`` and ``shift``, resolved at the base revision's 1,149.4 ps

A file ``SHA256SUMS`` lists every view with its checksum.

The block uses M1 to M7 and lays its supply straps on M7. Connect the chip's grid to those
straps from M8. The block's static IR-drop budget of 2% per rail is counted from its M7
straps down.

Instantiation
-------------

``binner`` has no parameters. For RTL simulation, compile ``rtl/bin_pkg.sv`` first and then
the files under ``rtl/``.

.. code-block:: systemverilog

   binner u_binner (
     .clk_core    (clk_core),
     .clk_axi     (clk_axi),
     .rst_core_n  (binner_rst_core_n),
     .rst_axi_n   (binner_rst_axi_n),

     .gs_valid    (proj_valid),
     .gs_ready    (proj_ready),
     .gs_data     (proj_data),

     .sp_valid    (spill_valid),
     .sp_ready    (spill_ready),
     .sp_last     (spill_last),
     .sp_data     (spill_data),

     // rc1_* to rc7_* alike
     .rc0_valid   (render0_valid),
     .rc0_ready   (render0_ready),
     .rc0_last    (render0_last),
     .rc0_end     (render0_end),
     .rc0_data    (render0_data),

     .rt_valid    (return_valid),
     .rt_ready    (return_ready),
     .rt_data     (return_data),

     // axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r* to the register bus

     .scan_en     (test_scan_en),
     .scan_mode   (test_scan_mode),
     .scan_in     (test_scan_in),
     .scan_out    (test_scan_out)
   );

In functional use, tie ``scan_en`` and ``scan_mode`` low.

Clocks and resets
-----------------

``clk_axi`` must come from a divide-by-two of ``clk_core``, with each rising edge aligned to a
rising edge of ``clk_core`` at the block's pins. The block times every path between the two
domains as synchronous, so the chip's tree must balance the two clock pins to the insertion
delays in the block's timing model. In mode ``shift`` both pins carry the tester clock, in
phase.

Both resets are active low and may be asserted and released at any time, because the block
synchronizes them. Each must be held for at least its minimum length in *Ports and
registers*. A reset of one domain alone leaves the other running, with the outcomes given
there.

Render cores and their return path must be reset together with ``rst_core_n``, and held until
no return word for a list sent before the reset can arrive. A return word from before the
reset would be counted against a list of the new pass and can hang a partition. Drive the
render cores' reset from the same source as ``rst_core_n``, and make it at least as long.

Settings
--------

The slice starts and scales, the far depth, the window origin and the threshold are loaded
into the core's working copy at the first beat of a pass, and only while ``CTRL.COMMIT`` is
1. To change them between passes:

1. Write ``CTRL`` with COMMIT clear, keeping SKIP as you want it, and wait for the write
   response.
2. Write the settings and wait for their responses.
3. Write ``CTRL`` with COMMIT set and wait for the response.
4. Send the first beat of the pass on ``gs_*``.

A pass then loads either all old or all new settings, never a mix. A pass that starts while
COMMIT is 0 keeps the working copy that the core holds. A core reset clears that copy to
zero, in which every Gaussian is dropped for depth, so set COMMIT before the first pass after
a reset. An AXI reset returns COMMIT to 0 and clears the settings registers, so write them
again before setting COMMIT.

Status
------

The base revision is built at both levels to GDS, with extracted parasitics and post-route
timing models, and ``make handoff`` gathers them. The partition is signed off at 870 MHz. The
top passes every check of its sign-off but the static IR drop, which waits on a fault of the
sign-off command and is listed in the README, so the top is not yet signed off. The upper
bin's views do not exist yet. The SRAM timing in every view rests on typical-only Liberty
models and stays an estimate after sign-off.
