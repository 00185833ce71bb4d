Design review
=============

The plan was reviewed against the specification by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Rows 1 to 7 are the faults of that
review. Rows 8 to 14 were found later in the plan in the same way. Rows 15 to 18 come from the
review of the port stages' clocking for release 1.1 (*Port stages of the top* in the *Binner
plan*), and rows 19 to 21 from a second review of its port branch. Rows 22 to 32 come from the
review of release 1.2's spill bit and its functional ECO (*Spill summary bit* in the *Binner
plan*); release 1.3 lays the top out from its RTL and no longer runs that ECO, so the rows on
the ECO are covered by release 1.2's runs. Each of these reviews was worked through from the
specification and the plan alone. Row 33 is a fault of release 1.2's drain, found after its
sign-off from a failing case, and mended in release 1.3. Each fix is now part of the plan and
of *Ports and registers*.

Rows 1 to 7 and 22 to 24 keep the severity that their review gave them. Of the other rows, a
fault that loses or corrupts data is rated high and any other fault medium. The last column names the
testbench run (``test=NAME``) or the layout run that covers the row. Every testbench run named
here passes in both simulators and in the bench check of each of the four sign-off runs of the
release run of release 1.0 (run 13), of the four sign-off runs of run 16, of the four
sign-off runs of run 23 on release 1.2's layouts and of the four of run 25 on release 1.3's,
and the layout runs are recorded in ``runs/``. The release run rebuilt
both levels' routed layouts equal, byte for byte in DEF, to the frozen ones of run 8, on which
the layout rows of run 9 were read.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The table SRAM has one port, and the drain read a tile's word for every list while
       every return was written to it. A slice of 16 one-entry lists with a return in each
       cycle either delays a return to about 20 cycles after the pin, against the limit of
       7, or halves the drain rate.
     - high
     - Each return is compared with the threshold as it is written, and the block-live masks
       and dead bits are kept in flops for the drain. The SRAM port serves return writes,
       and AXI reads in free cycles.
     - ``test=one_entry``: back-to-back one-entry lists with a return each cycle, an
       assertion that a word at the pin in cycle c governs every decision from c + 7, and
       ``drain_per_kcycle`` printed
   * - 2
     - Return words carry no pass number. A partition drains pass n, bins a short pass
       n + 1 and starts its drain with cleared masks, and a late return for pass n then
       kills a tile of pass n + 1, whose lists are lost.
     - high
     - The render core returns one word per list. Each partition counts lists outstanding
       and starts the next drain only at zero, while binning goes on.
     - ``test=late_returns``: returns of a pass held back until the next pass is binned,
       with an assertion that no return acts on another pass
   * - 3
     - Only the Gaussian carried ``last``. If the last Gaussian of a pass is dropped for its
       window or depth, no partition leaves binning and the next pass is binned into the
       same lists. A pass of dropped Gaussians never ends.
     - high
     - The top follows the last beat of a pass with an end-of-pass marker to all eight
       partitions, whether the beat was kept, dropped or empty.
     - ``test=dropped_last``: last Gaussian outside the window, outside the depth range, a
       pass of dropped Gaussians and an empty pass
   * - 4
     - The overflow counters were clocked by ``clk_axi``. Sixteen spills in 16 core cycles
       count as 8, a one-cycle pulse between AXI edges is lost, and a strobe that lasts two
       core cycles acts twice.
     - high
     - The counters are clocked by ``clk_core`` beside the spill merge and read over the
       synchronous crossing. A strobe from ``clk_axi`` acts once in ``clk_core``. The wrap
       and the outcome of a read or clear in the cycle of an increment are specified.
     - ``test=spills``: 16 spills in 16 consecutive cycles against the model's count, and a
       read and a clear in the cycle of an increment
   * - 5
     - A single load of the settings at the top's pass start came too early. With passes
       back to back, the last Gaussian of pass n is still in the quantizer and is scaled with
       pass n + 1's settings, and a partition held by its render port at slice 9 masks
       slices 9 to 15 with the next pass's threshold.
     - medium
     - The quantizer loads its working copy at the pass boundary in its own pipeline. The
       threshold travels in the end-of-pass marker and each partition latches it there.
     - ``test=config_loads``: back-to-back passes with different settings, writes around
       both load points, and a partition held by its render port while the next pass starts
   * - 6
     - With the spill merge in the top region, about 441 nets cross the 10 um bottom channel
       against about 453 horizontal tracks, 97% before pin access and repeaters.
     - medium
     - The spill merge and the overflow counters sit at the spine base, so about 150 nets
       cross.
     - Global route of the top placement of run 8, which the final base run (run 9) rebuilds: no
       gcell over capacity, 239 nets across the bottom channel under partition 1. The
       floorplan check of channel widths in the same run
   * - 7
     - In line with the bank row, the table leaves about 18 um of the 150 um row for margins,
       pair gaps and its pin side. Its 521 pins on one 46.8 um edge need 10.7 um of vertical
       tracks at full use and about 14 um derated, more than a 10 um plain channel gives.
     - medium
     - The table stands apart from the bank row at the spine end, with its pin edge facing
       the return logic across at least 15 um of logic.
     - Global and detailed route of the partition in the final base run (run 9), with no
       overflow at the table's pin edge and no router violation, and the floorplan check of
       keep-outs and macro orientation in the same run
   * - 8
     - The two 8-entry output buffers, used in turn per list, hold only two lists in flight.
       With 5 cycles from decision to port, one-entry lists leave at about 2 per 6 cycles
       against 1 per cycle.
     - medium
     - One 16-entry FIFO, reserved by list length at the drain decision.
     - ``test=one_entry``
   * - 9
     - A render core cannot tell where a pass ends. Lists of two passes for the same tile in
       different slices look like one pass, and a pass with no lists cannot be seen at all.
     - high
     - An end beat with ``rc<n>_end`` follows every pass, even an empty one.
     - ``test=dropped_last``, ``test=workload``
   * - 10
     - The outstanding count counted a list at the port, so a list held in the output buffer
       by a low ``rc<n>_ready`` was not counted. A short next pass could then start its
       drain and clear the masks before the old return arrived.
     - high
     - A list is counted at its drain decision and uncounted at its mask update.
     - ``test=late_returns``
   * - 11
     - Spill words of different passes could not be told apart, and a receiver never learned
       that the spills of a pass were complete.
     - high
     - After a pass's spilled entries, each partition sends an end-of-pass spill word with
       ``sp_last``.
     - ``test=spills``
   * - 12
     - A return word for a list sent before a core reset arrives after it. It is counted
       against the new pass, so the partition hangs with its count off by one, or the word
       kills a live tile.
     - high
     - Render cores and their return path are reset with ``rst_core_n`` and held until no
       such word can arrive. This is a rule for the chip, not logic in the binner.
     - ``test=reset_core``, whose render-core models are reset with the binner
   * - 13
     - The reset synchronizer asserted asynchronously and drove synchronous-reset flops at
       any point in the cycle, so a threshold could be half cleared and a strobe could go
       metastable.
     - high
     - Synchronizers of plain flops, with assertion and release both synchronous, and their
       latency counted in the minimum reset length.
     - ``test=reset_axi``, and the clock-domain crossing check of sign-off on the final
       netlists of both levels of both revisions in the release run (run 13)
   * - 14
     - A pass could start with half-written slice settings, and a new threshold acted one
       pass early.
     - high
     - ``CTRL.COMMIT``, and the load of all settings, the threshold included, at a pass's
       first beat.
     - ``test=config_loads``
   * - 15
     - ``gs_ready``, ``rt_ready`` and the AXI readies came from flops alone, so they stayed high
       in the cycle before the first edge that clears the logic behind them. A Gaussian
       offered then was taken on that edge, its entry's count was cleared on the same edge,
       and the word was lost; the same held for a return word and an AXI request.
     - medium
     - Each ready is its flop ANDed with its domain's reset line, and the reset timing in
       *Ports and registers* says when each drops.
     - ``make reset-check-binner``, which offers a transfer on every input handshake through
       a core reset, an AXI reset and both, and failed on release 1.0's RTL with five
       transfers taken in reset; ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``
   * - 16
     - The enable timing of the port gates left out the derate and the gate's clock pin, which
       is read early and arrives ahead of its registers: the return enable has about 465 ps at
       900 MHz, not 523 ps.
     - medium
     - The figures are restated in the plan. The enables need about 160 ps.
     - sign-off's setup check at SS on the gates' enables, in the sign-off runs of run 16
   * - 17
     - The plan called the port paths' last three hold buffers the budget's own, where they
       come from the reference method crediting no common clock path. The Gaussian bits' 654
       buffers were more than the skid's 3.8 ps lateness explains.
     - medium
     - The plan names the method's pessimism, traces the Gaussian excess to padding on the
       global routes' estimate, and aims the return ingress's branch at the reference
       register's early edge.
     - ``make port-clocks`` and ``make cell-census`` on run 16 (*Port clocking of the top*)
   * - 18
     - The reference register is not at the FF mean (6.5 ps before it on release 1.0), and
       each timing run picks its own, so the flow can repair hold against one reference and
       sign-off check another.
     - medium
     - None in the constraints: the helper that picks it is sign-off's, and the budgets stay
       as specified. The flow's stages read the constraints after their wires, as sign-off
       does, and the route stage's margins cover the difference.
     - ``make hold-margins`` on run 16, which compares the flow's and sign-off's hold by
       endpoint
   * - 19
     - On the port branch the corner register sits only about 1.4% before the mean at SS, not
       10%, because delay stages slow more from FF to SS than the main tree. Hold of the return
       bits then binds at SS too, where the plan's margins assumed 32 ps of room.
     - medium
     - The route stage repairs hold at both corners, and gives the corner registers 10 ps more
       hold margin, after run 15's flat timing missed by 1.4 ps at SS on ``rt_data[212]``.
     - sign-off's hold check at SS, the flat timing (``make flat-timing``) and ``make
       port-clocks``, on run 16
   * - 20
     - The branch can only land late of its aim: the aim was taken once before the branch
       moved the mean, the partition balance delays the root after it, and the extracted wires
       clock the branch 8 to 11 ps later than the global routes' estimate.
     - medium
     - In part. Delay stages are taken out as well as added, the route stage takes the aim
       again against the mean on its own estimate, and the plan states where the root sits.
       Aiming 10 ps earlier on the estimate (run 14l) left the routing of the spine's return
       nets over the partitions open, so the extraction shift stays, and the branch lands
       some 10 ps late of its aim.
     - ``make port-clocks`` on run 16
   * - 21
     - The branch changes the top's clock tree, which the specification freezes after netlist
       freeze.
     - medium
     - None: release 1.1 is a new base revision of the top with a netlist freeze of its own
       (*Netlist freeze* in the *Binner plan*), and the upper bin is made from it by the timing
       ECO again.
     - the frozen check of ``binner_900`` against release 1.1's frozen top, in the sign-off
       runs of run 16
   * - 22
     - The plan's ECO cleared SPILLED from ``clear_request`` alone, which the AXI side holds for
       two core cycles. An increment in the first cycle of a clear then set the bit and the
       second cycle cleared it again, while ``OVERFLOW[p]`` kept the increment.
     - high
     - The ECO rebuilds the counters' one-cycle clear, ``clear_request`` and the complement of
       ``clear_acknowledge``, in its AO21 (*Spill summary bit* in the *Binner plan*).
     - ``equiv`` and ``rtl`` of the ``binner`` sign-off on run 22's ECO netlist;
       ``test=spills``, which finds the CLEAR in the cycle of the last counted spill, and the
       fault ``spilled_clear_drops_increment``
   * - 23
     - Clocked from the leaf of the nearest flop, the new flop could land behind a clock gate,
       such as the return ingress's, whose edges stop while ``rt_ready`` is low in a core
       reset. The bit would then keep 1 through the reset.
     - high
     - The clock step takes only a leaf that hangs from the ``clk_core`` port through buffers
       alone, with no clock gate and no port branch on the way.
     - run 22's ECO log (``clknet_leaf_101_clk_core``); ``test=reset_core`` on the final
       netlist in sign-off's ``gatesim``
   * - 24
     - The plan repaired after routing and routed nothing afterwards, held the scan hop into the
       flop as a start net that repair could not buffer, and did not lock start cells while
       legalizing repair buffers.
     - high
     - Repair runs before routing, every legalization locks the start cells and the script
       checks after each step that none moved or changed, and the flop is stitched between two
       flops of its own leaf, so its hops need no hold buffer (+30.5 ps at FF).
     - the ECO's own checks and sign-off's ``frozen`` (no start cell moved, removed or
       resized), ``routing`` and hold at FF on run 22
   * - 25
     - The plan gave the read term's inputs without their polarity: read as true values, the
       term never matched word 1, and a flop holding the complement of ``axi_rdata[10]`` would
       have turned the OR into a wrong bit.
     - medium
     - The plan lists each input as the QN output that it is, the script checks that
       ``axi_rdata[10]`` keeps its true value, and the AXI reset is the line that resets the
       slave, found by its inputs.
     - ``equiv`` and ``rtl`` on run 22; ``test=registers`` and the STATUS reads of
       ``test=spills``, ``test=reset_core`` and ``test=reset_axi`` on the final netlist in
       ``gatesim``
   * - 26
     - The OR2 and the taps slow old paths, which the plan's repair cannot touch.
     - medium
     - None needed in the flow's timing: the top's worst setup and hold moved by at most
       0.1 ps. Sign-off's figures move by up to 2.9 ps because the router rerouted 2,373
       nets around the new cells, and each is given against release 1.1.
     - the sign-off slack of run 22 against release 1.1's (``runs/spill_bit_eco.rst``)
   * - 27
     - The plan gave no register map for the equivalence proof, and no proof that no other
       read changed against release 1.1.
     - medium
     - The plan names the map (``eco_spilled_reg`` is ``u_counters.spilled``, same polarity).
       ``equiv`` proves the ECO netlist against the synthesis of the new RTL and ``rtl``
       against the RTL, whose diff from release 1.1 adds the bit alone. No proof against
       release 1.1's netlist with the bit held at 0 was made.
     - ``equiv`` and ``rtl`` on run 22
   * - 28
     - *Counters and tables* said that a STATUS read after a non-zero ``OVERFLOW[p]`` read with
       no CLEAR write between returns 1. A CLEAR accepted while the read was in flight, or a
       core reset, breaks that.
     - medium
     - Reworded: the read returns 1 unless a clear acted or a core reset cleared the core after
       the cycle in which the counter value was taken.
     - ``test=spills`` and ``test=reset_core``
   * - 29
     - The specification's ECO paragraph keeps the frozen RTL and puts a change into a patch
       in ``eco/`` that make applies to a copy; the plan changes ``rtl/`` instead.
     - medium
     - None: release 1.2 renews RTL freeze of the top with this change, so the testbench tests
       the new RTL. Release 1.1's changed files stay in ``eco/start``, from which make
       rebuilds release 1.1's routed top as the ECO's start.
     - run 22, whose ``7_finish.def`` is byte-equal to release 1.1's routed DEF
   * - 30
     - The outcome of a STATUS read during a CLEAR write, and of a CLEAR write cut by an AXI
       reset, was not stated.
     - medium
     - *Counters and tables* gives the clear's window, says that the read may return either
       value, and that a cut clear acts on the counters and the bit together or not at all.
     - not tested: the order is free
   * - 31
     - The plan's slack estimates left out the 5% derate, setup time and the two clock trees'
       latencies.
     - medium
     - The plan gives the flow's slack on run 22's extraction and each tree's latency.
     - sign-off's slack on run 22
   * - 32
     - The plan did not say where in a chain the flop goes, how the chain grows, or what checks
       the chains afterwards.
     - medium
     - The flop goes mid-chain between two flops of its own leaf; its chain grows by one flop
       and one inversion, and the scan shift check traces the chains from the final netlist.
     - ``make dft-final`` on run 22's final netlist
   * - 33
     - A dead tile's list that the drain passed over while ``CTRL.SKIP`` was 1 was sent after
       higher tiles of its slice once SKIP was cleared during the slice's drain, because an
       issued list cleared only its own bit of the slice's row.
     - medium
     - An issued list clears its own bit and every lower bit of its row, in both of the row's
       updates. *Returns and the threshold* says when a SKIP write acts and that a drain keeps
       its slice and tile order whatever SKIP does.
     - ``test=one_entry`` (case ``skip_clear``) and the tile-order check of every run
