Port clocking of the top
========================

Release 1.0's top keeps 2,402 hold buffers, 1,888 of them on the paths from the return and
Gaussian data ports into their first registers, and 36,277 cells, against the plan's closure
aims of fewer than 2,000 hold buffers and about 35,000 cells (*Hold buffers* in
:doc:`top_cells`). These registers sit behind clock gates of their own, and the port budgets
count from the registers' mean clock arrival. Runs 14a to 14l tried to clock them where the
budgets count from. Run 18 is the flow that release 1.1 keeps: the return ingress's two gates
on a branch of their own, aimed at the reference register's early edge, with 10 ps more hold
margin on the return bits in the route stage (run 16), vias onto M1 pins kept inside the pins
(run 17), and the clock nets' first routing kept through the second routing (run 18).

Cause
-----

``make port-clocks`` times the routed top at SS and FF, finds every register that a return or
Gaussian data port reaches, tells whether a clock gate drives it, and gives its arrival against
the mean of the top's ``clk_core`` registers. On release 1.0 (run 13, sign-off's wires)::

    port clocks: SS, 6934 registers on clk_core, mean arrival 442.2 ps
    port clocks: SS, gaussian_gated    242 registers, mean 439.2 ps (437.9 to 440.6), -3.0 ps from the mean
    port clocks: SS, return_gated      268 registers, mean 465.8 ps (464.1 to 467.1), +23.6 ps from the mean
    port clocks: FF, 6934 registers on clk_core, mean arrival 266.6 ps
    port clocks: FF, gaussian_gated    242 registers, mean 270.4 ps (268.6 to 271.9), +3.8 ps from the mean
    port clocks: FF, return_gated      268 registers, mean 287.4 ps (285.4 to 288.6), +20.8 ps from the mean

The corner register is clocked 20.8 ps late at FF, and the skid entries only 3.8 ps. The worst
return path (``rt_data[136]``) shows where the rest of the padding comes from::

    247.1   reference register's early clock arrival, input external delay 0
     16.2   input12153/Y (BUFx2_ASAP7_75t_R)
     67.5   hold15599 to hold15602, four hold buffers
    306.7   u_return_ingress.corner_data[136]$_DFF_P_/CLK, late arrival
      8.0   clock uncertainty
      0.0   clock reconvergence pessimism
      7.5   library hold time
      8.6   slack (MET)

The timer credits no common path between the input delay's reference register and the
capturing register, so the 5% derate alone parts them by about 27 ps at FF. With the 8 ps
uncertainty, the hold time and the route stage's 12 ps margin, a port register clocked at the
mean still needs some three hold buffers a data bit, and one whose late edge meets the
reference register's early edge needs about one (*Port stages of the top* in the *Binner
plan*).

Attempts
--------

Each attempt rebuilt the top from the same partition (its stages did not run again), and was
judged on the flow's routed extraction, not signed off. Runs 14a to 14k used release 1.0's RTL,
except 14a, 14b and 14d, whose RTL changes are given.

14a
   ``corner_data`` and the skid entries load by an enable on the ungated clock (a multiplexer
   in front of each flop), and their gates are removed. The spine-base register keeps its gate.
14b
   ``corner_data`` loads on every cycle, since only the spine-base register reads it, and in
   the cycle after a take. The spine-base register and the skid entries load by enables.
14c
   After the tree is built, and again on the global routes, each port gate is moved up the
   tree, one buffer level at a time, while that brings its registers nearer the mean.
14d
   All three data registers load by enables, and no gate is left in either unit.
14e
   The tree builder is asked for the 780 port-stage registers 20 ps early, built as skew
   (``-latency_as_skew``).
14f
   As 14c, with a buffer beside each moved gate.
14g
   Each stream's gates on a branch of their own from a root at the clock port, both aimed at
   10% of the mean early.
14h
   As 14g, the branches rooted behind the delay stages that balance the partitions, and the
   skid aimed at the mean on the global routes.
14i
   As 14h, the skid aimed at the mean at both stages.
14j
   As 14i, the branches rooted at the clock port and built before the partitions are
   balanced.
14k
   As 14j, with the route stage's estimates taken from the extraction rules.
14l
   Run 15's flow, with the aim taken against the mean in each round, and 10 ps earlier on the
   global routes' estimate to allow for the extracted wires. Made after run 15.

The testbench passed every run (``make sim``, twelve runs) on the RTL of 14a, 14b and 14d.

.. list-table:: Hold buffers and cells of the routed top (``make cell-census``)
   :header-rows: 1

   * - Run
     - Port, return
     - Port, Gaussian
     - Functional
     - Other
     - Hold in all
     - Cells
     - Setup, hold (ps)
   * - 1.0 (13)
     - 1,233
     - 654
     - 318
     - 197
     - 2,402
     - 36,277
     - 9.8, 8.6
   * - 14a
     - 656 [#both]_
     -
     - 996
     - 196
     - 1,848
     - 36,528
     - 9.1, 9.9
   * - 14b
     - 983
     - 494
     - 374
     - 220
     - 2,071
     - 36,952
     - 25.5, 8.0
   * - 14c
     - 1,239
     - 617
     - 414
     - 206
     - 2,476
     - 36,409
     - 23.5, 8.2
   * - 14d
     - 578 [#both]_
     -
     - 1,141
     - 133
     - 1,852
     - 37,122
     - 5.9, 10.5
   * - 14e
     - 823
     - 588
     - 455
     - 1,207
     - 3,073
     - 38,064
     - -1.9, 11.7
   * - 14g
     - 566
     - 311
     - 982
     - 282
     - 2,141
     - 36,064
     - not extracted
   * - 14h
     - 485
     - 590
     - 557
     - 252
     - 1,884
     - 35,739
     - 6.5, 9.1
   * - 14i
     - 447
     - 574
     - 492
     - 241
     - 1,754
     - 35,645
     - 2.3, 6.2
   * - 14j
     - 566
     - 531
     - 508
     - 225
     - 1,830
     - 35,638
     - 19.3, 5.9
   * - 14k
     - 430
     - 628
     - 926
     - 228
     - 2,212
     - 36,130
     - 12.0, 9.7

.. [#both] This census run did not yet split the port class by unit, and these two figures
   count both streams.

Functional counts the hold buffers on paths between registers, the AXI settings copy
included. Other counts scan hops, scan ports, render ports and mixed ends. Setup and hold are
the flow's final figures at 1,111 ps (SS and FF). 14f left 23 shorts after routing, and
extraction refused it. 14g left three, at scan pins beside its roots at the clock port, and
was counted on its routed DEF before extraction. 14l left 43 violations beside the 352 notch
markers, three shorts between the spine's return nets and partitions and an open on
``rt_data[117]``'s net over them, and extraction refused it.

.. list-table:: Port registers against the mean arrival at FF (flow's extraction), in ps
   :header-rows: 1

   * - Registers
     - 1.0
     - 14b
     - 14c
     - 14e
     - 14h
     - 14i
     - 14j
     - 14k
   * - return
     - +16.5
     - +9.5
     - +12.8
     - -5.4
     - -20.2
     - -21.8
     - -11.7
     - -21.4
   * - Gaussian
     - +2.1
     - +1.3
     - -10.4
     - -11.5
     - -15.2
     - -15.6
     - -18.1
     - +6.5

What the attempts showed:

* Ungated, the corner register still arrives 9.5 to 15.2 ps late at FF (14a, 14b, 14d), because
  the tree builder puts its leaves deep in the tree at the outer corner. The enables'
  multiplexers add about 13 ps to each data path and cost a cell each, and the enable paths
  from the ingress's own flops took 725 and 898 hold buffers in 14a and 14d.
* A gate moved up the main tree (14c, 14f) hangs on a long wire from a buffer higher up, and
  its own delay rose to 64 ps, which undid the move.
* The tree builder builds requested skew (14e), but it then built the whole top tree some
  60 ps longer, needed one partition delay stage instead of six, and the render ports took 789
  hold buffers.
* Branches of their own (14g to 14k) place the port registers within a few ps of their aim on
  the estimate that the stage reads. The extracted wires clocked the return branch 8 to 11 ps
  later and the Gaussian branch 12 to 16 ps earlier than the global routes' estimate. The
  early skid padded the quantizer's first stage behind it (305 to 790 hold buffers against
  142), and its own port paths kept their padding, which was made on the estimate.
* Estimates from the extraction rules (14k) placed the branches within 5 ps, but the AXI
  crossing then took 607 hold buffers.

Runs 15 and 16
--------------

Run 15 is release 1.1's first candidate: the RTL with the readies that follow the reset line
(review row 15), the return ingress's two gates on their own branch from the clock port, aimed
at 10% of the mean early, the skid's gates on the main tree, and setup repaired once more on
the first routing's extraction.

The ready change moved synthesis, and the first layout of the new netlist, with the skid on a
branch of its own as in 14j, missed setup by 40.5 ps at 1,111 ps on the quantizer's compare
paths, launched late from the settings copy's gated branch. The route stage's setup repair on
the routed wires took that to -16.9 ps, but that layout kept 2,138 hold buffers (605 on the
skid's port paths and 452 in the quantizer behind it, as in 14h to 14j) and 36,397 cells. With
the skid back on the main tree, run 15 met setup at +1.7 ps.

Run 15 was signed off at both revisions with ``--record``. Both tops passed every check but
``levels``, which failed because the partitions' reports predated the RTL change; after the
partitions were signed off again it passed. The return bits' hold, though, bound at SS: on the
branch the corner register sits 18.3 ps before the mean at FF but only 7.8 ps before it at SS,
where the derate puts 44 ps between the reference register's early edge and its late one.
Sign-off read +3.4 ps there (``rt_data[212]``), where release 1.0 read +33.4 ps, and the flat
timing of the whole hierarchy missed by 1.4 ps::

    func SS      hold       -1.43  rt_data[212] -> u_return_ingress.corner_data[212]$_DFF_P_/D
    FLAT TIMING FAIL: 2 misses

On the flow's wires those paths had 8.5 ps after the second routing, so the second routing and
the flat timing together took some 10 ps from them. Run 16 raises the hold uncertainty on the
268 corner registers' clock pins by those 10 ps in the route stage's two hold repairs, and
changes nothing else. The return bits then keep 20.4 ps of SS hold on the flow's wires, for 92
more hold buffers.

.. list-table:: Runs 15 and 16 against release 1.0 (``make cell-census``)
   :header-rows: 1

   * - Class
     - Release 1.0 (run 13)
     - Run 15
     - Run 16
   * - port input, return stream
     - 1,233
     - 478
     - 570
   * - port input, Gaussian stream
     - 654
     - 480
     - 470
   * - port input, other
     - 1
     - 36
     - 36
   * - functional
     - 318
     - 334
     - 337
   * - scan hops, scan ports and mixed ends
     - 196
     - 205
     - 248
   * - hold buffers in all
     - 2,402
     - 1,533
     - 1,661
   * - clock tree cells
     - 912
     - 981
     - 981
   * - cells of the top
     - 36,277
     - 35,581
     - 35,709

Run 16 was signed off at both revisions with ``--record`` (the partitions' runs of this session
stand beside them unchanged: ``bin_engine`` and ``bin_engine_900`` passed with their records of
release 1.0)::

    SIGNOFF PASS bin_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bin_engine_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL binner (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL binner_900 (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, faults, record

Both tops failed on one marker of the DRC deck, in the base layout that both share::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
    perpendicular to the M1 length' at (276.88, 3.10) in binner; stock blocks have none

It lies in the cell ``_23934_`` (XOR2x2), where the router drew two M1 patches beside the via
of its ``B`` pin on net ``_01679_``. Run 15's layout passed the same deck, which reads 413 of
the die's 2,064 windows at both runs. Every other check passed, the frozen check of
``binner_900`` included (logic, clock tree, ports, pins, pin order and outline unchanged). The
marker is open: release 1.1's release run cannot pass until it is gone.

.. list-table:: Sign-off of run 16 against release 1.0 (run 13), in ps
   :header-rows: 1

   * - Figure
     - ``binner`` 1.0
     - ``binner`` run 16
     - ``binner_900`` 1.0
     - ``binner_900`` run 16
   * - setup, ``func``, SS / TT / FF
     - +24.2 / +177.7 / +261.5
     - +43.9 / +192.7 / +274.8
     - +23.0 / +169.0 / +249.1
     - +34.3 / +182.9 / +261.1
   * - setup, ``shift``, SS / TT / FF
     - +2,227.7 / +2,449.5 / +2,563.8
     - +2,412.8 / +2,538.3 / +2,616.4
     - +2,227.7 / +2,449.5 / +2,563.8
     - +2,413.4 / +2,538.3 / +2,616.4
   * - hold, both modes, SS / TT / FF
     - +33.4 / +18.3 / +7.4
     - +10.3 / +15.2 / +11.6
     - +33.4 / +18.3 / +7.4
     - +11.6 / +14.1 / +11.6
   * - IR drop, VDD / VSS
     - 1.135% / 1.359%
     - 1.135% / 1.359%
     - 1.160% / 1.389%
     - 1.160% / 1.389%
   * - power, TT, sustained workload
     - 314.0 mW
     - 314.3 mW
     - 320.8 mW
     - 321.1 mW

TNS is 0 at every corner and mode. Setup at SS is better at both revisions, and hold at FF is
better by 4.2 ps. Hold at SS falls from +33.4 to +10.3 ps on the return bits (``rt_data[205]``),
whose branch sits near the mean at SS. The top's ECO took two rounds and touched 5 of 29,370
instances (0.02%, against 6%), each round proved equal to the frozen netlist, and the partition's
ECO is release 1.0's (6 of 21,869).

The project's own checks on run 16 (``make flat-timing``, ``make flat-timing-900``, ``make
hold-margins``, ``make ir-sum``, ``make ir-sum-900``, ``make level-checks``, ``make
eco-level-checks``, ``make eco-count``, ``make eco-equiv``, ``make notch-windows``, ``make
dft-final``, ``make dft-eco``) all passed.

.. list-table:: Flat timing of run 16 against release 1.0, in ps (SS / TT / FF)
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base run 16
     - Upper bin 1.0
     - Upper bin run 16
   * - setup, ``func``
     - +37.6 / +186.0 / +268.3
     - +51.6 / +196.2 / +276.8
     - +34.7 / +179.0 / +255.2
     - +21.1 / +187.4 / +263.6
   * - hold, both modes
     - +19.7 / +12.2 / +3.4
     - +7.5 / +11.2 / +10.8
     - +18.1 / +13.8 / +3.5
     - +7.2 / +11.1 / +10.8

The flat hold at FF is better by 7.3 ps at both revisions. The upper bin's flat setup at SS is
13.6 ps below release 1.0's, on the spill output ``sp_data[32]``: its register sits behind the
spill merge's output gate at 472.6 ps, 41 ps after the mean of all 41,430 ``clk_core``
registers, and the flat timing counts the output budget from a register inside ``u_part4``.
The top's own sign-off reads +95.0 ps on the same path. Why the path lost more than 20 ps
against release 1.0's flat timing, where it was not among the three worst, was not traced. The
mean arrival of all ``clk_core`` registers at SS is 431.5 ps (45.7 ps of skew), against 430.8 ps
in release 1.0.

The route stage's hold margins cover every step of the hold-margin table near the margin on
run 16 (``make hold-margins``): the estimate loses at most 6.6 ps to the first routing at FF
(12 ps margin), sign-off's extraction takes at most 8.6 ps from the flow's and 9.7 ps from the
first routing near the margin (16 ps margin), and at SS no endpoint comes within 24 ps of zero
on the estimate. Release 1.0's 16 endpoints that lost up to 17.9 ps across the second routing
are gone. The notch check finds the deck's same sampled windows across the notch edge, with
92 of 176 pins, and near the edge 4 markers of M4.S.5, 2 of M5.S.5 and 8 of V5.M6.AUX.2, all
rules that stock blocks break too and that the deck does not judge.

Runs 17 and 18
--------------

Run 17 mends run 16's DRC marker at its cause. The router had reached the ``B`` pin of the
XOR2x2 ``_23934_`` by two vias just off the pin's horizontal bar, with M1 stubs onto it, and the
patches beside those stubs widened the cell's M1 over its V0. The top's route stage and its ECO
rounds now route with M1 as the via-in-pin layer, so a via onto an M1 pin stays inside the pin
where it can. The routed top then has no M1 patch rectangle (127 in run 16), the router's own
count is unchanged (352, all at the notch's edges), and the same net reaches the pin by one via
inside its upright bar. The partition's stages and ECO rounds are unchanged; its rounds ran
again and wrote the same databases.

Run 17's ``binner`` passed sign-off with ``--record`` (DRC included, 413 of 2,064 windows), but
the flat timing of the base missed SS hold by 0.93 ps on ``rt_data[220]`` into the corner
register. ``make hold-margins`` put the loss between the first routing's extraction (40.1 ps)
and the flow's final wires (16.0 ps), on a path with no hold buffer. The data wire barely
moved (17.6 to 16.6 fF); the clock did. The route stage destroyed every net's wires before its
second detailed routing, clock nets too, and the return branch's root wire
(``clknet_port_return_delay_0``) came back at 21.3 fF against 15.0 fF in the first routing
(run 16: 14.6 to 20.8 fF), which put the corner registers' clock later after the hold repairs
had been timed on the first one. This is the loss that run 16's extra 10 ps of hold margin had
been covering. Run 18 keeps the clock nets' wires through the second routing and changes
nothing else; run 17's ``binner_900`` sign-off was stopped before its DRC deck ended, since run
18 replaced its layout. Run 18's netlist up to the route stage is run 16's and 17's, and the
upper bin's ECO needed no round at the top: the frozen base met the ECO's targets at 1,111.1 ps
(setup +13.2 ps at SS, hold +14.2 ps at FF on the ECO's own timing).

Port registers on sign-off's wires, run 18 (``make port-clocks``)::

    port clocks: SS, 6934 registers on clk_core, mean arrival 433.0 ps
    port clocks: SS, gaussian_gated    242 registers, mean 429.6 ps (428.6 to 430.8), -3.4 ps from the mean, hold 56.4 ps
    port clocks: SS, return_gated      268 registers, mean 406.0 ps (402.4 to 408.3), -26.9 ps from the mean, hold 29.0 ps
    port clocks: FF, 6934 registers on clk_core, mean arrival 261.2 ps
    port clocks: FF, gaussian_gated    242 registers, mean 256.9 ps (255.7 to 258.1), -4.3 ps from the mean, hold 18.0 ps
    port clocks: FF, return_gated      268 registers, mean 231.2 ps (228.1 to 233.2), -30.0 ps from the mean, hold 25.8 ps

The corner register now sits 3.9 ps before its aim at FF (the mean less 10%, 235.1 ps), where
runs 15 to 17 left it 8 to 11 ps after it.

.. list-table:: Run 18 against release 1.0 and run 16 (``make cell-census``)
   :header-rows: 1

   * - Class
     - Release 1.0 (run 13)
     - Run 16
     - Run 18
   * - port input, return stream
     - 1,233
     - 570
     - 568
   * - port input, Gaussian stream
     - 654
     - 470
     - 470
   * - port input, other
     - 1
     - 36
     - 36
   * - functional
     - 318
     - 337
     - 341
   * - scan hops, scan ports and mixed ends
     - 196
     - 248
     - 262
   * - hold buffers in all
     - 2,402
     - 1,661
     - 1,677
   * - cells of the top
     - 36,277
     - 35,709
     - 35,725


Run 18 was signed off at both revisions with ``--record`` (``binner`` in 62 minutes, then
``binner_900`` beside it; the partitions' runs of run 16 stand unchanged)::

    SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS binner_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The DRC deck found no judged marker in either top (413 of 2,064 windows; 157,217 and 157,225
markers of rules that stock blocks break too). The upper bin's frozen check passed with no
instance touched.

.. list-table:: Sign-off of run 18 against release 1.0 (run 13), in ps
   :header-rows: 1

   * - Figure
     - ``binner`` 1.0
     - ``binner`` run 18
     - ``binner_900`` 1.0
     - ``binner_900`` run 18
   * - setup, ``func``, SS / TT / FF
     - +24.2 / +177.7 / +261.5
     - +36.8 / +184.0 / +268.1
     - +23.0 / +169.0 / +249.1
     - +23.9 / +175.3 / +255.1
   * - setup, ``shift``, SS / TT / FF
     - +2,227.7 / +2,449.5 / +2,563.8
     - +2,401.7 / +2,525.6 / +2,603.9
     - +2,227.7 / +2,449.5 / +2,563.8
     - +2,401.7 / +2,525.6 / +2,603.9
   * - hold, both modes, SS / TT / FF
     - +33.4 / +18.3 / +7.4
     - +29.1 / +23.2 / +8.8
     - +33.4 / +18.3 / +7.4
     - +29.1 / +23.2 / +8.8
   * - IR drop, VDD / VSS
     - 1.135% / 1.359%
     - 1.135% / 1.359%
     - 1.160% / 1.389%
     - 1.160% / 1.389%
   * - power, TT, sustained workload
     - 314.0 mW
     - 314.3 mW
     - 320.8 mW
     - 321.1 mW

TNS is 0 at every corner and mode. The project's own checks on run 18 (``make flat-timing``,
``make flat-timing-900``, ``make hold-margins``, ``make ir-sum``, ``make ir-sum-900``, ``make
level-checks``, ``make eco-level-checks``, ``make eco-count``, ``make eco-equiv``, ``make
notch-windows``, ``make dft-final``, ``make dft-eco``, ``make cell-census``, ``make
port-clocks``) all passed. The notch check finds 92 of 176 notch pins in the deck's sampled
windows, and near the edge only markers of M5.S.5 (4) and V5.M6.AUX.2 (8), rules that stock
blocks break too.

.. list-table:: Flat timing of run 18 against release 1.0, in ps (SS / TT / FF)
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base run 18
     - Upper bin 1.0
     - Upper bin run 18
   * - setup, ``func``
     - +37.6 / +186.0 / +268.3
     - +34.5 / +189.3 / +270.9
     - +34.7 / +179.0 / +255.2
     - +11.7 / +180.6 / +258.8
   * - hold, both modes
     - +19.7 / +12.2 / +3.4
     - +19.6 / +18.7 / +8.8
     - +18.1 / +13.8 / +3.5
     - +19.7 / +18.7 / +8.8

Hold is as good as release 1.0's or better at every corner of both revisions: the return bits
keep +19.6 ps at SS where run 17 missed by 0.93 ps. Setup at SS is 3.1 ps below release 1.0's
at the base and 23.0 ps below it at the upper bin, both on the spill output ``sp_data[32]``::

    471.2   u_spill_merge.sp_data[32]$_DFF_P_/CLK, behind the spill merge's output gate, late
    119.5   QN, then four minimum-size inverters (INVx1, INVx2, INVx1, INVx2; slews to 138 ps)
     68.6   output11473/Y (BUFx2), to the port at 1,011.4
    390.0   reference register in u_part0, early, plus the period, less 33.0 uncertainty
    445.0   output external delay at 1,111.1 ps
     11.65  slack (MET)

Release 1.0's layout drove the same output through a BUFx3, an INVx3 and a BUFx3, and the path
was not among the flat timing's worst (those began at +34.7 ps). Runs 16 and 18, whose netlists
are the same up to the route stage, drive it through the four inverters above; run 16's flat
timing read +21.1 ps on it at the upper bin, and run 18, whose clock wires are the first
routing's, reads +11.65 ps. The flow repairs setup against
the top's own constraints, on which the path is not critical: the upper bin's ECO, timing the
top on sign-off's wires, lists 15 paths down to +30.0 ps at SS and this path is not among them.
The flat timing counts the output budget from a partition register that arrives early, and
reads it 18 ps or more lower. The cause is found; the path is not mended in release 1.1, and it
is listed in the README.

Where the inverters came from was traced afterwards on run 18's stage databases, from the port
back to the register at each stage:

.. list-table:: Drivers of ``sp_data[32]`` by stage, run 18 (port first)
   :header-rows: 1

   * - Stage
     - Cells from the port back to the register's QN
   * - floorplan (synthesis netlist)
     - ``_21712_`` INVx1
   * - placement, after its setup repair
     - ``rebuffer5364`` INVx3, ``rebuffer10242`` INVx2, ``rebuffer10241`` INVx2,
       ``rebuffer5362`` INVx2, ``_21712_`` INVx1
   * - clock tree, after its setup repair, and every later stage
     - ``output11473`` BUFx2, ``rebuffer5364`` INVx2, ``rebuffer10242`` INVx1,
       ``rebuffer10241`` INVx2, ``rebuffer5362`` INVx1, ``_21712_`` INVx1

Synthesis drove the port through one inverter. The placement stage's setup repair rebuffered it
with four inverters, sized for the port's load. The clock tree stage then put its own port
buffer in front of the port (``buffer_ports``), so the inverters no longer saw the port's load,
and that stage's setup repair, which sizes all cells together for slack and area, sized three of
the four down (its log: 10,678 cells resized, 2,790 of them down, "most of these are on paths
that met"). On the top's own constraints the path then met by over 30 ps, so no later repair
sized them up again. Neither step is wrong by its own constraints; the flat timing's earlier
reference register is what makes the path bind.

Hold at SS at the top is +29.1 ps in run 18, 4.3 ps below release 1.0's +33.4 ps, on
``rt_data[220]`` into ``u_return_ingress.corner_data[220]``. The cause is the change itself: in
release 1.0 that bit ran through its port buffer and four BUFx4 hold buffers, and in run 18 it
runs through its port buffer alone, since its register is now clocked where the budget assumes.
At SS the register is clocked 41.3 ps after the reference register's early edge, and the path's
delay of 70 ps covers that with 29.1 ps to spare. Release 1.0's worst SS hold, +33.4 ps, was a
scan input into the spill merge's skid, not a return bit.

The route stage's hold margins cover every step of the hold-margin table near the margin on run
18 (``make hold-margins``): at FF the estimate loses at most 7.1 ps to the flow's wires and 6.4
ps to the first routing (12 ps margin), and sign-off's extraction takes at most 6.7 ps from the
flow's wires and 12.9 ps from the first routing near the margin (16 ps margin); at SS no
endpoint comes within 24 ps of zero on the estimate or 28 ps on the first routing.
