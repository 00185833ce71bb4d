Binner plan
===========

The binner sorts projected Gaussians into per-tile, per-depth-slice lists and sends each
list, sorted near to far, to the render core that owns the tile. It is built in ASAP7 as a
top level, ``binner``, of about 14,000 cells of shared logic, around eight instances of one
hardened partition, ``bin_engine``, of about 24,000 cells and nine SRAMs each.

The top quantizes each Gaussian's depth into a slice and an 8-bit fine key, clips its tile
bounds to the window and broadcasts it to the partitions whose 4 x 4-tile group it covers. A
partition adds one entry to the list of each covered tile, and an entry that finds its list
full leaves on the spill stream. When the pass has ended, the partition drains its lists
slice by slice, sorts each list by key and sends it with the tile's block-live mask to its
render core. The render core returns the tile's block transmittances, which mark blocks,
tiles and whole slices dead so that the drain can skip them.

You will find the ports, the registers and the outcome wherever two requests meet in *Ports
and registers*. This page gives the targets, the floorplan, clocks, resets, scan and memories,
and derives the sizes and margins that the design is built to.

Targets
-------

The flow is run at the 900 MHz period from the first synthesis, because the timing ECO that
raises the base revision to the upper bin may only resize cells, swap their threshold voltage
and add buffers. The base revision is signed off at 870 MHz with the same percentage budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Base revision
     - Upper bin (timing ECO)
   * - ``clk_core``
     - 870 MHz (1,149 ps)
     - 900 MHz (1,111 ps)
   * - ``clk_axi``, the core clock divided by two
     - 435 MHz (2,299 ps)
     - 450 MHz (2,222 ps)
   * - Scan shift, both clock ports
     - 200 MHz (5,000 ps)
     - 200 MHz (5,000 ps)
   * - Clock uncertainty
     - 33 ps setup, 8 ps hold
     - 33 ps setup, 8 ps hold
   * - On-chip variation
     - 5%
     - 5%
   * - Corners
     - setup at SS (0.63 V, 100 C), hold at every corner
     - the same
   * - SLVT cells
     - at most 28% at each level, about 20% aimed at
     - at most 28% at each level
   * - Instances touched by an ECO round
     -
     - at most 4% in the partition, 6% in the top
   * - Partition utilization
     - 53% at placement after scan insertion
     - frozen
   * - Plain channels
     - at most 10 um wide
     - frozen
   * - Routing layers
     - partition M1 to M6, top M1 to M7
     - the same
   * - Static IR drop per rail
     - 2%, shared as 0.5% in a partition and 1.5% in the top
     - the same
   * - SRAM power for the grid
     - 1.2 mW per 256x32, 3.5 mW per 64x256
     - the same
   * - Cells (estimates)
     - partition about 24,000, top about 14,000, about 206,000 in all with 72 SRAMs
     - frozen netlist
   * - Throughput per partition
     - ``intake_per_kcycle`` and ``drain_per_kcycle`` at least 990
     - the same

The SRAM figures put 13.1 mW of SRAM power in each partition and 104.8 mW in the binner.
The IR-drop budget is shared by the two levels, because their drops add along one rail. A
partition's grid carries only its own current, 38.9 mW at 870 MHz, from M6 straps about 10 um
apart, and its first full pass read 0.40% of drop, so 0.5% covers it with a quarter in hand.
The top's M7 grid carries the current of all eight partitions besides its own, about 314 mW in
all, to each partition's supply pins. That is eight times the partition's current over longer
straps, so the top takes the larger share, 1.5%, and the sum stays at 2% on each rail.

The port budgets below are the external delays at the top-level ports, as shares of the
clock period, so they hold at both revisions. Ports are driven by ``BUFx2_ASAP7_75t_R``.

.. list-table:: Top-level port budgets
   :header-rows: 1
   :widths: 28 22 16 16 18

   * - Ports
     - Share of period
     - 870 MHz
     - 900 MHz
     - Load
   * - ``gs_*``, ``sp_*`` (projection unit adjacent)
     - 40.05% of ``clk_core``
     - 460 ps
     - 445 ps
     - 4 fF
   * - ``rc<n>_*``, ``rt_*`` (across a channel)
     - 49.95% of ``clk_core``
     - 574 ps
     - 555 ps
     - 10 fF
   * - ``axi_*``
     - 45.0% of ``clk_axi``
     - 1,034 ps
     - 1,000 ps
     - 4 fF
   * - ``scan_*`` in mode ``func``
     - 40% of ``clk_core``
     - 460 ps
     - 444 ps
     - 4 fF
   * - every port in mode ``shift``
     - 40% of 5,000 ps
     - 2,000 ps
     - 2,000 ps
     - 4 fF

Floorplan
---------

Partition
~~~~~~~~~

The partition is about 150 x 98 um with horizontal rows. The master is drawn for the left
column of the top, with the spine on its right edge.

::

    y=98  +----------------------------------------------------------------------+  scan pins
          | B0 |ch| B1 | B2 |ch| B3 | B4 |ch| B5 | B6 |ch| B7  |return|  table  |
          |           bank row, about 99 um                     |logic |  64x256 |
          |                                                     |      |         |
          |                     sorter                          |      +---------+
          |                                                                      |  spine edge
          | output                                                               |
          | buffer                                                               |
    y=0   +----------------------------------------------------------------------+
           render pins                                                     x=150

The eight list banks stand along the top edge as four mirrored pairs. The two banks of a
pair face their pin edges across a shared channel of about 8 um, and the pairs stand back to
back. The table SRAM stands apart from the row, at the spine end of the top edge, with its
pin edge turned toward the bank row and at least 15 um of return logic in between. The
sorter sits under the banks, and the output buffer at the bottom-left beside the render
pins. The placer places the rest of the logic.

.. list-table:: Partition pins
   :header-rows: 1

   * - Pins
     - Edge
   * - ``bc_*``, ``sp_*``, ``rt_*``, ``tr_*``, ``cfg_*``, ``st_*``, ``rst_n``, ``part_id``
     - right (spine) edge
   * - ``clk_core``
     - right edge, at mid-height
   * - ``rc_*``
     - bottom edge, left end
   * - ``scan_*``
     - top edge

Top
~~~

The top is an L with a bounding box of about 470 x 431 um. The notch at the top right, about
130 x 371 um (24% of the box), is left for the projection unit.

::

    y=431 +-------------------------------+  scan ports
          |  E6  |     |  E7  |           |
          |  E4  |spine|  E5  |   notch   |
          |  E2  |     |  E3  |           |
          |  E0  |     |  E1  |           |
    y=60  |      |     |      +-----------+  gs_*, sp_* on this edge
          |      |     |      | top region|  axi_* at the right end
    y=0   +------+-----+------+-----------+
          x=0   155   185    340         470

The vertical arm holds the partitions as a 2 x 4 array, E0 and E1 in the bottom row and E6
and E7 in the top row. Even-numbered partitions stand in the left column in orientation N,
and odd-numbered ones in the right column in orientation FN (mirrored about the vertical
axis), so that both columns turn their spine edges to the spine. A 30 um spine runs between the columns and carries the broadcast, the return
bus, spill collection, the table reads, the reset pipeline and the clock trunk with their
pipeline registers. The rows are separated by 8 um channels. A 10 um channel runs along the
bottom edge, and the other outer margins are 5 um. The top region at the foot of the L holds
the input skid, the quantizer, the broadcast source and the AXI4-Lite slave with its
registers. The spill merge and the overflow counters sit at the spine base.

.. list-table:: Top regions
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - Left column, E0, E2, E4, E6
     - 5 to 155
     - 10, 116, 222 and 328, each 98 high
   * - Spine
     - 155 to 185
     - 0 to 431
   * - Right column, E1, E3, E5, E7
     - 185 to 335
     - as the left column
   * - Bottom channel
     - 0 to 340
     - 0 to 10
   * - Top region (foot)
     - 340 to 470
     - 0 to 60
   * - Notch
     - 340 to 470
     - 60 to 431

The top may cross a partition only on M7, which is vertical, so the bottom channel is the top
region's only way to the spine.

.. list-table:: Top pins
   :header-rows: 1

   * - Pins
     - Edge and position
   * - ``rt_*``
     - bottom edge, from the outer corner (0, 0) under the left column
   * - ``rc0_*``, ``rc2_*``, ``rc4_*``, ``rc6_*``
     - left edge, each at its partition's render pins
   * - ``rc1_*``, ``rc3_*``, ``rc5_*``, ``rc7_*``
     - bottom edge under the right column, carried down on M7 over the partitions below
       and buffered in the row channels
   * - ``clk_core``, ``clk_axi``, ``rst_core_n``, ``rst_axi_n``
     - bottom edge at the spine base
   * - ``gs_*``, ``sp_*``
     - notch edge of the top region (y = 60)
   * - ``axi_*``
     - right end of the foot (x = 470)
   * - ``scan_*``
     - top edge of the vertical arm (y = 431)

Partitions route on M1 to M6 and take their supply from M6 straps. The top routes up to M7
and lays M7 straps over the whole L.

Clocks
------

``clk_core`` enters at the spine base and runs up the spine as a trunk. Each partition's
clock pin sits at mid-height of its spine edge, so a tap of the trunk reaches the two
partitions of a row with equal branches. The partitions use ``clk_core`` only.

``clk_axi`` is the chip's divide-by-two of ``clk_core``, and each of its rising edges is
aligned with a rising edge of ``clk_core``. The constraints define it as a generated clock at
its port, divided by two from ``clk_core``, so paths between the two domains are timed as
synchronous at one core period and need no synchronizer. The ``axi_*`` ports are budgeted
against ``clk_axi``. No multicycle path is declared between the domains. ``clk_axi`` clocks
only the AXI4-Lite slave and the settings registers in the top region.

The modes are ``func`` and ``shift``, and each is set by case analysis on ``scan_en`` and
``scan_mode`` (both 0 in ``func``, both 1 in ``shift``). In ``shift`` both clock ports carry
the 5 ns tester clock in phase. Capture runs at that clock, so the capture paths are
functional paths at a longer period and need no separate mode.

Port stages of the top
~~~~~~~~~~~~~~~~~~~~~~

Two streams enter the top straight into registers. The return ingress holds each return word
in its corner register (``u_return_ingress.corner_data``, 268 flops at the outer corner) and
then in its spine-base register (``part_data``, 268 flops), which drives all eight partitions.
The input skid holds up to two Gaussians in its entries (``u_input_skid.g_entry[0]`` and
``[1]``, 121 flops each) beside the Gaussian pins. Each of these registers sits behind a clock
gate of its own.

.. list-table:: Gates of the port stages
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Test enable
   * - ``u_return_ingress.u_corner_gate``
     - ``corner_data``, 268
     - ``rt_valid`` and ``rt_ready``
     - ``scan_en``
   * - ``u_return_ingress.u_spine_gate``
     - ``part_data``, 268
     - the corner's valid flop
     - ``scan_en``
   * - ``u_input_skid.g_entry[i].u_gate``
     - ``g_entry[i].value``, 121 each
     - ``gs_valid``, ``gs_ready`` and the write pointer
     - ``scan_en``

``gs_ready`` and ``rt_ready`` are their flops ANDed with the core's reset line, so both are low
from the edge before the first clearing edge of a core reset, no gate opens in reset and no
transfer is taken on an edge that clears the logic behind the port. The data registers have
no reset and are read only behind their valid bits. An AXI reset does not reach either unit.
The AXI readies follow the AXI reset line in the same way.

The budgets of both streams (Gaussian 40.05% and return 49.95% of the period as maximum input
delay, 0 as minimum) are counted from the mean clock arrival of the top's ``clk_core``
registers. Sign-off's constraints helper names as the ``-reference_pin`` the register whose
arrival lies nearest that mean at its worse corner, so the register is not exactly at the mean
at FF (6.5 ps before it on release 1.0), and each timing run picks it anew on its own wires. The
flow reads the constraints after the wires at each stage, as sign-off does.

Hold at a port
^^^^^^^^^^^^^^

The data at a pin may change as the reference register's clock edge arrives, at its early
arrival, and the port register is checked at its late arrival. The timer credits no common
path between an input delay's reference register and the capturing register, so the 5%
derate parts the two by about 10% of the whole latency, 27 ps at FF. This is a pessimism of the
reference method, not of the budget. On release 1.0's worst return path at FF
(``rt_data[136]`` into ``corner_data[136]``) the reference register's early arrival is
247.1 ps and the corner register's late arrival 306.7 ps, and the 8 ps uncertainty and 7.5 ps
hold time bring the data's required delay to 75.1 ps. The input buffer gives 16.2 ps, so the
layout added four hold buffers and left 8.6 ps.

A port register at the mean would still need a data delay of about 54 ps at FF: 27 ps of
derate, 8 ps of uncertainty, 6 to 8 ps of hold time and the route stage's 12 ps margin. The
input buffer gives some 16 ps, which leaves about three hold buffers on each data bit. A port
register whose late edge meets the reference register's early edge needs about one.

.. list-table:: Clock arrival of the port registers against the mean, release 1.0
   :header-rows: 1

   * - Registers
     - SS
     - FF
     - Worst hold at FF
   * - mean of the 6,934 ``clk_core`` registers of the top
     - 442.2 ps
     - 266.6 ps
     -
   * - ``corner_data``, behind its gate
     - +23.6 ps
     - +20.8 ps
     - 8.6 ps
   * - skid entries, behind their gates
     - -3.0 ps
     - +3.8 ps
     - 25.2 ps

Release 1.0 has 1,888 hold buffers on these paths: 1,233 on the return bits, 654 on the
Gaussian bits and one on another port. The return register's gate, 20.8 ps late, accounts for
one or two buffers a bit. The Gaussian bits carry more than the skid's arrival asks for,
because the hold repair pads on the global routes' estimate, which put the gated branch later
than the routed wires, and a chain on a Gaussian pin serves both entries.

Port branches
^^^^^^^^^^^^^

On the main tree the corner gate hangs on a branch that climbs the spine and comes back to the
outer corner, and the tree builder balances a gate's register branch only on its estimate. The
clock tree stage therefore takes the return ingress's two gates off the main tree onto a branch
of their own (``port_branches`` in ``flow/binner/clock_stages.tcl``). The branch starts at a root
buffer on the clock port's net, the tree builder builds it out to the two gates, and the stage
adds or takes out delay stages behind the root until the corner register arrives at its aim on
the placement's estimate. The delay stages
that balance the partitions with the top are built next, on the clock port's net in front of
every load but the partition trunk, so they delay the branch's root with the rest of the top.
The route stage brings the branch to its aim again on the global routes, before hold is
repaired. Its second detailed routing, after the repairs on the extracted wires, routes the
signal nets again and leaves the clock nets as the first routing drew them, so the clock that
the repairs were timed on is the one that the layout keeps (run 18).

The aim is the registers' mean at FF less 10% of it, where the corner register's late edge
meets the reference register's early edge. Both ingress registers share the branch, so the
corner-to-spine path keeps its clock in common. The spine register drives the partitions'
return pins, which E0 and E1 have within about 100 um of it, and an earlier clock costs that
path hold at FF. The aim is judged on the estimate, with a tolerance of 5 ps, and taken against
the mean once in each flow stage, before the branch moves. In four layouts whose second
routing drew the clock nets again, the extracted wires clocked the branch 8 to 11 ps later than
the global routes' estimate; run 17 found the cause, the branch's root wire, which the second
routing drew 6 fF longer. With the clock wires kept (run 18), sign-off's wires clock the
branch 3.9 ps before its aim at FF. Aiming 10 ps earlier
on that estimate (run 14l) left the routing of two of the spine's return nets over the
partitions open, so the aim stays as it is. At SS the branch arrives nearer the mean than 10%
before it, because its delay stages slow more from FF to SS than the main tree, so hold at SS
also binds on these paths. The route stage repairs it at both corners, and gives the corner
registers 10 ps more hold uncertainty than the rest (``port_hold_extra``), the loss that the
second routing and the flat timing took from them at SS in run 15. Runs 15 to 17 drew the
clock nets again in the second routing, which took most of that loss; run 18 keeps them and
keeps the 10 ps too.

The skid's gates stay on the main tree, which clocks them within 4 ps of the mean. On a branch
of their own, aimed at the mean, the extracted wires clocked them 12 to 16 ps earlier than the
estimate, and the quantizer's first stage, which they feed on the main tree, paid for that with
hold buffers (*Port clocking of the top* in ``runs/``).

Enable timing
^^^^^^^^^^^^^

A gate's enable is checked at the gate's clock pin, which the reference method reads early,
against a launch at the reference register's late arrival. At SS, with the 5% derate and the
gate's pin some 40 ps ahead of its registers, the return enable has about 485 ps at 870 MHz
and 465 ps at 900 MHz for the input buffer, an AND with ``rt_ready`` and the gate's setup,
about 160 ps in all. The Gaussian enable has about 573 ps and 550 ps. The return branch clocks
its gates some 30 ps earlier at SS than the main tree did, which the margin covers. The spine gate's
enable and the skid's write-pointer decode start at flops and have a whole cycle.

Scan
^^^^

In shift mode ``scan_en`` opens every gate through its test enable, and each flop's scan
multiplexer takes the chain. The port stages' flops are on the top's ``clk_core`` chains like
any other, and the stitch joins consecutive flops under one leaf. The return branch changes
the hops into and out of the ingress's flops, which the route stage's hold repair covers.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are active low. Each is sampled by two plain flops in its
domain, so both assertion and release are synchronous. Every other flop has a synchronous
reset, because no ASAP7 scan flop has a reset pin. The core reset then passes a two-stage
register pipeline in the spine, and all ``clk_core`` registers of both levels see it in the
same cycle. In ``scan_mode`` the synchronizers are held out of reset.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Minimum
     - Synchronizer
     - Spine pipeline
     - Clearing edge
     - Margin
   * - ``rst_core_n``
     - 6 core cycles
     - 2
     - 2
     - 1
     - 1
   * - ``rst_axi_n``
     - 4 AXI cycles
     - 2
     -
     - 1
     - 1

The synchronizer and pipeline flops have no reset and can start in any state. The pin must
therefore stay low until the assertion has passed through all of them and every register has
been cleared on one edge. A single clearing edge drains all pipelines, because the registers
reset synchronously. The extra cycle covers a first stage that samples the pin just after it
falls.

A core reset alone clears the core side of both levels, including the working copy of the
settings. While it lasts, ``gs_ready`` and ``rt_ready`` are low and ``sp_valid`` and the
``rc<n>_valid`` outputs stay low. The AXI registers keep their values, and a counter or table read
waits until the core leaves reset. An AXI reset alone clears the settings registers and the
AXI4-Lite handshakes, whose ready and valid outputs drop, and returns ``CTRL.COMMIT`` to 0.
The core goes on binning and draining with the working copy that it holds. *Ports and
registers* gives the full outcome of each case.

Render cores and their return path must be reset with ``rst_core_n``, and held until no return
word for a list sent before the reset can arrive. Such a word would otherwise be counted
against a list of the new pass. The testbench resets its render-core models with the binner.

Scan
----

Scan flops replace every flop except the first stage of each reset synchronizer. A partition
has 8 chains of at most 600 flops. The top has separate chains for each clock domain, chains 64 to
75 on ``clk_core`` and chains 76 to 78 on ``clk_axi``, so that its 8,150 flops (first synthesis)
also sit on chains of at most 600. At the top, ``scan_in`` and ``scan_out`` are 79-bit buses,
and chain 8p + c is chain c of partition p. Clock gates are
``ICGx1`` cells behind a wrapper, with the test enable on ``scan_en`` so that gated flops
shift. Chains are stitched by location after a first global placement to keep their wiring
short.

A partition needs about 4,100 flops (the 256 fill counts alone take 1,024), so its chains
come to about 515 flops each. This count is an estimate until the first synthesis.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Per partition
     - In all
     - Size (um)
     - Area (um2)
     - Use
   * - ``fakeram7_256x32``
     - 8
     - 64
     - 8.36 x 42.0
     - 351.1
     - list bank, slot k of every list in bank k
   * - ``fakeram7_64x256``
     - 1
     - 8
     - 33.25 x 46.8
     - 1,556.1
     - transmittance table, one word per tile in 16 of its words

Sizes are taken from the kit's LEF. The kit has a simulation model of the 256x32 but only a
black box of the 64x256, so the project writes the model of the 64x256. Both macros have
typical-only Liberty views, so all SRAM timing figures in this project is an estimate. Each
macro is instantiated behind a wrapper.

Slices per pass
---------------

``NUM_SLICES`` sets the lists of a partition (16 per slice), the fill counts and the slice
registers, and it drives the partition's size more than anything else. The specification
accepts 12 to 16. The value is set once in the package ``bin_pkg``, because a hardened
partition is instantiated with no parameter override, and it is chosen to come nearest
24,000 cells per partition. The package holds 16 today, and the choice is recorded with the
first synthesis in ``runs/``.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Size
     - Value
     - Set by
   * - Intake queue
     - 8 entries
     - credit round trip of about 6 cycles
   * - Spill buffer at the spine base
     - 8 credits a partition
     - the same round trip
   * - Output buffer
     - 16 entries behind the head register
     - 5 entries still reserved at a decision plus a list of 8
   * - Return pin to drain decision
     - 4 to 5 cycles
     - limit of 7 cycles
   * - Drain decision to render port
     - 5 cycles
     - bank read, bank registers, two sorter stages, port register
   * - Bank row
     - about 99 um of 150 um
     - 8 banks and 4 pin channels
   * - Table pin edge
     - 521 pins on 46.8 um
     - at least 15 um of logic in front of it
   * - Partition utilization
     - 53%
     - macros take 30% of the core
   * - Bottom channel
     - about 150 nets
     - about 450 tracks
   * - Spine at its base
     - about 980 nets
     - about 1,350 vertical tracks
   * - E7 render path
     - 460 to 510 ps
     - 523 ps left at 1,111 ps

Intake queue and spill credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word leaves the top's broadcast register in cycle 0, is held by the spine register in
cycle 1 and by the partition's input register in cycle 2, and enters the queue in cycle 3. If
it leaves the queue at once, its credit is in the partition's credit register in cycle 4 and
in the spine register in cycle 5, and the top's counter takes it at the end of that cycle.
The credit can be spent again in cycle 6, so a partition needs 6 entries to take a word each
cycle. The queue has 8, which leaves two cycles of margin. Spill words cross the same
registers in the other direction, so the 8 credits for each partition's buffer at the spine
base let one partition spill a word each cycle while the others are quiet.

Output buffer
~~~~~~~~~~~~~

The drain reserves room in the output buffer for a whole list when it decides to send it. The
buffer has 16 entries behind the head register that drives ``rc_*``, and an entry's room is
free for a decision from the second cycle after the entry moves into the head register. With
``rc_ready`` high, the first entry of a list decided in cycle d moves into the head register at
the end of d + 4 and its room is free from d + 6, so one-entry lists sent back to back hold 6
entries at once. To start the next list with no gap, its decision must come 5 cycles before its
first entry is offered. The entries offered in the decision's cycle and the four after it still
hold their room then, so a list of 8 brings the reservation to 13. Both cases fit in 16 with
room to spare. The buffer can be laid out as two 8-entry halves, but it is managed as one FIFO
whose entries are reserved by list length, not as one buffer per list.

Return path
~~~~~~~~~~~

A return word at the pin in cycle c is held by the pin register at the outer corner in
c + 1, by the spine register in c + 2 and by the partition's input register in c + 3. It is
compared with the threshold in that cycle, and the tile's mask flops take the result at its
end. The drain decision sees the word in c + 4, or in c + 5 if the upper rows need one more
spine register, against the limit of c + 7.

Drain to render port
~~~~~~~~~~~~~~~~~~~~

The decision in cycle d gives the banks their address, and the banks read at the end of d.
The bank output registers take the eight entries at the end of d + 1, the two sorter stages
take three compare layers each in d + 2 and d + 3, and the sorted entries are written into the
output buffer. The buffer's head register, which drives ``rc_*``, is loaded at the end of
d + 4, and the first entry is offered in d + 5. The sorter therefore gets two register stages,
not three. The drain finds the next live, non-empty list with a priority encoder, so skipping
empty lists and dead tiles costs no cycle.

Bank row and table
~~~~~~~~~~~~~~~~~~

Eight banks and four 8 um channels take 8 x 8.36 + 4 x 8 = 98.9 um, so the row is about 99
um long with the pairs back to back. The table's 521 signal pins sit on its 46.8 um edge. To
leave that edge they need 10.7 um of vertical tracks at full use (M3 at 36 nm and M5 at 48 nm
give 48.6 tracks per um), or about 14 um at the usual derating, which is more than a 10 um
plain channel gives. With the table at the spine end, 150 - 99 - 33.25 = 17.75 um of logic
stands between the row and the table's pin edge, which meets the 15 um required.

Utilization
~~~~~~~~~~~

Utilization is counted as standard cells, taps and macros over the core. The macros of a
partition take 8 x 351.1 + 1,556.1 = 4,365 um2, which is 30% of a 150 x 98 um core
(14,700 um2). At 53% this leaves about 3,430 um2 for standard cells and taps. An estimated
4,100 scan flops at 0.36 um2 and 20,000 other cells at about 0.09 um2 come to about
3,300 um2, so 53% is close to what 24,000 cells need. These figures are estimates until the
first placement.

Bottom channel and spine
~~~~~~~~~~~~~~~~~~~~~~~~

Because the spill merge sits at the spine base, the channel under E1 carries only the merged
spill stream (46 nets with its handshake), the broadcast word and valids (59), the credits (8)
and one shared read path for counters and tables with a few control and status nets (about
45). That is about 150 nets against about 450 horizontal tracks in 10 um (M2, M4 and M6 at
about 70% use). The return bus, about 270 nets, runs under E0 from the corner to the spine base
and shares that part of the channel with nothing else.

At its base the spine carries the per-partition nets of all eight partitions (about 81 each,
mostly spill words and table read data) and about 330 shared nets (broadcast, return, table
address, reset). That is about 980 nets against about 1,350 vertical tracks in 30 um (M3, M5
and M7 at about 70% use). If the first top placement shows congestion there, the table read
data can be merged row by row before it reaches the base.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The spine registers stand at each row beside the partitions' pins, so each spine-side port
of a partition is a short path to or from a top register. The long runs up the spine are
register to register inside the top and have a whole cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Ports
     - External delay
     - 870 MHz
     - 900 MHz
     - Left to the partition at 900 MHz
   * - Inputs from spine registers (``bc_*``, ``sp_credit``, ``rt_*``, ``tr_req``,
       ``tr_addr``, ``cfg_skip``, ``rst_n``, ``part_id``)
     - 30%
     - 345 ps
     - 333 ps
     - 745 ps
   * - Outputs to spine registers (``bc_credit``, ``sp_*``, ``tr_ack``, ``tr_data``,
       ``st_*``)
     - 30%
     - 345 ps
     - 333 ps
     - 745 ps
   * - ``rc_valid``, ``rc_last``, ``rc_end``, ``rc_data``
     - 80%
     - 920 ps
     - 889 ps
     - 189 ps
   * - ``rc_ready``
     - 75%
     - 862 ps
     - 833 ps
     - 245 ps
   * - ``scan_*`` in mode ``shift``
     - 40% of 5,000 ps
     - 2,000 ps
     - 2,000 ps
     - 2,967 ps

The render outputs must be driven straight from flops. Their 80% leaves the partition about
190 ps from its clock pin to the port, and the other 30% of the period above the top's 49.95%
pays for the run through the top. ``rc_ready`` enters the top at a far pin and crosses it, so
it gets an input delay of 75% and may drive only the output buffer's head register and read
pointer.

The rc_ready path
~~~~~~~~~~~~~~~~~

``rc<n>_ready`` is the partition's worst setup path at sign-off. The render core takes 49.95%
of the period to the top's port, the top 25.05% from its port to the partition's pin, and the
partition the last 25%, from its pin through the input buffer and five gates to the output
buffer's counters (``buffer.count``, ``buffer.rc_end``). At the base revision's sign-off, at
the slow corner, the partition's part reads as follows.

.. list-table:: rc_ready in the partition at the slow corner
   :header-rows: 1

   * - Item
     - 870 MHz (1,149.4 ps)
     - 900 MHz (1,111.1 ps)
   * - Input delay, 75% of the period
     - 862.0 ps
     - 833.3 ps
   * - Pin to register (buffer, hold buffer, five gates)
     - 179.2 ps
     - 179.2 ps
   * - Capture clock 38.7 ps before the budget's reference register
     - 38.7 ps
     - 38.7 ps
   * - Setup time and uncertainty
     - 65.4 ps
     - 65.4 ps
   * - Slack
     - +4.1 ps
     - -5.5 ps

The partition's 25% shrinks by 9.6 ps from 870 to 900 MHz, and the top's 25.05% by the same,
which leaves the top's own stretch at about +3 ps from its +12.9 ps at 870 MHz. The five gates
are low-Vt cells of small size, and a swap to SLVT gains more than the 5.5 ps that the upper
bin asks, so the ECO can close the path by threshold voltage and sizing alone, and the design
is not changed for it. Its first round swapped four of the gates to SLVT and the two hold
buffers on the path from RVT to LVT, and the partition then met setup by +16.2 ps at the
upper bin's sign-off (run 10).

E7 render path
~~~~~~~~~~~~~~

The render port of E7 runs about 330 um on M7 from the top row down to the bottom edge. At
1,111 ps, 523 ps are left after the 555 ps port budget and the 33 ps uncertainty, and the path
from E7's output flop to the pin is estimated at 460 to 510 ps. The path is measured at the
first top placement. If it fails, the fallback is a register slice in a row channel.

Hold margins of the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's route stage repairs hold on the global routes with a 12 ps margin, routes in detail,
extracts, pads the endpoints under 16 ps and routes every signal net again (from release 1.1
the clock nets keep their first routing). The table gives the loss of
hold slack by endpoint (earlier less later, in ps) on run 8's layout, the frozen base top
(``build/binner``), from the estimate on the flow's guides to the first routing's extraction
(``6_route.spef``), the final one (``final.spef``) and sign-off's. Near rows keep the endpoints
below the margin plus one hold buffer (12 ps at FF). You can repeat it with
``make hold-margins``.

=============================  ====  ======  =====  =====  ====  ====  ======  =====  =====  =====  =====
Step                           Ends  Count   Worst  99.9%  99%   95%   >0      >5     >10    >12    >16
=============================  ====  ======  =====  =====  ====  ====  ======  =====  =====  =====  =====
Estimate to flow, FF           all   19,851  91.6   56.4   36.0  16.6  9,266   3,517  2,163  1,619  1,031
Estimate to flow, FF           near  3,255   12.2   7.8    3.1   0.8   846     11     1      1      0
Estimate to first routing, FF  near  3,254   7.3    4.2    1.7   0.5   716     2      0      0      0
Flow to sign-off, FF           all   19,851  14.1   10.2   7.6   5.6   15,980  1,424  21     3      0
Flow to sign-off, FF           near  6,467   8.6    7.9    6.6   4.7   6,253   250    0      0      0
First routing to sign-off, FF  near  6,189   17.9   16.9   7.8   3.1   5,327   238    45     40     16
=============================  ====  ======  =====  =====  ====  ====  ======  =====  =====  =====  =====

Near the margin the estimate loses at most 7.3 ps to the first routing, where the routed repair
takes over, so 12 ps covers that step with 4.7 ps to spare. On the final wires one endpoint
(``u_axi_regs.read_word[7]`` from ``axi_araddr[9]``) loses 12.2 ps, 0.2 ps past the margin, and
keeps 8.6 ps. Sign-off's extraction reads the final wires at most 14.1 ps lower, so 16 ps covers
that step with 1.9 ps to spare. It does not cover the step that it is applied to. Across the
second routing of every net, 16 near endpoints lose more than 16 ps (up to 17.9 ps) from the
first routing to sign-off, all of them input-port paths whose budgets refer to a register that
each timing run picks anew. Every endpoint that loses more than its margin keeps at least 8.6 ps
at FF. At SS the losses reach 134.8 ps from the estimate to the flow and 28.4 ps from the flow
to sign-off, but no endpoint comes within 32 ps of zero, so SS sets neither margin.

The netlist between the hold repair and the detailed route was not saved, so the estimate is
taken on the final netlist, from the guides written after the routed repair. The first routing's
rows leave out 156 endpoints on paths through nets that this repair split, and TT was not timed.
The sign-off rows are the flow's timer on sign-off's SPEF, which agrees with sign-off within
0.5 ps on 97% of the register endpoints but reads the output ports about 40 ps lower at FF.

Throughput
----------

Each partition takes one tile entry a cycle and sends one sorted entry a cycle when nothing
stalls it. The testbench's sustained workload (``test=workload``) measures this and prints
two figures, each of which must be at least 990.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ``intake_per_kcycle``
     - tile entries taken per 1,000 cycles by a partition while its intake queue is not empty,
       mean over the eight partitions
   * - ``drain_per_kcycle``
     - sorted entries sent per 1,000 cycles by a partition while it has a live, non-empty list
       left in the pass that it drains and its render port is ready, mean over the eight
       partitions

The testbench prints them as ``FIGURE intake_per_kcycle N`` and ``FIGURE drain_per_kcycle N``,
measured at the ports. Because the banks hold one pass, a partition takes no entry while it
drains, so the workload sends each pass only after every partition has sent the previous pass's
end beat. The intake queues are then empty during every drain, and the cycles in which a queue
is not empty are binning cycles. The workload keeps ``sp_ready`` and all ``rc<n>_ready`` inputs
high, and its render-core models return each list's word within a few cycles. The same run gives the switching activity for the power
analysis. The run with back-to-back one-entry lists (``test=one_entry``) also prints
``drain_per_kcycle``.

Spill summary bit
-----------------

Release 1.2 adds ``STATUS[10]`` SPILLED, so that software can learn from one register read
whether any list spilled in a pass. Without it, the driver reads the eight ``OVERFLOW[p]``
counters, and each read crosses to ``clk_core`` and back by the four-phase handshake. *Ports
and registers* (*Counters and tables*) gives the exact rule, and the testbench checks it.

Logic
~~~~~

The bit is one flop in ``clk_core`` in the event counters, beside the counters that it
summarizes, on the core reset of the top (``top_rst_n``):

.. code-block:: text

   spilled_next  = top_rst_n & (any_overflow | (spilled & !counter_clear))
   any_overflow  = OR of overflow_increment[0..7]
   counter_clear = clear_request & !clear_acknowledge

``overflow_increment[p]`` is the spill merge's register that makes ``OVERFLOW[p]`` count, so
the bit is set at the edge at which a counter takes its increment. ``counter_clear`` is the
one-cycle clear from the core side of the register crossing, which also clears the counters.
``clear_request`` is the AXI register that asks for a CLEAR and stays high for at least two
core cycles, and ``clear_acknowledge`` follows it one core cycle later, so their AND is high for
exactly one core cycle.

The AXI slave reads the flop directly into ``STATUS[10]``, as it reads ``core_in_reset`` into
``STATUS[9]``. The path crosses from ``clk_core`` to ``clk_axi`` with no synchronizer, because
the two clocks are synchronous (*Clocks*), and is timed as a single-cycle path of ``clk_core``
at its tightest, from a core edge between two AXI edges to the next AXI edge. The AXI reset
does not reach the flop, so an AXI reset alone leaves the bit as it is.

The RTL adds the flop and its output to ``event_counters``, a status input to ``axi_regs`` and
the net between them in ``binner``.

Layout
~~~~~~

The bit is synthesized and laid out with the rest of the top. Release 1.2 added it to release
1.1's routed top by a scripted functional ECO instead, with every start cell left in place
(``eco/spill_bit``, run at commit f9cb0ed, and the run record *Spill bit by functional ECO*).
From release 1.3 both levels are laid out from their RTL, so that ECO is no longer needed.

RTL freeze
----------

The RTL was frozen in commit 189f183. The first full pass to GDS and sign-off, in its run
record, asked for no RTL change: the partition signs off as it is, and what the top still
missed lay in its layout. From the freeze on, a change to ``rtl/`` needs a reason from a report,
a review row or a failing test, written in its commit message, and CI runs code coverage
beside the mutants.

For release 1.1 the top's RTL is frozen again at commit 0894a82. Its one change since 189f183
makes ``gs_ready``, ``rt_ready`` and the three AXI readies follow their domain's reset line,
because they took a transfer on the edge that cleared the logic behind them (review row 15).
The partition's RTL is unchanged. The netlist,
floorplan, pins and clock tree freeze later, at netlist freeze, before the timing ECO of the
upper bin.

For release 1.2 the top's RTL is frozen again at commit a29f42b, whose one change is
``STATUS[10]`` SPILLED (*Spill summary bit*): the driver asked for one register that tells
whether a pass spilled, in place of eight reads that cross to ``clk_core``.

For release 1.3 the partition's RTL is frozen again at commit 40a1a22, whose one change mends
the drain's tile order: an issued list also clears the lower lists of its slice row, which the
drain passed over as dead, so that none of them is sent after a higher tile once ``CTRL.SKIP``
falls. The testbench's tile-order check failed on the old drain. The top's RTL stays as frozen
at a29f42b.

Netlist freeze
--------------

The netlist, floorplan, pins and clock tree of both levels are frozen as the flow builds them
at commit 5ae344a. The frozen databases are ``build/bin_engine/final.odb`` and
``build/binner/final.odb``, which ``make bin_engine-final binner-final`` rebuilds from that
commit, with the partition's routed views beside them. The final base run (run 9) signed them
off at 870 MHz from a clean checkout of that commit. From the freeze on, ``rtl/``,
``constraints/`` and the layout stages under ``flow/`` stay as they are, and the upper bin at
900 MHz is made from the frozen databases by the timing ECO alone (``eco/``), which may only
resize cells, swap their threshold voltage and add buffers. A change to the frozen design would
be a new base revision.

Release 1.1 is such a revision of the top. Its netlist, floorplan, pins and clock tree are
frozen as the flow builds them at commit 974db17, with the partition's databases
unchanged from 5ae344a. The top's stages up to the clock tree build the same databases as at
commit cc8679a; the two commits after it change the route stage alone, which keeps the vias
onto M1 pins inside the pins and the clock nets' first routing. The top's outline, pins, partition placements and grid are those of
release 1.0, and the upper bin's top is made again from the new frozen top by the timing ECO.

Release 1.2 kept release 1.1's netlist freeze and added the spill bit to its routed top by the
functional ECO.

Release 1.3 is a new base revision of both levels, laid out from the RTL. Its netlists,
placement and clock trees are frozen as the flow builds them at commit ee68be8. The
partition's floorplan places every pin from ``flow/bin_engine/pins.csv``, the pins of the
floorplan frozen at 5ae344a, so that the partition's abstract and the top's outline, pins,
partition placements and grid are those of releases 1.0 to 1.2. The upper bin is made again
from the new frozen bases by the timing ECO.

Release 1.0
-----------

Release 1.0 is commit 1e4ac01. Its release run (run 13), ``make signoff`` with
``SIGNOFF_FLAGS=--release`` on a clean checkout of that commit with an empty build folder,
gave SIGNOFF PASS for ``bin_engine``, ``binner``, ``bin_engine_900`` and ``binner_900`` with the
release bars, each against its committed record, and SIGNOFF STEPS PASS for the project's own
checks of both revisions. The base revision runs at 870 MHz and the upper bin at 900 MHz, made
from the frozen base by a timing ECO that touched 6 partition cells and no top cell.

Release 1.1
-----------

Release 1.1 changes the top alone: the readies that follow the reset line (review row 15), the
return ingress's clock branch (*Port stages of the top*), setup repair on the routed wires,
vias kept inside M1 pins and the clock nets' first routing kept through the second routing;
the upper bin's top then needs no ECO round. Its layouts were signed off with ``--record``
(run 18), and the records in ``runs/signoff.csv`` are the ones that its release run compares
against. Release 1.1 is commit 860f27e. Its release run (run 20, started at the beginning of a
session, and run 19 before it with the same figures), ``make signoff`` with
``SIGNOFF_FLAGS=--release`` on a clean checkout of that commit with an empty build folder, gave
SIGNOFF PASS for ``bin_engine``, ``binner``, ``bin_engine_900`` and ``binner_900`` with the
release bars, each against its committed record, and SIGNOFF STEPS PASS. Release 1.0 is the
earlier release.

Release 1.2
-----------

Release 1.2 added ``STATUS[10]`` SPILLED (*Spill summary bit*) to release 1.1's routed base top
by the functional ECO, and made the upper bin from the new base by the timing ECO, whose first
round also sized up the drivers of ``sp_data[32]``. It is commit f9cb0ed. Its layouts were
signed off in run 23, but it had no release run, and release 1.3 replaces it.

Release 1.3
-----------

Release 1.3 mends the drain's tile order (*RTL freeze*) and lays both levels out again from the
RTL, with the partition's pins from the frozen floorplan (*Netlist freeze*). The upper bin's
partition takes no round of the timing ECO, and its top's first round sizes up the drivers of
``sp_data[32]``. Its layouts were signed off with ``--record`` (run 24), and the records in
``runs/signoff.csv`` are the ones that its release run compares against. Release 1.3 is commit
eec2a9f. Its release run (run 25), ``make signoff`` with
``SIGNOFF_FLAGS=--release`` on a clean checkout of that commit with an empty build folder, gave
SIGNOFF PASS for ``bin_engine``, ``binner``, ``bin_engine_900`` and ``binner_900`` with the
release bars, each against its committed record, and SIGNOFF STEPS PASS.
