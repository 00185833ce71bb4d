Mutant survivors
================

The first mutant checks in CI (commit 3173692) passed at both levels but left six survivors,
each a behaviour that the testbench did not check. Each was answered with a better test, in
the commit that follows run 6, and both levels' mutant checks then caught every drawn mutant:
40 caught, 10 hung and 2 proved equivalent at the top; 46 caught, 4 hung, 6 equivalent and 2
set aside by rule in the partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Mutant
     - Test that now catches it
   * - ``binner``
     - ``rtl/top/spill_merge.sv:70``
     - bit 1 of the round-robin grant stuck at 0
     - ``spills``: groups of partitions spill behind a held ``sp_ready`` and the merged
       stream must take them in turn
   * - ``binner``
     - ``rtl/top/axi_regs.sv:309``
     - bit 2 of the read state's reset value inverted
     - every run: the master holds RREADY and BREADY until a response arrives;
       ``reset_axi`` reads first after each AXI reset
   * - ``binner``
     - ``rtl/top/axi_regs.sv:121``
     - ``axi_awready`` high while the write address is held
     - ``registers``: overlapped writes with W delayed and BREADY held back
   * - ``bin_engine``
     - ``rtl/part/bin_engine.sv:294``
     - idle status blind to intake, expansion and the list writer
     - ``workload``: STATUS read 134 times while every partition bins
   * - ``bin_engine``
     - ``rtl/part/drain_control.sv:158``
     - bit 1 of a next slice's first list length stuck at 0
     - ``late_returns``: slices opened behind full lists with ``rc_ready`` stalled
   * - ``bin_engine``
     - ``rtl/part/drain_control.sv:142``
     - bit 3 of the same length stuck at 0 in the space test
     - the same

Two gaps were closed at the same time: ``dropped_last`` now has a pass in which the
quantizer's 24-bit truncation changes 30 of 40 keys, and ``spills`` sends a burst of twelve
beats to each partition in turn, which catches an inverted credit bit that had been caught
only by timing before.

Still weak, and not checkable at the ports as the interface stands: that ``CTRL.CLEAR``
acts exactly once (a clear in two consecutive core cycles leaves the same counts), and the
merge's turn when only one partition waits. A mutant of the reservation length in one
partition alone is caught only where that partition opens a slice at that tile.
