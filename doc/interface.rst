Ports and registers
===================

The binner takes projected Gaussians, sorts them into per-tile, per-slice lists and sends
each list, sorted near to far, to the render core that owns its tile. This page gives what
you see at the ports of both levels, ``binner`` and ``bin_engine``, and in the registers.
It is written so that you can build a testbench from it. Where two requests can meet on one
address or resource, the outcome is stated, or it is stated that the order is free.

Clocks and resets
-----------------

``clk_core`` runs at 870 MHz in the base revision and 900 MHz in the upper bin. ``clk_axi``
is the chip's divide-by-two of ``clk_core``. Every rising edge of ``clk_axi`` coincides with
a rising edge of ``clk_core``, so the two domains are synchronous and no crossing between
them has a synchronizer. In this page a *core cycle* is one ``clk_core`` period and an *AXI
cycle* is one ``clk_axi`` period (two core cycles).

All ports except the resets and ``scan_mode`` are sampled on the rising edge of their
clock. The AXI4-Lite ports belong to ``clk_axi``; every other port belongs to ``clk_core``.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Domain that it clears
     - Ports that drop ready or valid
   * - ``rst_core_n``
     - 6 core cycles
     - every ``clk_core`` register of the top and of all eight partitions: queues,
       fill counts, masks, word-valid bits, outstanding counts, credits, counters and the
       working copy of the settings
     - ``gs_ready``, ``rt_ready``, ``sp_valid``, ``rc<n>_valid``
   * - ``rst_axi_n``
     - 4 AXI cycles
     - every ``clk_axi`` register: settings, control, the AXI4-Lite handshakes
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``

Both resets are active low and are sampled by two plain flip-flops in their own domain, so
assertion and release are both synchronous. The core reset then passes a two-stage register
pipeline in the spine, and every ``clk_core`` register of both levels sees it in the same
cycle. If edge k is the first rising edge of ``clk_core`` that samples ``rst_core_n`` low,
every core register is cleared at edge k + 4 and at each edge after it until edge j + 3, where
j is the first edge that samples the pin high again. ``gs_ready`` and ``rt_ready`` follow the
reset line as well as their flops, so they are low from edge k + 3 and no transfer is taken on
an edge that clears the core. ``sp_valid`` and ``rc<n>_valid`` are low from edge k + 4. All of
them are still low at edge j + 4, so none of them is sampled high before edge j + 5. An AXI
reset works the same way with two stages: cleared from the second rising edge of ``clk_axi``
after the first one that samples ``rst_axi_n`` low, and released two AXI edges after the pin is
sampled high. ``axi_awready``, ``axi_wready`` and ``axi_arready`` drop one AXI edge before the
first clearing edge. The minimum lengths leave one cycle of margin for a first stage that
samples the pin on its edge, and cover the four-phase handshakes between the domains.

A reset of one domain alone leaves the other running:

* ``rst_core_n`` alone: the AXI registers keep their values. An AXI read of a counter or a
  transmittance table is held until the core domain leaves reset, and then returns the
  value after reset. Every other AXI access completes normally. ``STATUS.SPILLED`` is
  cleared with the counters.
* ``rst_axi_n`` alone: the core keeps binning and draining with the working copy that it
  holds. A read of a counter or table that was in progress is abandoned with no effect on
  the core. ``CTRL.COMMIT`` returns to 0, so no pass loads settings until software sets it
  again. ``STATUS.SPILLED`` and the counters keep their values.

A render core and its return path must be reset together with ``rst_core_n`` and held until
no return word for a list sent before the reset can arrive. A return word from before the
reset would otherwise be counted against a list of the new pass. The testbench checks this
rule by resetting its render-core models with the binner.

In ``scan_mode`` the reset synchronizers are held out of reset.

Data words
----------

.. list-table:: Gaussian, ``gs_data[127:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 127:121
     - reserved, ignored
   * - 120
     - ``last``: final beat of the pass
   * - 119:104
     - tile y max
   * - 103:88
     - tile y min
   * - 87:72
     - tile x max
   * - 71:56
     - tile x min
   * - 55:24
     - view depth, FP32
   * - 23:0
     - Gaussian id

Tile bounds are inclusive coordinates of 16 x 16-pixel screen tiles. A beat whose x min is
greater than its x max, or whose y min is greater than its y max, is *empty*. It carries no
Gaussian and is not counted, but its ``last`` bit ends the pass like any other beat. A pass
with no Gaussians is sent as a single empty beat with ``last`` set.

.. list-table:: Render entry, ``rc<n>_data[55:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 55:40
     - block-live mask of the tile, bit b for 4 x 4-pixel block b
   * - 39:36
     - slice
   * - 35:32
     - local tile index, ``ly * 4 + lx`` within the partition's group
   * - 31:24
     - fine key
   * - 23:0
     - Gaussian id

.. list-table:: Return word, ``rt_data[267:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 267
     - kill: the tile is dead whatever its transmittances
   * - 266:263
     - slice of the list that it answers
   * - 262:260
     - partition
   * - 259:256
     - local tile index
   * - 16b+15 : 16b
     - transmittance of block b, FP16, b = 0 to 15

.. list-table:: Spill word, ``sp_data[42:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 42:40
     - partition
   * - 39:36
     - slice
   * - 35:32
     - local tile index
   * - 31:24
     - fine key
   * - 23:0
     - Gaussian id

Normal operation
----------------

Passes
~~~~~~

A pass is the run of beats on ``gs_*`` up to and including the beat with ``last`` set. The
top loads its working copy of the settings (slice starts and scales, far depth, window
origin and threshold) when the first beat of a pass enters the quantizer, and only if
``CTRL.COMMIT`` is 1. It does so after the last beat of the previous pass has left the
quantizer, so every Gaussian of a pass sees one set of settings. After the last beat of a
pass the top sends an end-of-pass marker to all eight partitions, whether that beat was
kept, dropped or empty. The marker carries the pass's threshold, and each partition latches
it there, because a partition can trail the top by a pass or more.

Quantizing
~~~~~~~~~~

Settings are ``NUM_SLICES`` slice start depths ``start[s]`` and scales ``scale[s]`` (FP32),
the far depth ``far`` (FP32), the window origin ``(x0, y0)`` in tiles and the threshold
(FP16). ``NUM_SLICES`` is 16 in this build; it is read from ``ID``.

Each beat that is not empty is checked in this order:

1. Window. The bounds are clipped to the 16 x 8-tile window whose first tile is
   ``(x0, y0)``: ``cx_min = max(x_min, x0)``, ``cx_max = min(x_max, x0 + 15)``, and the
   same in y with ``y0 + 7``, computed without wrap-around. If either clipped range is empty
   the Gaussian is dropped and ``DROP_WINDOW`` counts it.
2. Depth. Depths and settings are compared as 32-bit unsigned integers, which orders
   non-negative FP32 values. A depth with its sign bit set or an exponent of 255 is out of
   range, and so is one below ``start[0]`` or at or above ``far``. Otherwise the slice ``s``
   is the highest index with ``start[s] <= depth``. An out-of-range Gaussian is dropped and
   ``DROP_DEPTH`` counts it.
3. Key. ``diff = depth - start[s]`` is truncated toward zero to 24 significant bits. The
   key is ``min(255, floor(diff * scale[s]))``, with the product taken exactly. Operands and
   differences below 2^-126 are taken as zero. A negative scale gives key 0 whatever its
   exponent. A positive scale with an exponent of 255 gives 255 when ``diff`` is not zero. A
   zero ``diff`` gives key 0.

Binning
~~~~~~~

The window holds 2 x 4 groups of 4 x 4 tiles. Group ``(gx, gy)`` belongs to partition
``gy * 4 + gx``. A kept Gaussian goes to every partition whose group it covers, and each
partition adds one entry ``{key, id}`` to the list of every covered tile of its group, tile
rows first in increasing y, tiles in increasing x. The list address is
``slice * 16 + tile``.

A list has eight slots, filled in arrival order. An entry that finds its list full leaves on
the spill stream instead. Entries of one partition reach its lists and its spill stream in
Gaussian order.

Draining
~~~~~~~~

When a partition has taken a pass's marker, and every list that it sent in the previous pass
has had its return word, it drains the pass. It clears every tile's block-live mask to
``FFFF`` and every word-valid bit, and takes the threshold that came in the pass's marker.
It visits slices 0 to ``NUM_SLICES - 1`` and, in each slice, tiles 0 to 15. It skips a list
that is empty and a list whose tile is dead, and once all 16 tiles are dead it skips the rest
of the pass. Each list that it does not skip is read in one cycle, sorted by key with ties in
slot order, and sent on ``rc<n>_*``, one entry a beat, with the tile's block-live mask at the
moment of that *drain decision*. ``rc<n>_last`` marks the list's final entry.

After the pass's last list, or at once when there is none, the partition sends one *end
beat* with ``rc<n>_end`` set, ``rc<n>_last`` clear and ``rc<n>_data`` zero. It carries no
entry and gets no return word. The render core uses it to finish the tile set of the pass
and start the next at transmittance 1.0.

The banks hold one pass, so binning of the next pass starts once the drain has read all
lists that it sends. It goes on while return words of the drained pass are still due.

Returns and the threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

The render core must return exactly one word on ``rt_*`` for each list that it receives, in
any order, once it has taken the list's last entry. The word for partition ``p`` is written
to that partition's table at the word of its tile, and compared with the pass's threshold as
it is written. Block ``b`` is dead when bits [14:0] of its transmittance, as an unsigned
integer, are below bits [14:0] of the threshold. The tile's mask becomes the old mask AND the
live blocks, or zero when ``kill`` is set, so a dead block stays dead for the rest of the
pass. A tile is dead when its mask is zero. ``CTRL.SKIP`` at 0 turns skipping of dead tiles
and slices off; their lists are then sent with a mask of zero. A ``CTRL.SKIP`` write acts on
every drain decision from the third core cycle after the edge that raises its ``axi_bvalid``,
and a drain keeps its slice and tile order whatever SKIP does.

A return word at the pin in core cycle ``c`` governs every drain decision from cycle
``c + 7`` on. With ``rc<n>_ready`` high and no entry of an earlier list still waiting in the
output buffer, the first entry of a list is offered on ``rc<n>_*`` exactly 5 core cycles after
its drain decision.

A partition counts lists outstanding: one more when the drain decides to send a list, one
less when its return word updates the mask. The next drain starts only when the count is
zero, so no return word can act on another pass.

Spilling
~~~~~~~~

Spilled entries of all partitions leave on ``sp_*``, each with its partition number. When a
partition takes a pass's marker it puts an end-of-pass word behind that pass's spilled
entries: ``sp_last`` is set, ``sp_data[42:40]`` is the partition and the other bits are zero.
So a receiver sees, for each partition, that pass's spilled entries and then its end word.
The order between partitions is free. The merge serves partitions round robin and sends at
most one word a cycle.

Throughput
~~~~~~~~~~

Each partition takes one tile entry a cycle and sends one sorted entry a cycle when nothing
stalls it. The skid takes one beat a cycle while every partition that the beat needs has room
in its intake queue.

Top-level ports, ``binner``
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``clk_axi``
     - in
     - 1
     - AXI4-Lite clock, ``clk_core`` divided by two
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - AXI reset, active low
   * - ``gs_valid``, ``gs_ready``
     - in, out
     - 1, 1
     - Gaussian handshake
   * - ``gs_data``
     - in
     - 128
     - Gaussian word
   * - ``sp_valid``, ``sp_ready``
     - out, in
     - 1, 1
     - spill handshake
   * - ``sp_last``
     - out
     - 1
     - end-of-pass word of the partition in ``sp_data[42:40]``
   * - ``sp_data``
     - out
     - 43
     - spill word
   * - ``rc<n>_valid``, ``rc<n>_ready``
     - out, in
     - 1, 1
     - render handshake of partition n, n = 0 to 7
   * - ``rc<n>_last``
     - out
     - 1
     - final entry of a list
   * - ``rc<n>_end``
     - out
     - 1
     - end beat of a pass
   * - ``rc<n>_data``
     - out
     - 56
     - render entry
   * - ``rt_valid``, ``rt_ready``
     - in, out
     - 1, 1
     - return handshake; ``rt_ready`` is low only in core reset
   * - ``rt_data``
     - in
     - 268
     - return word
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[12:0]``
     - in, out, in
     -
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[12:0]``
     - in, out, in
     -
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - shift enable, test mode; both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 79, 79
     - chain ``8p + c`` is chain c of partition p; chains 64 to 75 are the top's
       ``clk_core`` chains and 76 to 78 its ``clk_axi`` chains

Every valid/ready port follows the usual rule: a transfer happens on a rising edge where both
are high, a valid once raised stays high with its data steady until the transfer, and a ready
may rise and fall freely. A spill or render port whose ready stays low holds its partition.

Registers
---------

AXI4-Lite with a 13-bit byte address and 32-bit data. The slave ignores address bits [1:0].
It takes one write and one read at a time; AW and W may come in either order. Byte strobes
apply to writable registers. Bits that the table does not list read 0 and ignore writes. An
unmapped address, or a write to a read-only register, answers SLVERR, reads as 0 and changes
nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - rw
     - 0x2
     - [0] COMMIT: settings may load at a pass's first beat. [1] SKIP: skip dead tiles and
       slices. [2] CLEAR: write 1 to clear all counters; reads 0
   * - 0x004
     - ``STATUS``
     - ro
     -
     - [7:0] partition p idle. [8] top pipeline empty. [9] core domain in reset.
       [10] SPILLED: an entry has been counted in some ``OVERFLOW[p]`` since the last
       ``CTRL.CLEAR`` or core reset; reset 0
   * - 0x008
     - ``THRESHOLD``
     - rw
     - 0
     - [15:0] FP16 threshold
   * - 0x00C
     - ``WINDOW``
     - rw
     - 0
     - [15:0] x0, [31:16] y0, in tiles
   * - 0x010
     - ``FAR``
     - rw
     - 0
     - far depth, FP32
   * - 0x014
     - ``ID``
     - ro
     - 0x0810
     - [7:0] ``NUM_SLICES``, [15:8] number of partitions
   * - 0x040 + 4s
     - ``START[s]``
     - rw
     - 0
     - start depth of slice s, FP32; s below ``NUM_SLICES``
   * - 0x080 + 4s
     - ``SCALE[s]``
     - rw
     - 0
     - scale of slice s, FP32; s below ``NUM_SLICES``
   * - 0x100 + 4p
     - ``OVERFLOW[p]``
     - ro
     - 0
     - spilled entries of partition p
   * - 0x120
     - ``DROP_WINDOW``
     - ro
     - 0
     - Gaussians dropped outside the window
   * - 0x124
     - ``DROP_DEPTH``
     - ro
     - 0
     - Gaussians dropped for depth
   * - 0x1000 + 0x200p + 0x20t + 4w
     - ``TABLE``
     - ro
     -
     - partition p, tile t: block 2w in [15:0], block 2w + 1 in [31:16]

Partition p is idle when it holds no binned pass, is not draining, has no list outstanding, its
intake queue, tile expander, list writer and spill queue are empty, and every list and end beat
that its drain decided has been taken on ``rc<n>_*``. A partition holds a binned pass from
taking the pass's marker until its drain ends, so entries of a pass whose marker has not come
leave it idle once they are written. ``STATUS[8]`` is 1 when no beat is in the input skid, the
quantizer, the broadcast queue or the broadcast and spine registers, no return word is in the
ingress, and no spill word is at the spine base or on ``sp_*``.

Counters and tables
~~~~~~~~~~~~~~~~~~~

The counters are 32 bits wide, live in ``clk_core`` beside the spill merge and wrap from
``FFFFFFFF`` to 0. ``OVERFLOW[p]`` counts an entry of partition p when the merge selects it,
at most 4 core cycles before it can be offered on ``sp_*``. End-of-pass words are not
counted. ``DROP_WINDOW`` and ``DROP_DEPTH`` count in the quantizer.

A read of a counter or a table crosses to ``clk_core`` and back by a four-phase handshake, so
it takes several core cycles. It returns one value, taken in one core cycle between the AR
and R handshakes, with all 32 bits from that cycle. An increment in the same core cycle is not
included. A write of ``CTRL.CLEAR`` acts exactly once in ``clk_core``, although the AXI
register holds it for two core cycles. A counter cleared in the cycle of an increment holds
that increment afterwards, so no event is lost.

``STATUS.SPILLED`` summarizes the eight ``OVERFLOW[p]`` counters, so that software can learn
whether a pass spilled with one read that does not cross to ``clk_core``. It is a register in
``clk_core`` beside the counters:

* It is set at the end of every core cycle in which any ``OVERFLOW[p]`` counts an entry, at
  the same edge at which that counter takes the increment.
* It is cleared at the end of the core cycle in which a ``CTRL.CLEAR`` acts on the counters,
  unless an ``OVERFLOW[p]`` counts an entry in that same cycle. It is then set, because the
  counter keeps that increment.
* A core reset clears it at every edge that clears the core registers (edges k + 4 to j + 3
  above), so it reads 0 from then on until the next entry is counted. An AXI reset alone
  leaves it unchanged.

A STATUS read returns the bit as it stands at the first ``clk_axi`` edge after the read's AR
handshake, so it includes every increment and clear of the core cycles that end before that
edge. Hence SPILLED is 1 whenever some ``OVERFLOW[p]`` holds a non-zero value, and 0 when all
eight counters are 0, except after a counter has wrapped to 0. In particular, a STATUS read
whose AR handshake follows the R handshake of an ``OVERFLOW[p]`` read that returned a non-zero
value returns SPILLED = 1, unless a ``CTRL.CLEAR`` acted or a core reset cleared the core after
the core cycle in which that counter value was taken. A STATUS read whose AR handshake follows
the B handshake of a ``CTRL.CLEAR`` write returns SPILLED = 0 unless an entry was counted after
the clear acted, or in its cycle.

A ``CTRL.CLEAR`` write acts on the counters and the bit in one core cycle after its AW and W
handshakes and before its B handshake. A STATUS read whose AR handshake falls between those
handshakes can return the bit from before or after the clear. If an AXI reset cuts a
``CTRL.CLEAR`` write short, the clear may act or not, but it acts on the counters and the bit
together.

The table holds the last return word written for each tile. A tile with no return word since
its partition's current drain started reads ``3C00`` (1.0) in every block. A table read uses
the SRAM port only in a core cycle with no return write to that partition, so it waits while
returns to that partition arrive in every cycle. A read in the cycle after a write to the
same tile returns the new word.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two entries for one list in consecutive cycles
     - consecutive slots, as if the fill count updated in the cycle of acceptance
   * - Entry for a full list while the spill queue is full
     - the partition's intake stalls until the spill queue has room; nothing is lost
   * - Return write and table read on one partition's SRAM
     - the write goes first; the read waits for a free cycle
   * - Counter read and counter increment in one core cycle
     - the read returns the value before the increment
   * - Counter clear and counter increment in one core cycle
     - the counter holds 1 afterwards, and ``STATUS.SPILLED`` is 1 if the increment was an
       ``OVERFLOW[p]`` entry
   * - STATUS read during a ``CTRL.CLEAR`` write
     - the read returns SPILLED from before or after the clear; the order is free
   * - STATUS read and ``OVERFLOW[p]`` increment in one core cycle
     - the read includes the increment if that core cycle ends before the first ``clk_axi``
       edge after the AR handshake
   * - AXI read and write to one register in one AXI cycle
     - the read returns the old value
   * - Settings write and the load at a pass's first beat
     - a write whose B response came before the pass's first beat was accepted on ``gs_*``
       is in that pass's settings if COMMIT was 1; for a later write the order is free.
       Software clears COMMIT, writes the settings and sets COMMIT, and a pass then loads
       either all old or all new settings
   * - Threshold write and the marker
     - the marker carries the threshold of the pass's working copy, loaded with the other
       settings; a later write never reaches a pass that has started
   * - Core reset during an AXI read of a counter or table
     - the read waits and returns the value after reset
   * - AXI reset during an AXI read of a counter or table
     - the read is abandoned; the core finishes or drops it with no other effect
   * - Core reset during a render, spill or return transfer
     - the transfer in progress is lost; ``rc<n>_valid``, ``sp_valid`` and ``rt_ready``
       stay low until the reset ends

Partition ports, ``bin_engine``
-------------------------------

The partition is hardened once and instantiated eight times. It sees ``clk_core`` only and
has no parameter. Its reset is synchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the spine pipeline, active low
   * - ``part_id``
     - in
     - 3
     - strap, partition number
   * - ``bc_valid``
     - in
     - 1
     - broadcast word valid for this partition
   * - ``bc_data``
     - in
     - 51
     - broadcast word, below
   * - ``bc_credit``
     - out
     - 1
     - one intake queue entry freed; one pulse a cycle at most
   * - ``sp_valid``, ``sp_last``
     - out
     - 1, 1
     - spill word valid, end-of-pass word
   * - ``sp_data``
     - out
     - 40
     - ``sp_data[39:0]`` of the top's spill word
   * - ``sp_credit``
     - in
     - 1
     - one spill buffer entry freed at the spine base
   * - ``rc_valid``, ``rc_ready``, ``rc_last``, ``rc_end``, ``rc_data[55:0]``
     - out, in, out, out, out
     -
     - render port, as ``rc<n>_*``
   * - ``rt_valid``, ``rt_data``
     - in
     - 1, 268
     - return bus; the partition takes every word that names it and has no ready
   * - ``tr_req``, ``tr_addr``
     - in
     - 1, 7
     - table read request, four-phase; ``tr_addr`` is ``{tile, w}``
   * - ``tr_ack``, ``tr_data``
     - out
     - 1, 32
     - table read acknowledge and data, held while ``tr_req`` is high
   * - ``cfg_skip``
     - in
     - 1
     - ``CTRL.SKIP``
   * - ``st_idle``, ``st_drain``
     - out
     - 1, 1
     - idle as in ``STATUS``; draining
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

.. list-table:: Broadcast word, ``bc_data[50:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 50
     - marker
   * - 49:47
     - window y max, 0 to 7
   * - 46:44
     - window y min
   * - 43:40
     - window x max, 0 to 15
   * - 39:36
     - window x min
   * - 35:32
     - slice
   * - 31:24
     - key
   * - 23:0
     - id; in a marker, [15:0] is the pass's threshold and the other fields are zero

The window fields are the Gaussian's clipped bounds in window coordinates; the partition
clips them to its own group. The top sends a word to a partition only while it holds a
credit for that partition, starting from one credit for each of the 8 intake queue entries.
A marker goes to all eight partitions at once. Spill words flow the same way in the other
direction, with 8 credits for each partition's buffer at the spine base.
