Pins on tracks, and the first routed layout of both levels
==========================================================

Run 6 is a clean build of commit fbddf59 (``make ci-layout check-floorplan bin_engine-backend
binner-backend``, 5 minutes in all on 6 threads). Its partition netlist differs from run 5 by
the sorter's zeroed keys.

The first top route had stopped in detailed routing: 3,224 partition pins had no access
point, because the partitions stood exactly at 5.0 and 10.0 um, off the M4 to M6 tracks, and
1,194 wrong-way violations came from top pins off their tracks. The partitions now snap to the
tracks, so the row channels are 7.9 to 8.1 um wide, each top pin snaps to its layer's track,
and the notch-edge pins stand 0.1 um inside the edge, clear of the notch's routing blockage.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
     - Area (um2)
   * - ``bin_engine``
     - placed
     - 22,369
     - +65.8
     - 0
     - +21.8
     -
     -
     - 7,584.6
   * - ``bin_engine``
     - global route
     - 22,369
     - +57.5
     - 0
     - +14.2
     - 0
     -
     - 7,584.6
   * - ``bin_engine``
     - clock tree
     - 24,229
     - +1.7
     - 0
     - +15.0
     -
     -
     - 7,752.6
   * - ``bin_engine``
     - routed, extracted
     - 24,394
     - -3.1
     - -3.1
     - +7.0
     - 0
     - 0
     - 7,772.2
   * - ``binner``
     - placed
     - 41,765
     - -30.1
     - -100.4
     - +8.1
     -
     -
     - 122,889.9
   * - ``binner``
     - global route
     - 41,765
     - -34.8
     - -191.8
     - +9.5
     - 1 gcell
     -
     - 122,889.9
   * - ``binner``
     - clock tree
     - 45,348
     - -95.3
     - -239.1
     - +3.5
     -
     -
     - 123,232.6
   * - ``binner``
     - routed, extracted
     - 59,235
     - +25.2
     - 0
     - +9.8
     - 0
     - 0
     - 124,475.5

Timing is at SS and 1,111 ps, the upper bin's period; the base revision signs off at 1,149 ps.
The partition's one miss at 1,111 ps is ``rc_ready`` into the output buffer's count, which has
a 75% input budget. The top's worst paths at placement are the quantizer's slice compares
(``s1_depth`` into ``s2_at_or_above``, -30.1 ps), where one depth register fans out to 16
comparators. The floorplan check passed both levels with no miss; the E7 render path has
+119.4 ps of slack at placement and +175.0 ps at global route, and 189 nets cross the bottom
channel at 21.1% density.

The top takes about 13,000 hold buffers after the tree (its cell count grows from 45,348 to
59,235), mostly on input ports timed against registers at the far end of a tree about 400 ps
deep. That is open.

Sign-off
--------

A whole sign-off run of the routed partition at 1,149 ps, on the RTL and layout of commit
fbddf59, gave ``SIGNOFF PASS bin_engine`` (setup +4.1 ps, hold +7.7 ps, 38.9 mW, clock skew
17.6 ps in the earlier routed run of the same scripts). That run took the testbench from a
working copy that was being extended at the time, which printed ``intake_per_kcycle 1039``.
A figure above 1000 is a measurement fault: the bench's intake window started while the skid,
pipeline and queues were still filling. The window now starts after them and the workload
reads 1000. Because the bench changed, the run is not taken as the partition's sign-off, and
its ``runs/signoff.csv`` was not kept.

The first whole sign-off runs of the top found faults in the top's layout, two of which are
fixed in later commits and not yet run again:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - State
   * - netlist reads (rtl, equiv, structure, crossings, power)
     - each repeater's output net had the repeater's own name, so the written netlist could
       not be read
     - fixed: nets end in ``_wire``
   * - structure
     - 225 loops and 276 fighting drivers: a repeated port's original net stayed on the
       partition's side, so the port was driven from both ends
     - fixed: names swapped once the chain is built; ``--only structure`` then failed only
       on the AXI byte-offset bits, now listed under ``[[allow]]``
   * - lvs
     - ``gds/cells: bin_engine is not drawn as in its library``
     - open
   * - slack
     - hold -1.2 ps at FF, ``scan_in[32]`` into ``u_part4/scan_in[0]``, over the fixed scan
       repeaters that repair may not pad
     - open

Not run again after the fixes: the top's whole sign-off, its power and IR drop.
