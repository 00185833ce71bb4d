Port clocking of the top
========================

Release 1.0's top keeps 2,402 hold buffers, 1,888 of them on 392 paths from the return and
Gaussian data ports into their first registers, and 36,277 cells. Both are above the plan's
closure aims of fewer than 2,000 hold buffers and about 35,000 cells (*Hold buffers* in
:doc:`top_cells`). These registers sit behind clock gates of their own, and the port budgets
count from the registers' mean clock arrival. Runs 14a to 14d tried to clock them at that
arrival. Each cut the port class, and none reached the aims, so release 1.0 stays the release.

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
uncertainty, the hold time and the route stage's 12 ps margin, a port register clocked exactly
at the mean still needs some three hold buffers a data bit. *Hold at a port* in the *Binner
plan* derives this. The gates account for one or two buffers a bit on the return stream, about
a third of the class.

Attempts
--------

Each attempt rebuilt the top from the same partition (its stages did not run again) with the
flow of this commit, and was judged on the flow's routed extraction. No attempt was signed off.

14a
   ``corner_data`` and the skid entries load by an enable on the ungated clock (a multiplexer
   in front of each flop), and their gates are removed. The spine-base register keeps its gate.
14b
   ``corner_data`` loads on every cycle, since only the spine-base register reads it, and in
   the cycle after a take. The spine-base register and the skid entries load by enables. No
   gate is left in either unit.
14c
   The RTL is release 1.0's. After the tree is built, and again on the global routes before
   hold repair, the clock tree stage moves each port unit's gate up the tree, one buffer level
   at a time, while that brings its registers' mean arrival at FF nearer the top's mean.
14d
   All three data registers load by enables, and no gate is left in either unit.

The testbench passed every run (``make sim``, twelve runs) on the RTL of 14a, 14b and 14d.

.. list-table:: Hold buffers and cells of the routed top (``make cell-census``)
   :header-rows: 1

   * - Class
     - 1.0 (run 13)
     - 14a
     - 14b
     - 14c
     - 14d
   * - port input, return stream
     - 1,233
     - 656 [#both]_
     - 983
     - 1,239
     - 578 [#both]_
   * - port input, Gaussian stream
     - 654
     -
     - 494
     - 617
     -
   * - port input, other
     - 1
     -
     - 0
     - 3
     -
   * - functional, return ingress
     - 0
     - 725
     - 1
     - 0
     - 898
   * - functional, input skid
     - 0
     - 104
     - 132
     - 0
     - 44
   * - functional, other units
     - 318
     - 167
     - 241
     - 414
     - 199
   * - scan hops, scan ports and mixed ends
     - 196
     - 196
     - 220
     - 203
     - 133
   * - hold buffers in all
     - 2,402
     - 1,848
     - 2,071
     - 2,476
     - 1,852
   * - cells of the top
     - 36,277
     - 36,528
     - 36,952
     - 36,409
     - 37,122
   * - flow's final setup, hold (ps)
     - 12.6, 8.4
     - 9.1, 9.9
     - 25.5, 8.0
     - 23.5, 8.2
     - 5.9, 10.5

.. [#both] This census run split the port class by unit only for the later attempts, and
   these two figures count both streams.

.. list-table:: Port registers against the mean arrival (flow's extraction)
   :header-rows: 1

   * - Registers
     - 1.0
     - 14a
     - 14b
     - 14c
     - 14d
   * - return, SS
     - +17.9
     - +14.3
     - +15.1
     - +9.2
     - +7.5
   * - return, FF
     - +16.5
     - +14.7
     - +9.5
     - +12.8
     - +15.2
   * - Gaussian, SS
     - -4.7
     - -6.3
     - -5.5
     - -25.5
     - -6.5
   * - Gaussian, FF
     - +2.1
     - -3.9
     - +1.3
     - -10.4
     - -2.1

Ungated, the corner register still arrives 9.5 to 15.2 ps late at FF, because the tree builder
puts its leaves at the outer corner deep in the tree. The enables' multiplexers add about
13 ps to each data path, which saves about one hold buffer a bit (14a and 14d against 14b), and
cost a cell each. The enables bring paths of their own inside the return ingress: the select
of ``corner_data`` comes from the ``rt_ready`` flop and fans out to 268 multiplexers, and
``corner_data`` feeds ``part_data``. In 14a and 14d the hold repair on the global routes put 725
and 898 buffers on paths that end in the return ingress and start at its own flops. The census
does not split them between the selects and the corner-to-spine paths. After routing, the
worst hold into ``part_data`` in 14d was 40.9 ps, so that padding followed the global routes'
estimate of the clock and not the routed tree. In 14c the gates moved on the
estimate (corner gate to -7.1 ps, skid gates to -3.4 ps at FF), but on the routed wires the
corner register came out at +12.8 ps, since the moved gate's clock pin now hangs on a long
wire from a buffer higher in the tree and the gate's own delay rose to 64 ps. The skid
entries came out early, and the quantizer's stage behind them took 100 more hold buffers.

Outcome
-------

14a and 14d bring the hold buffers under 2,000, but the top's cells rise above release 1.0's,
and more than a third of their hold buffers moved onto the new enable paths rather than
leaving. No attempt reaches about 35,000 cells. The class is mostly the budget's own padding
(a minimum input delay of 0 against an unshared clock branch at 5% derate), which no clocking
of these registers at the mean removes. Release 1.0 stays the release, with its port class
listed as open.

Not done: a tree that clocks the port registers early by the derate's spread, so that their
late arrival meets the reference register's early arrival, and a tree step on the ungated
leaves of 14b. Neither was tried. The attempts were not signed off, so their setup and hold
at sign-off and in the flat timing were not measured.
