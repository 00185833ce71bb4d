First synthesis and NUM_SLICES
==============================

Run 1 is the first synthesis of each level at full size, at the 1,111 ps period, with the
slow-corner RVT and LVT libraries and registers kept as written. The partition was run with
``NUM_SLICES`` at 16, 14 and 12 to choose the setting that comes nearest 24,000 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - ``NUM_SLICES``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Slack (synthesis estimate)
   * - ``bin_engine``
     - 16
     - 18,469
     - 4,320
     - 6,998.5
     - +2 ps
   * - ``binner`` (top cells only)
     - 16
     - 20,738
     - 8,150
     - 63,053.2
     - +1 ps

The setting was chosen on a lighter synthesis of the partition, without the register-keeping
policy of the flow:

.. list-table::
   :header-rows: 1

   * - ``NUM_SLICES``
     - Cells
     - Registers
   * - 16
     - 17,516
     - 4,312
   * - 14
     - 16,977
     - 4,182
   * - 12
     - 16,301
     - 4,052

Every setting lies below 24,000, so 16, the largest, is the nearest and stays in the package.
Nothing was added to reach a size. The partition comes out about 5,500 cells below the
specification's estimate and the top about 6,700 above it. The top's excess is mostly
storage that the interface fixes: the spill merge's eight 8-entry buffers (about 2,600 flops),
the quantizer's working copy of the settings (about 1,100 flops) and the return registers (536
flops). Both levels stay below the locked cell limits (48,000 and 28,000), and the top stays
below 1.5 times its limit in the synthesized netlist.

Synthesis reports the clock met by 1 to 2 ps because it spends spare slack on area. A run of
the top with a speed goal reached 938 ps, so the RTL has margin that placement can use.

Log lines::

    Note: [FLOW-040] 18469 cells, 4320 of them registers, area 6998.5; the clock of 1111 ps is met with 2 ps to spare
    Note: [FLOW-040] 20738 cells, 8150 of them registers, area 63053.2; the clock of 1111 ps is met with 1 ps to spare
