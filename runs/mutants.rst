Mutant survivors
================

The mutant check of sign-off passes at both levels in CI (``make ci`` at commit 3173692 and
later), but six drawn mutants survive. Each shows a behaviour that the testbench does not yet
check, and each needs a better test; none has been answered yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Mutant
     - What the bench misses
   * - ``binner``
     - ``rtl/top/spill_merge.sv:70``
     - bit 1 of the round-robin grant stuck at 0
     - spills from several partitions in the same cycles
   * - ``binner``
     - ``rtl/top/axi_regs.sv:309``
     - bit 2 of the read state's reset value inverted
     - reads of every kind right after an AXI reset
   * - ``binner``
     - ``rtl/top/axi_regs.sv:121``
     - ``axi_awready`` high while the write address is held
     - a second AW before the first write's W and B
   * - ``bin_engine``
     - ``rtl/part/bin_engine.sv:294``
     - idle status blind to intake, expansion and the list writer
     - ``STATUS`` read while partitions bin
   * - ``bin_engine``
     - ``rtl/part/drain_control.sv:158``
     - bit 1 of the next slice's first list length stuck at 0
     - long lists across a slice boundary with the output buffer full
   * - ``bin_engine``
     - ``rtl/part/drain_control.sv:142``
     - bit 3 of the same length stuck at 0 in the space test
     - the same, with 8-entry lists
