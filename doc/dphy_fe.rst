D-PHY front end
===============

The front end holds the analog part of the receiver. It terminates the clock
lane and the four data lanes, deserializes each data lane into raw bytes on one
byte clock, reports the LP line states of all five lanes, and drives lane 0
when the bridge transmits in LP. Its own sampling point on each data lane is
set by a 5-bit delay code from the core. In this project the front end is a
black box of 300 x 300 um, instance ``u_dphy`` of module ``dphy_fe``, placed
in the north-west corner of the core. This page gives its pins and their
places on the outline, and the interface timing that the core must meet.

Views
-----

Every view is written by ``scripts/gen_dphy_fe_views.tcl``. To change a pin or
a figure, you edit the generator, run it from the project root with
``tclsh scripts/gen_dphy_fe_views.tcl``, and commit the generator and the views
together.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``views/dphy_fe.lef``
     - Abstract: outline, signal pins, VDD and VSS stripes on Metal5, obstructions on
       Metal1 to Metal5
   * - ``views/dphy_fe_slow.lib``
     - Timing at ``slow_1p08V_125C``, library ``dphy_fe_slow_1p08V_125C``
   * - ``views/dphy_fe_typ.lib``
     - Timing at ``typ_1p20V_25C``, library ``dphy_fe_typ_1p20V_25C``
   * - ``views/dphy_fe_fast.lib``
     - Timing at ``fast_1p32V_m40C``, library ``dphy_fe_fast_1p32V_m40C``
   * - ``views/dphy_fe_stub.sv``
     - Ports only, for synthesis, which keeps ``dphy_fe`` as a black box

The simulation model that the testbench uses, ``views/dphy_fe_model.sv``, has
the same ports in the same order as the stub.

``make fe-views`` runs the same generator into ``build/fe_views/`` and leaves
the committed views alone. ``make signoff`` does this first, and the sign-off
run's ``rebuilt`` check then compares the committed LEF and the three Liberty
views with the fresh ones. The LEF must be equal byte for byte, and each
Liberty figure must agree within 1% or 0.5 ps. A view edited by hand, or a
generator committed without its views, therefore fails sign-off until you run
the generator and commit both. Each change below was made on a copy of the
project and failed the check.

.. list-table::
   :header-rows: 1

   * - Change
     - Result of the ``rebuilt`` check
   * - ``LANE0_DATA`` rise delay at 1 fF edited from 4.302 to 4.902 ns in
       ``views/dphy_fe_slow.lib``
     - fails on ``dphy_fe_slow.lib``, 1 entry differs
   * - ``LANE0_DATA[7]`` moved one track (0.48 um) east in ``views/dphy_fe.lef``
     - fails on ``dphy_fe.lef``
   * - Unloaded lane-byte delay raised from 4.3 to 4.6 ns in the generator, with
       the views not written again
     - fails on the three Liberty views, 8 entries each

Placement
---------

Place the block in R0, so that its lane pins face the lane pads on the west
and north edges of the die and its digital pins face the core on its south and
east edges. Its origin's x must be a multiple of 0.48 um and its y a multiple of
0.42 um (any multiple of 3.36 um does both), so that the Metal4 pins lie on the
vertical tracks and the Metal3 pins on the horizontal tracks. A block mirrored
about its x axis would move the Metal3 pins off their tracks, because 300 um is
no multiple of 0.42 um.

In the final layout ``u_dphy`` stands in R0 at (357.12, 2084.88) um, in the
core's north-west corner. The floorplan takes the highest y on a Metal3 track
that keeps the block inside the core, so its top lies 0.30 um under the core's
top edge (2385.18 um) and every Metal3 pin lies on its track.

The guard band is 60 um wide (``FE_GUARD_BAND``) and holds no standard cell
or SRAM. On the south and east sides the floorplan makes it a hard placement
blockage inside the core: x from 357.12 to 717.12 um over y from 2024.88 to
2084.88 um, and x from 657.12 to 717.12 um over y from 2024.88 to 2385.18 um.
On the north and west sides the block stands at the core's edge, so the band
covers the 35.12 um and 37.12 um gaps to the pad ring and then the inner part
of the ring itself. There the ring holds only the front end's own analog pads
(``dsi_d0_p`` to ``dsi_d1_p`` on the west, ``dsi_d2_p`` to ``dphy_avss`` on the
north), I/O filler and the north-west corner cell. In the GDS, Activ and
GatPoly fill keep out of the block and its band, and metal fill keeps 0.42 um
off the block's edge.

The abstract blocks Metal1 to Metal5 over the whole outline except a clearance
of 0.3 um around each pin and supply stripe, so a route can reach a signal pin
only on the pin's own layer, from outside the outline. TopMetal1 and TopMetal2
are free above the block. ``AVDD`` and ``AVSS`` are signal pins in the views
and are routed from their analog pads in the same way as the lanes.

Pins
----

Positions are the centre of each pin, in um from the lower-left corner of the
outline, along the edge that the pin sits on. Digital pins are 0.24 um wide
and reach 1.0 um into the outline. Analog pins are 1.0 um wide and 2.0 um
deep. Within a bus the bits stand 12 tracks apart (5.76 um on the south edge,
5.04 um on the east edge), and the top bit comes first in the order given.

West edge, Metal3, from north to south, in the order of the lane pads:

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - y (um)
   * - ``DSI_D0_P``
     - inout
     - 278.46
   * - ``DSI_D0_N``
     - inout
     - 235.62
   * - ``DSI_CLK_P``
     - inout
     - 192.78
   * - ``DSI_CLK_N``
     - inout
     - 149.94
   * - ``DSI_D1_P``
     - inout
     - 107.10
   * - ``DSI_D1_N``
     - inout
     - 64.26
   * - ``AVDD``
     - inout
     - 21.42

North edge, Metal4, from west to east:

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - x (um)
   * - ``DSI_D2_P``
     - inout
     - 30.24
   * - ``DSI_D2_N``
     - inout
     - 90.24
   * - ``DSI_D3_P``
     - inout
     - 150.24
   * - ``DSI_D3_N``
     - inout
     - 210.24
   * - ``AVSS``
     - inout
     - 270.24

South edge, Metal4, from west to east:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - x of the first and last bit (um)
   * - ``LANE1_DLY[4:0]``
     - input
     - 119.52 to 142.56
   * - ``LANE1_DATA[7:0]``
     - output
     - 148.32 to 188.64
   * - ``LANE0_DLY[4:0]``
     - input
     - 204.00 to 227.04
   * - ``LANE0_DATA[7:0]``
     - output
     - 232.80 to 273.12
   * - ``BYTE_CLK``
     - output
     - 288.48

East edge, Metal3, from north to south:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - y of the first and last bit (um)
   * - ``ESC_CLK``
     - input
     - 246.96
   * - ``LP_TX_DN``, ``LP_TX_DP``, ``LP_TX_EN``
     - input
     - 231.84 to 221.76
   * - ``LP3_DN``, ``LP3_DP`` to ``LP0_DN``, ``LP0_DP``, ``LPCLK_DN``, ``LPCLK_DP``
     - output
     - 206.64 to 161.28
   * - ``LANE3_DLY[4:0]``
     - input
     - 146.16 to 126.00
   * - ``LANE3_DATA[7:0]``
     - output
     - 120.96 to 85.68
   * - ``LANE2_DLY[4:0]``
     - input
     - 70.56 to 50.40
   * - ``LANE2_DATA[7:0]``
     - output
     - 45.36 to 10.08

Supply pins run east to west across the inside of the block on Metal5, from
x = 20 to 280 um. Each stripe is 5 um wide and the table gives its centre. The
Liberty views give them as the primary power and ground pins, at 1.08, 1.20
and 1.32 V at the slow, typical and fast corners. The core's TopMetal1 straps
cross the stripes, and in the final layout each stripe takes a via stack from
each of the four straps of its own net that cross it.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - y (um)
   * - ``VDD``
     - power
     - 40, 120, 200
   * - ``VSS``
     - ground
     - 80, 160, 240

Interface timing
----------------

``BYTE_CLK`` runs at 103.9 MHz (9.624 ns) while the clock lane is in HS and
stops low in LP and ULPS. It is the reference for the lane bytes and the delay
codes at the front end's own pin. ``LANEn_DATA`` carries raw, unaligned bytes
with bit 0 received first. ``LANEn_DLY`` sets the sampling delay of lane n.
``ESC_CLK`` is the 20 MHz escape clock, which the core forwards from its pad
and which samples ``LP_TX_EN``, ``LP_TX_DP`` and ``LP_TX_DN``. The LP line
states ``LPCLK_DP`` to ``LP3_DN`` come from the lane comparators with no clock
and have no arcs. The lanes and ``AVDD`` and ``AVSS`` have no arcs either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``LANEn_DATA`` valid after ``BYTE_CLK`` rises, 1 fF to 100 fF (ns)
     - 4.30 to 4.50
     - 2.88 to 3.02
     - 1.98 to 2.07
   * - ``LANEn_DATA`` transition, 1 fF to 100 fF (ns)
     - 0.05 to 0.30
     - 0.04 to 0.20
     - 0.02 to 0.14
   * - ``LANEn_DLY`` setup before the next ``BYTE_CLK`` rise (ns)
     - 4.80
     - 3.22
     - 2.21
   * - ``LP_TX_*`` setup before the next ``ESC_CLK`` rise (ns)
     - 4.80
     - 3.22
     - 2.21
   * - Hold of ``LANEn_DLY`` and ``LP_TX_*`` (ns)
     - 0.10
     - 0.10
     - 0.10

The slow figures are those of the specification. The typical and fast ones
assume that the front end's digital edge scales as the kit's own cells do,
since ``sg13g2_buf_4``, ``sg13g2_mux2_2`` and ``sg13g2_dfrbpq_1`` take 0.67 of
their slow delay at typical and 0.46 at fast. Hold is kept at its slow value
at every corner, which is the cautious choice at fast.

.. list-table::
   :header-rows: 1

   * - Pin class
     - Limit or load
   * - Digital inputs
     - 5 fF, at most 1.0 ns of transition
   * - ``ESC_CLK``
     - 6 fF, at most 0.5 ns of transition
   * - Digital outputs
     - at most 100 fF
   * - ``BYTE_CLK``
     - at most 200 fF
   * - Lanes, ``AVDD``, ``AVSS``
     - 0.3 pF

Because the byte clock is measured at the front end's pin, the latency of the
core's byte clock tree counts against the delay codes and in favour of the
lane bytes. A delay-code path has 9.624 ns less the 4.8 ns setup, the 0.29 ns
setup uncertainty and the latency to its register's clock pin. With 1.5 ns of
latency that leaves about 3 ns for clock-to-output and wire, so you should
keep the delay-code registers on a short branch of the tree near the south and
east edges of the block. The lane-byte capture gains the same latency as
margin for setup and must hold it at the fast corner, where the bytes change
1.98 ns after the edge at the earliest.

Constraints
-----------

The functional constraints create ``byte_clk`` on ``u_dphy/BYTE_CLK``, so the
arcs above are timed against the core's registers without further port delays.
OpenSTA warns "timing group from output port" (STA-1214) for each of the
twelve timing groups that start at ``BYTE_CLK``. It builds and times those
arcs all the same, as a report through ``u_dphy/LANE0_DATA[0]`` shows.

The LP line states are bounded by ``set_max_delay 9.624 -ignore_clock_latency
-from`` the ten pins, which makes them the start of their paths to the first
synchronizer stage. OpenSTA warns that they are no valid start points
(STA-1554) and times them as internal startpoints. A path from a pin with no
clock has no hold check, so no hold exception goes with that bound.

In scan shift the constraints hold ``u_dphy/BYTE_CLK`` at 0, where the clock
stops while the lanes are in LP. The lane-byte and delay-code arcs then carry
no timing, and ``ESC_CLK`` is clocked by the scan clock.
