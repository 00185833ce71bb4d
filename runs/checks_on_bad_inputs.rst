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
   * - Floorplan check, top, final layout
     - the routed top of the earlier floorplan, whose 176 Gaussian and spill pins stand 0.1 um
       inside the notch edge
     - ``MISS binner pins on the die boundary 1022 of 1198 touch it, 176 off``, then
       ``gs_data[0] 0.100 um from the die boundary`` and nine more by name, and
       ``MISS binner pins gs sp 0 of 176 placed``
   * - Floorplan check, top
     - ``gs_valid`` moved 0.168 um up, into the notch, where it touches the edge from outside
     - ``gs_valid M5 shape outside the die``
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
   * - Reset check, top RTL, transfers in reset
     - release 1.0's top RTL, whose ``gs_ready``, ``rt_ready`` and AXI readies come from flops
       alone
     - ``gs_ready takes a Gaussian on core edge 424, in reset``, the same for ``rt_ready``, ``AXI
       takes a request on AXI edge 224, in reset (awready 1, wready 1, arready 0)``, and
       ``RESET CHECK FAIL: 0 controls unknown after reset, 5 transfers taken in reset``
   * - Cell census of the routed top
     - the base DEF cut after its first 1,200,000 lines
     - ``CELL CENSUS FAIL: DEF stops inside NETS at line 1200000``
   * - Cell census of the routed top
     - the base DEF without the line of ``hold15747``
     - ``CELL CENSUS FAIL: COMPONENTS declares 861286 statements, 861285 read``
   * - Cell census of the routed top
     - the same, with the ``COMPONENTS`` count lowered to match
     - ``CELL CENSUS FAIL: net names an instance hold15747 that COMPONENTS lacks``
   * - Cell census of the routed top
     - a stage log whose final figures line gives 61,077 cells
     - ``CELL CENSUS FAIL: 61,078 cells without the partitions, the flow's figures say 61,077``

   * - Outline of the top's LEF
     - the top's abstract as the layout tool writes it, a rectangle blocked on every layer
     - ``no OVERLAP shapes, so the macro reads as its rectangle``, a notch miss on each of the
       20 layers and one on each of M8, M9 and Pad, ``FAIL ... 24 misses``
   * - Outline of the top's LEF
     - the overlap polygon replaced by the bounding box
     - ``OVERLAP covers the whole bounding box, a rectangle`` and
       ``OVERLAP covers 46971.600 um2 of the notch``
   * - Outline of the top's LEF
     - M3 blocked over the whole bounding box
     - ``obstruction on M3 covers 46971.600 um2 of the notch``
   * - Outline of the top's LEF
     - the M7 obstruction left out
     - ``obstruction on M7 covers 0.000 um2 of the L, expected 153971.076 um2``
   * - Outline of the top's LEF
     - ``gs_valid`` moved into the notch
     - ``pin gs_valid has a shape on M5 inside the notch``
   * - Outline of the top's LEF
     - a LEF cut off in the pins; a missing LEF
     - ``PIN rt_data[191] PORT has no END``; ``No such file or directory``
   * - Upper bin's hand-off
     - no ECO outputs under ``build/eco`` and no ``eco/``
     - one ``handoff 900: missing ...`` line for each of the 14 files and for ``eco/``, then
       ``handoff 900: refused, the upper bin's inputs are not all built`` and exit 1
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
   * - Level checks, length of the top's chains
     - the routed top of run 8 stitched again with every core chain but one in the spine
     - ``MISS binner scan chain 64 1825 flops on clk_core to scan_out[64] limit 1 to 635 flops
       (mean of its domain + 10%)``
   * - Hold margins of the top
     - the folder of the four slack tables without ``signoff.csv``
     - ``hold margins: FAIL, .../signoff.csv is missing`` and exit 1
   * - Hold margins of the top
     - ``signoff.csv`` with one slack replaced by ``n/a``
     - ``hold margins: FAIL, .../signoff.csv:120: cannot read 'n/a', '0' or '0' as numbers``
       and exit 1
   * - Notch pins in the DRC windows
     - a stage log given in place of the top's routed DEF
     - ``notch windows: FAIL, no units or no PINS section in build/binner/6_route.log`` and exit 1
   * - Notch pins in the DRC windows
     - the routed partition's DEF, whose outline is a rectangle
     - ``notch windows: FAIL, the DIEAREA of build/bin_engine/final.def is a rectangle, so the
       outline has no notch`` and exit 1
   * - Notch pins in the DRC windows
     - the top's routed DEF with its outline redrawn as the four corners of its bounding box;
       with ``60O00`` (a letter O) in one corner of the outline; without its ``DIEAREA`` line
     - ``the DIEAREA of ... is a rectangle of 4 corners, so the outline has no notch``;
       ``cannot parse the DIEAREA of ...``; ``no DIEAREA in ...``; each with exit 1
   * - Clock arrival at the port registers
     - sign-off's parasitics folder that does not exist
     - ``Error: port_clocks.tcl, 12 STA-1640``, ``port clocks: failed, see
       build/own/port_clocks.log`` and exit 1
   * - Clock arrival at the port registers
     - the routed partition's database in place of the top's
     - ``Error: binner.func.sdc, 14 STA-7606`` (no ``clk_axi`` port), ``port clocks: failed``
       and exit 1
   * - Upper bin's design description of the top
     - the upper bin's clock limits without the entry of ``clk_axi``
     - ``upper bin design: ... gives no period for clock clk_axi`` and exit 1
   * - Spill bit ECO: the register that takes the read term keeps its true value
     - ``axi_rdata[10]``'s flop checked against the port ``axi_rdata[9]`` (a scratch session of
       the ECO's steps on release 1.1's routed top)
     - ``spill bit: u_axi_regs.axi_rdata[10] does not drive axi_rdata[9] with its own value``
   * - Spill bit ECO: no start cell moved or changed
     - ``u_axi_regs.read_state[0]`` moved by one site after the placement step, in the same
       session
     - ``spill bit: 1 start cells moved, went or changed in the clock step``
   * - Skew window of the clock pins
     - release 1.2's routed top (rebuilt from commit 4b8dc21) with the ``clk_axi`` net cut from
       the AXI tree's root buffer in the DEF, so that no register is clocked by ``clk_axi``
     - ``clock window: SS FAIL no register on clk_axi``, ``CLOCK WINDOW FAIL: SS ended with
       status 1`` and exit 2 from make
   * - Skew window of the clock pins
     - a SPEF that does not exist
     - ``clock window: SS FAIL input ... is missing or empty`` and exit 2 from make
   * - Frozen pin table of the partition's floorplan
     - the table without its ``bc_credit`` row; the table with that row renamed ``bc_credits``
     - ``Error: floorplan.tcl, 135 pins: 490 placed from the frozen table, but the netlist has
       491 ports``; ``Error: floorplan.tcl, 130 pins: bc_credits of the frozen table is not a
       port of the netlist``; each with the floorplan stage failed and exit 2 from make

Not run on a bad input: the reset check of the partition netlist.
