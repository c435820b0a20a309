Routing and density closure on the frozen core
==============================================

These runs close the two layout items that remained open after the RTL freeze: the global route
after the clock trees still ran 12 tracks over its adjusted capacity, and Activ density passed
the kit's 35% minimum by less than a point. The netlist, floorplan and placement are those of
the frozen core.

Global route after the clock trees
----------------------------------

The route stage at commit 0d5d489 left 12 gcell edges one track over the adjusted capacity,
each with free tracks, under the stage's gate of 20. The congestion report placed them at the
corners of the channel mouths and at the top corner of the east column:

.. list-table::
   :header-rows: 1

   * - Gcell edges (um)
     - Direction
     - Capacity
     - Nearby
   * - x 1540 to 1584, y 785 to 806
     - 4 horizontal, 1 vertical
     - 4 to 18
     - mouth of banks 4 and 5, 69% of the gcells' area in cells, bank 5's DOUT registers,
       a scan-enable buffer and clock leaves
   * - x 1166 to 1188, y 1490 to 1519
     - 2 horizontal, 1 vertical
     - 13 to 19
     - mouth of banks 2 and 3, inside the halo, no cells
   * - x 1562 to 1576, y 1490 to 1497
     - 2 vertical
     - 19
     - mouth of banks 6 and 7, inside the halo
   * - x 1569 to 1584, y 1922 to 1972
     - 3 horizontal
     - 18 to 20
     - top corner of the east column, the packet layer's bottom rows

Three of the four groups sat on gcells that the edge of a region adjustment crossed. The stage
kept Metal3 at a share of 0.15 in the channels, boxes reaching 20 um into the spine, and Metal2
at 0.50 in the spine, against 0.50 and 0.65 in the rest of the core. A gcell that a box's edge
crossed took the tighter share, so the nets leaving a channel met a step in capacity one gcell
into the spine. Moving the edges moved the overflow with them. With the channel boxes reaching
40 um into the spine the route left 29 tracks on 26 edges, and with 60 um 14 on 13, each on the
new edges. With the boxes grown to whole gcells, 69 tracks ran over on 35 edges, all along the
boxes' spine-side edge at x = 1548 um.

With the same share for each layer over the whole core (Metal2 0.50, Metal3 0.15, Metal4 and
Metal5 0.15), 4 tracks remained. Each was an upright edge of capacity 10 to 13, against 19 to 21
around it, under a TopMetal1 strap at x = 1398, 1519 and 1548 um. The grid dropped from each
strap to every rail through a stack of seven cuts on each via layer, 2.75 um wide, which took
six or seven Metal2 and Metal4 tracks at every row. With Metal2 at 0.45 the route after the
hold repair still ran one track over beside the strap at x = 1548 um.

The stacks from the straps to the rails are now two cuts wide, 0.7 um, which frees about four
tracks on each layer under every strap (commit 6e67ce4). With shares of 0.45 on Metal2, 0.15 on
Metal3, 0.10 on Metal4 and 0.15 on Metal5, the route after the trees and after hold repair then
had no overflow on that netlist.

Two later changes of netlist brought single tracks back: the lane receiver's fix added about
1,100 cells, and synthesis with only provable rewrites (see the verification notes) about 280.
Each time one or two edges ran one track over, at the mouths of banks 4 to 7 and at the
crossbar's south and north edges, and every such edge still had free tracks. The router ends a
route once every edge over its adjusted capacity has free tracks, so any share kept in hand
leaves it free to stop there, and no share taken from a layer or a region moved it reliably.
With no share kept in hand the adjusted capacity is the real one, and the router ends only
without overflow or with edges short of real tracks. The detailed router needed nothing kept in
hand: it finished with no violation in every run above, in the same 10 to 12 s.

One of the recurring edges had a capacity of 4 or 5. The east column's inner edge stood on the
site grid at x = 1578.72 um, 1.92 um into a gcell, and that gcell's few free tracks beside the
corners of banks 5 and 6 ran over. The column now starts on a gcell edge, x = 1576.8 um. The
west column's inner edge cannot follow without leaving the site grid, since the SRAM's width is
no whole number of sites.

.. list-table::
   :header-rows: 1

   * - Run
     - First global route: spine, mouths
     - After the trees
     - After hold repair
     - Router markers
     - Slow-corner setup after detailed route
   * - Frozen core (commit 0d5d489)
     - 52.9%, 48.6 to 57.4%
     - 12 tracks on 12 edges
     - not judged
     - 0
     - +1.128 ns
   * - One share per layer (0.50, 0.15, 0.15, 0.15), wide stacks
     - not run
     - 4 tracks on 4 edges
     - not run
     - 0
     - +1.128 ns
   * - Shares 0.45, 0.15, 0.10, 0.15, two-cut stacks (commit 6e67ce4)
     - 53.7%, 48.1 to 57.4%
     - 0
     - 0
     - 0
     - +0.973 ns
   * - Same, lane fix and provable synthesis
     - 55.4%, 49.8 to 56.3%
     - 2 tracks on 2 edges
     - not run
     - not run
     - not run
   * - No share kept in hand, east column on a gcell edge (commit 7e2f871)
     - 55.0%, 49.1 to 57.9%
     - 0
     - 0
     - 0
     - +0.667 ns

Routability-driven placement (41 tracks over), a lower spine fill (the reader and FIFO then no
longer fit under the crossbar), looser shares on the upright layers in strips beside the
columns (6 and 9 tracks over, on the strips' edges), and rerouting the nets through the crowded
edges by hand (the router kept the same edge over) were tried on the way and dropped.

Activ and GatPoly density
-------------------------

The merge fills the room that the cells, the front end with its 60 um guard band and the seal
ring leave with tiles of Activ and GatPoly. The tile was 5 um with a 3.8 x 4.2 um Activ box,
64% Activ. It now holds a 4.5 um Activ square, 81%, crossed by two GatPoly strips that run
through the tile's sides and join the next tile's. The room that the large tiles leave takes
2.5 um tiles with one strip, kept 0.8 um from the large ones. The tiles keep 1.2 um from every
cell, 0.1 um more than before, since the strips now reach the tile's edge.

.. list-table::
   :header-rows: 1

   * - Merge
     - Room for fill
     - 5 um tiles
     - 2.5 um tiles
     - Activ in the fill
   * - Before (commit 0d5d489)
     - 0.898 mm2
     - 29,726
     - none
     - 0.474 mm2
   * - After (commit 5825468), on the same routed layout
     - 0.891 mm2
     - 29,726
     - 2,160
     - 0.611 mm2

The kit's density table, from sign-off's DRC on each GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum
     - Before (commit 7905447)
     - After (fill of commit 5825468)
   * - Activ
     - 35%
     - 35.86%
     - 37.68%
   * - GatPoly
     - 15%
     - 16.73%
     - 17.74%
   * - Metal1
     - 35%
     - 42.20%
     - 42.20%
   * - Metal2
     - 35%
     - 39.15%
     - 39.15%
   * - Metal3
     - 35%
     - 48.64%
     - 48.64%
   * - Metal4
     - 35%
     - 50.73%
     - 50.73%
   * - Metal5
     - 35%
     - 49.84%
     - 49.84%
   * - TopMetal1
     - 25%
     - 44.66%
     - 44.66%
   * - TopMetal2
     - 25%
     - 36.87%
     - 36.87%

The "after" column comes from sign-off's DRC group alone (``--only drc``) on the routed layout of
commit 0d5d489 merged with the new fill, so only Activ and GatPoly could change. The whole run on
the final layout is in runs/signoff_release.rst.

What was not run
----------------

The stricter antenna deck was not run on these layouts. It ran later on the release GDS and
found no marker (runs/signoff_release.rst).
