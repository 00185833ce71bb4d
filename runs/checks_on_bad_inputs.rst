The project's checks on bad inputs
==================================

Each check that the project writes was run once on a deliberately broken input, in a scratch
build folder, and failed as it should. None of the broken inputs is committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - Flow, unconstrained endpoint
     - partition SDC without the output delay of ``st_idle``
     - ``check_setup`` reported one unconstrained endpoint and the stage exited 1
   * - Flow, constraint that matches nothing
     - partition SDC naming a port ``cfg_nothing``
     - the log hook found the warning and exited 1
   * - Flow, illegal macro
     - a bank moved onto its neighbour; a bank moved outside the core; a bank left movable
     - each failed the stage's macro check
   * - Flow, unconnected supply
     - a bank's ``VDD`` pin taken off its net; a grid built without the memory connections
     - the supply check failed, on ``VDD`` and on ``VSS``
   * - Floorplan check, top
     - partition 7 placed N instead of FN
     - ``MISS binner partition 7 place (188.5, 320.7) N``
   * - Floorplan check, top
     - ``rc7_data[0]`` moved to the left edge
     - ``MISS binner pins rc7 59 of 60 placed, rc7_data[0] off``
   * - Floorplan check, top
     - a truncated DEF; a missing render-path report
     - ``section COMPONENTS has no END``; ``cannot read ...``
   * - Floorplan check, partition
     - a bank turned to E
     - three misses: the bank pair, its keep-out and the macro orientation
   * - Scan shift
     - two scan links swapped in partition chain 2
     - ``FAIL 200 scan flops are on no chain``
   * - Scan shift
     - one scan input tied low in chain 5
     - ``FAIL chain 5 stops at net _01127_: no scan input or scan_out port reads it``
   * - Scan shift
     - a flop of chain 4 changed to a falling-edge scan flop
     - ``chain 4 FAIL, 291 of 603 bits wrong after 539 cycles``
   * - Scan shift, top
     - ``scan_in`` bits 0 and 1 of ``u_part1`` swapped
     - ``FAIL chain 8 ends on scan_out[9]``
   * - Reset check, top RTL
     - ``sp_valid`` left out of the spill merge's reset
     - ``FATAL: RESET CHECK FAIL: 1 controls unknown after reset``
   * - ECO instance count
     - the placed partition's DEF, before its clock tree and repair, given as the frozen base
     - ``count bin_engine: FAIL, the ECO removed instances: _19414_ ...`` and
       ``count bin_engine: FAIL, 16.51% is over the limit``
   * - ECO instance count
     - the ECO's DEF cut off inside its components
     - ``count bin_engine: FAIL, ... section COMPONENTS has no END``
   * - SLVT share of the ECO's layout
     - the ECO's DEF with every RVT and LVT cell renamed to SLVT
     - ``MISS  bin_engine SLVT share  100.0% (21860 of 21860)  limit <= 28%``
   * - ECO equivalence
     - the ECO's netlist with the NAND2 ahead of ``buffer.rc_end`` changed to an AND2
     - the equivalence tool found the netlists different and exited 1, which fails the round
   * - ECO timing
     - no round allowed, so that the frozen base is the result at 1,111.1 ps
     - ``eco bin_engine: FAIL, round 0 still misses timing``

Not run on a bad input: the reset check of the partition netlist.
