Partition floorplan and the table's pin edge
============================================

Runs 2A to 2F placed the partition with its banks as four mirrored pairs on the top edge and
moved the transmittance table, to find a position whose 521-pin edge routes. They cover row 7
of the design review. Each was judged at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS placed / global route (ps)
     - Hold (ps)
     - Overflowing gcells
     - Utilization
   * - 2A
     - table in the top-right corner
     - +37.4 / +35.9
     - +21.8
     - 1, at the table's corner
     - 53.5%
   * - 2B
     - 2A with a 3 um soft blockage at the pin edge
     - -24.5 / -16.4
     - +21.8
     - 4, below the corner
     - 53.5%
   * - 2C
     - table at mid-height of the spine edge
     - +27.5 / +32.4
     - +12.0
     - 3, in the gcell that the table's edge cuts
     - 53.6%
   * - 2D
     - 2C with the pin edge on the 0.57 um routing grid (14.6 um of rows left)
     - +42.1 / +43.1
     - +13.3
     - 3, beside the pin edge
     - 53.6%
   * - 2E (kept)
     - at least 15 um of rows in front of the pins (15.17 um), on the grid
     - +34.7 / +33.6
     - +17.0
     - 0
     - 53.7%
   * - 2F
     - 2E with a 2 um soft blockage and a core 153.6 um wide
     - -33.5 / -25.7
     - +10.3
     - 0
     - 53.7%

In the corner (2A), the pins' wires turn both ways at once and one gcell overflowed. At
mid-height (2C) the overflow moved to the gcell that the table's pin edge cut in two, which
went away once the edge lay on a gcell boundary. The plan's 15 um of logic in front of the
pins needed 15.17 um once the edge was on the grid (2D had 14.6 um and still overflowed
beside the pins). The soft blockages of 2B and 2F pushed logic away from the pins and cost
60 to 70 ps, so they were dropped. The router writes its congestion report only while
overflow remains, so runs 2E and 2F first read a stale report; the route stage now deletes
the old file before routing.

The table therefore stands at mid-height of the spine edge, not in the corner that the plan
sketches, with its pin edge facing 15.17 um of standard-cell rows. The partition is
153.468 x 95.58 um (core 151.308 x 93.42 um).

Not run: clock tree, detailed route, IR drop and hold at the fast corner.
