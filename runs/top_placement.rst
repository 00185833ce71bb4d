Top placement and the bottom channel
====================================

Runs 3S1 to 3A4 placed the top on the L with the partitions as macros, first with a
stand-in abstract of the planned size and then with the placed partition's abstract. They
cover row 6 of the design review (the nets that cross the bottom channel) and the E7 render
path.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS placed / global route (ps)
     - Overflowing edges
     - Nets across the bottom channel
   * - 3S1
     - stand-in abstract, no guidance
     - -7.8 / -71.0
     - 160
     - 188
   * - 3S2, 3S3
     - inclusive regions holding the front end in the top region
     - -231.6, -210.5 / -750, -484
     - 237,000 to 293,000
     - 519, 281
   * - 3A1
     - real abstract, render pins in reverse order
     - -188.0 / -465.7
     - 4,868
     - 168
   * - 3A2
     - soft blockages over the channels and margins
     - -90.0 / -100.9
     - 1,987
     - 328
   * - 3A3
     - render pins packed under the partitions' render pins
     - -118.8 / -150.0
     - 1,033
     - 213
   * - 3A4
     - fixed BUFx6f repeaters in the row channels on the render wires
     - -43.7 / -2.8
     - 0
     - 109

The regions of 3S2 and 3S3 failed because the placer's own buffers land outside a region,
so logic was dragged back and forth across the bottom channel. Soft blockages over the
channels (3A2) are what keep the front end in the top region. Repair had built weak BUFx3
chains on the 300 um render wires of the right column; one fixed BUFx6f repeater in each row
channel the wire crosses (3A4) cleared the overflow and brought the route-stage WNS to -2.8 ps.

The bottom channel carries 109 to 138 nets in these runs, against the plan's estimate of about
150 once the spill merge sits at the spine base, and its density stays under 20%.
