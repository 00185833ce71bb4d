Integration notes
=================

The binner is delivered as one hardened block, ``binner``, in ASAP7. It is an L-shaped macro
whose bounding box is 476.936 x 421.320 um, with a notch of 130.0 x 361.32 um at the top right
that is left for the projection unit. Inside it, eight instances of the hardened partition
``bin_engine`` stand around a central spine. You place and connect ``binner`` as a macro, and
you see the partitions only in the top's netlist and layout. The targets, floorplan and pin
edges are derived in the *Binner plan*, and every port and register is given in *Ports and
registers*.

Revisions
---------

Two revisions ship. The upper bin is made from the base's routed databases by timing ECO
rounds, which may only resize cells, swap their threshold voltage and add buffers, on at most
4% of the partition's instances and 6% of the top's. The two revisions therefore share the
logic function, the floorplan, the outline, the pins and the clock tree, and differ in the
netlist, the layout, the parasitics and the timing models.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - ``clk_axi``
     - Hand-off folder
   * - Base
     - 870 MHz (1,149.4 ps)
     - 435 MHz (2,298.8 ps)
     - ``build/handoff/870``
   * - Upper bin
     - 900 MHz (1,111.1 ps)
     - 450 MHz (2,222.2 ps)
     - ``build/handoff/900``

Take every view of one revision from that revision's folder. A timing model, parasitics file
or constraints file of one revision does not describe the other's netlist.

Hand-off views
--------------

``make handoff`` builds both folders, and ``make handoff-870`` builds the base alone. Until the
upper bin's ECO outputs exist under ``build/eco``, ``make handoff-900`` stops and names each
missing file. Each folder holds ``binner/`` and ``bin_engine/`` with the views below, and a
file ``SHA256SUMS`` with the checksum of every file in the folder. The 900 folder also holds
``eco/``, the scripts of the ECO rounds that made it. The ``bin_engine`` views are those that
the top was built and timed with, and you need them only to reproduce the top's own runs.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``LEVEL.gds``
     - the top's GDS has the partitions merged in, and the SRAMs are their abstracts' empty
       cells
   * - Abstract
     - ``LEVEL.lef``
     - the top's is the L described below, the partition's a rectangle blocked on M1 to M6
   * - Timing model
     - ``LEVEL_CORNER.lib``
     - one per corner, each written in a session with that corner alone
   * - Netlist
     - ``LEVEL.v``
     - the routed netlist, with scan chains
   * - Parasitics
     - ``LEVEL.spef``
     - one extraction, because the kit has one set of RC rules for every corner
   * - Constraints
     - ``LEVEL_MODE.sdc``
     - one per mode, ``func`` and ``shift``, resolved at the revision's period

.. list-table:: Corners of the timing models
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold
   * - TT
     - 0.70 V
     - 25 C
     - hold
   * - FF
     - 0.77 V
     - 0 C
     - hold

The top's timing models of both revisions, and the base partition's, are written with the
flow's 1,111 ps clock. The period does not enter their arcs, because the top's SS and FF
models written again at 1,149.4 ps differ from them by less than 0.001 ps. Every model is
written from constraints without driving cells, so that no driver's delay is counted into
its arcs.

The constraints give each port's delay against a register clock pin inside the block
(``-reference_pin``). The port budgets below are therefore counted from the mean clock
arrival at the block's registers, and not from the clock port.

Outline and abstract
--------------------

The die is the polygon (0, 0), (476.936, 0), (476.936, 60), (346.936, 60), (346.936, 421.32),
(0, 421.32), in um. The notch, x from 346.936 to 476.936 and y from 60 to 421.32, is 23.4% of
the bounding box. The top's LEF gives:

* ``SIZE 476.936 BY 421.32``, the bounding box;
* the L as one ``POLYGON`` on the overlap layer ``OVERLAP``, in the macro's ``OBS``;
* obstructions on M1 to M7 and on the device layers over the L alone, as two rectangles
  each;
* nothing over the notch on any layer, and nothing on M8 and above.

Your technology LEF must define the overlap layer, ahead of the routing layers:

.. code-block:: text

   LAYER OVERLAP
     TYPE OVERLAP ;
   END OVERLAP

The kit's technology LEF carries these lines commented out. Without that layer, OpenROAD drops
the outline with a warning and sees a rectangular block with a free notch. With the layer
defined, it reads the outline as the two overlap rectangles (0, 0) to (476.936, 60) and
(0, 60) to (346.936, 421.32). If your overlap layer has another name, rename the one
``LAYER OVERLAP`` statement in the macro's ``OBS``.

``make handoff`` reads each revision's ``binner.lef`` back with ``scripts/check_lef_outline.py``
and stops if the overlap shapes are missing or rectangular, if any shape covers the notch, if
any of M1 to M7 leaves part of the L free, or if M8, M9 or Pad carry an obstruction.

Pins
----

Every signal pin touches the die edge and reaches 0.168 um into the die.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position (um)
     - Layer
   * - ``rt_*``
     - bottom, from the outer corner
     - x 1.0 to 52.7
     - M5
   * - ``rc0_*``, ``rc2_*``, ``rc4_*``, ``rc6_*``
     - left, at the foot of each partition row
     - y 6.0 to 17.3, 109.6 to 120.9, 213.2 to 224.5, 316.8 to 328.1
     - M4
   * - ``rc1_*``, ``rc3_*``, ``rc5_*``, ``rc7_*``
     - bottom, under the right column, port 7 outermost
     - x 282.2 to 329.6
     - M7
   * - ``rst_core_n``, ``clk_core``, ``clk_axi``, ``rst_axi_n``
     - bottom, at the spine base
     - x 169.5, 173.5, 177.5, 181.5
     - M5
   * - ``sp_*``, ``gs_*``
     - notch edge of the foot (y = 60)
     - x 348.9 to 374.8, then 377.0 to 451.3
     - M5
   * - ``axi_*``
     - right end of the foot
     - y 4.0 to 45.1
     - M4
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - top of the vertical arm
     - x 96.1 to 250.3
     - M5

The render outputs of the right column are carried down on M7 over the partitions below, and
each crossing gets a repeater in every row channel that it passes.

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
rising edge of ``clk_core`` at the block's pins. The block's constraints generate ``clk_axi`` at
its own port from ``clk_core``, so sign-off times every path between the two domains as
synchronous at one core period, with the two pins' edges aligned. Inside the block the AXI tree
is delayed on purpose so that the paths from the AXI settings into the core domain meet hold,
and the two pins' insertion delays therefore differ. Do not balance the two pins to the
insertion delays in the block's timing model. That model carries no path between the two
domains, so the window below is the only check of them at chip level.

The skew between the two pins must stay inside this window, which the release's sign-off
covers:

.. list-table:: Skew of ``clk_axi`` against ``clk_core`` at the pins, both revisions (run 24)
   :header-rows: 1

   * - Corner
     - ``clk_axi`` early by at most
     - ``clk_axi`` late by at most
   * - SS
     - 60.7 ps
     - 90.7 ps
   * - TT
     - 44.9 ps
     - 49.7 ps
   * - FF
     - 31.1 ps
     - 29.8 ps

The late bound is the smaller of the worst setup slack from ``clk_axi`` to ``clk_core`` and the
worst hold slack from ``clk_core`` to ``clk_axi``. The early bound is the smaller of the worst
hold slack from ``clk_axi`` to ``clk_core`` and the worst setup slack from ``clk_core`` to
``clk_axi``. Both are taken over the register paths between the domains in mode ``func``, and
``make clock-window`` and ``make clock-window-900`` read them from each revision's sign-off run,
its layout and wires. Hold binds every bound, so both revisions have the same window: the
early bound is the hold slack of the AXI settings into the quantizer's settings copy, and the
late bound that of the partitions' idle status into ``axi_rdata``. The slacks already hold the
8 ps of hold uncertainty, so the window is skew beyond it. In mode ``shift`` both pins carry the
5 ns tester clock, in phase.

Both resets are active low and may be asserted and released at any time, because the block
synchronizes them. Hold ``rst_core_n`` low for at least 6 core cycles and ``rst_axi_n`` for at
least 4 AXI cycles. A reset of one domain alone leaves the other running, with the outcomes
given in *Ports and registers*. From release 1.1, ``gs_ready``, ``rt_ready`` and the AXI
readies follow the block's own reset line as well as their flops, so they drop one edge before
the first edge that clears the logic behind them, and no transfer is taken in reset. In
release 1.0 they dropped on that edge, and a transfer offered in the cycle before it was
taken and lost.

Render cores and their return path must be reset together with ``rst_core_n``, and held until
no return word for a list sent before the reset can arrive. A return word from before the
reset would be counted against a list of the new pass and can hang a partition. Drive the
render cores' reset from the same source as ``rst_core_n``, and make it at least as long.

Port budgets
------------

Each budget is the external delay at the port as a share of its clock's period, so the
shares hold at both revisions. The block's constraints drive every input from a
``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share of period
     - Base
     - Upper bin
     - Load
   * - ``gs_*``, ``sp_*``
     - 40.05% of ``clk_core``
     - 460 ps
     - 445 ps
     - 4 fF
   * - ``rc<n>_*``, ``rt_*``
     - 49.95% of ``clk_core``
     - 574 ps
     - 555 ps
     - 10 fF
   * - ``axi_*``
     - 45% of ``clk_axi``
     - 1,034 ps
     - 1,000 ps
     - 4 fF
   * - ``scan_*`` in mode ``func``
     - 40% of the chain's clock
     - 460 ps, 920 ps on chains 76 to 78
     - 444 ps, 889 ps on chains 76 to 78
     - 4 fF
   * - every port in mode ``shift``
     - 40% of 5,000 ps
     - 2,000 ps
     - 2,000 ps
     - as in ``func``

The resets are held to one ``clk_core`` period of the mode from the clock edge, with no hold
check at the pins.

Supply
------

The block uses M1 to M7. Its supply pins ``VDD`` and ``VSS`` are vertical M7 straps, 0.544 um
wide. Each rail has 44 straps on a 10.8 um pitch, the first ``VSS`` strap at x = 2.808 um and
the first ``VDD`` strap at x = 3.608 um, and one more just inside the arm's notch edge (x =
344.256 um for ``VDD`` and 345.088 um for ``VSS``, from y = 58.6 um up). Over the arm the straps
run from y = 1.071 to 420.129 um, and in the foot under the notch up to y = 59.928 um.
Connect the chip's grid to them from M8. The static IR-drop budget of 2% per rail is counted
from these straps down, and is shared as 0.5% inside a partition and 1.5% in the top.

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

Spill status
------------

From release 1.2, ``STATUS[10]`` (SPILLED) tells the driver whether any list spilled since the
last ``CTRL.CLEAR`` or core reset. After a pass, read STATUS once instead of the eight
``OVERFLOW[p]`` counters, which each cross to ``clk_core`` and back, and read the counters only
when the bit is 1. The bit is cleared together with the counters by ``CTRL.CLEAR`` and by the
core reset, and an AXI reset leaves it as it is. *Counters and tables* in *Ports and registers*
gives the exact rule. Release 1.1's STATUS reads 0 in bit 10, so a driver that tests the bit
needs release 1.2.

Base revision figures
---------------------

The figures are release 1.3's, from sign-off run 24 at 1,149.4 ps (``runs/drain_order.rst``).
The SRAMs have typical-only timing and power views, so every figure that includes their timing or
power is an estimate, and the top's own sign-off reads the partitions through their timing
models. The last column says which figures are estimates and why. For the whole block, slack
comes from flat timing of the hierarchy and IR drop is the sum of the two levels' runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Whole block
     - Estimate because
   * - Setup slack, SS, ``func``
     - +23.6 ps
     - +49.7 ps
     - +62.1 ps
     - typical SRAM timing; the top reads the partition's models
   * - Setup slack, SS, ``shift``
     - +2,424.3 ps
     - +2,267.0 ps
     - +2,267.8 ps
     - as above
   * - Hold slack, worst corner (FF)
     - +13.5 ps
     - +8.4 ps
     - +8.4 ps
     - as above
   * - Static IR drop, ``VDD``
     - 0.386%
     - 1.134%
     - 1.520%
     - SRAM power as assumed in the *Binner plan*
   * - Static IR drop, ``VSS``
     - 0.322%
     - 1.358%
     - 1.681%
     - as above
   * - Power, sustained workload at 870 MHz
     - 38.9 mW
     - 3.0 mW of own logic
     - 313.9 mW
     - typical SRAM power

TNS is 0 at every corner and mode. Flat timing of the whole hierarchy puts the mean clock
arrival at the registers at 432.7 ps for ``clk_core`` (67.0 ps of skew, 28.6 ps inside the
partitions) and 499.0 ps for ``clk_axi`` at SS. The AXI tree is delayed so that the paths from
the AXI settings into the core domain keep their hold slack. These arrivals rest on the layout
alone. IR drop is given as a share of 0.7 V.

Upper bin figures
-----------------

.. list-table:: Upper bin at 900 MHz (run 24)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Whole block
     - Estimate because
   * - Setup slack, SS, ``func``
     - +14.0 ps
     - +30.6 ps
     - +42.9 ps
     - typical SRAM timing; the top reads the partition's models
   * - Setup slack, SS, ``shift``
     - +2,424.3 ps
     - +2,267.0 ps
     - +2,267.8 ps
     - as above
   * - Hold slack, worst corner (FF)
     - +13.5 ps
     - +8.4 ps
     - +8.4 ps
     - as above
   * - Static IR drop, ``VDD``
     - 0.399%
     - 1.159%
     - 1.558% summed
     - SRAM power as assumed in the *Binner plan*
   * - Static IR drop, ``VSS``
     - 0.333%
     - 1.388%
     - 1.721% summed
     - as above
   * - Power, sustained workload at 900 MHz
     - 39.7 mW
     - 3.1 mW of own logic
     - 320.8 mW
     - typical SRAM power
   * - Instances touched by the ECO
     - 0 of 22,040 (0%, at most 4%)
     - 3 of 29,387 (0.01%, at most 6%)
     -
     -
   * - SLVT share
     - 0%
     - 0%
     -
     -

The top's power counts each partition with the 39.71 mW of the partition's own run, so the
partition must be signed off before the top (``make signoff-900``).

The upper bin's partition is the frozen base partition, which meets the upper bin's targets
with no change, and its top is the frozen top with the drivers of ``sp_data[32]`` sized up.
Flat timing of the 900 MHz hierarchy gives the same clock arrivals as the base's.

Status
------

Release 1.3 is commit eec2a9f. Its layouts passed sign-off at both levels of both revisions
in run 24, and its release run (run 25), ``make signoff`` with ``SIGNOFF_FLAGS=--release`` on a clean
checkout with an empty build folder, gave SIGNOFF PASS for all four with the release bars and
SIGNOFF STEPS PASS, on layouts byte-equal to run 24's. ``make handoff-870`` and
``make handoff-900`` gather each revision's views, and both folders pass the LEF outline check.
The 900 MHz folder also carries release 1.2's functional ECO in ``eco/spill_bit`` and
``eco/start``, which the upper bin does not use.

Against release 1.2, commit f9cb0ed, an integrator sees one change of behaviour: the drain
keeps its slice and tile order when ``CTRL.SKIP`` is cleared during a drain (*Returns and the
threshold* in *Ports and registers*). The ports, pins, outline, clocks, port budgets and
registers are release 1.2's, and the top's and partition's pins are byte-equal to release
1.2's in DEF. The skew window of the two clock pins is new in these notes (*Clocks and resets*
above). Release 1.2 added ``STATUS[10]``; release 1.1 (commit 860f27e) made the readies follow
the reset lines and clocked the return stream's input registers from a branch of their own;
release 1.0 is commit 1e4ac01. Release 1.2 was signed off in run 23 but had no release run,
and release 1.3 replaces it.
