Back end on the second floorplan
================================

The back end ran from the second floorplan's placement through the clock trees, global route,
antenna repair, detailed route, the ECO, fill, the final views and the GDS. Five faults stopped
it or gave false figures on the way, and each was fixed in the stage scripts. The final layout
routes with no router violation and no antenna violation, and meets setup and hold in both
modes at both corners. The sign-off command's slack, clocks and electrical checks pass on the
final DEF. The whole back end takes about a minute, and the GDS another 25.

Global route in the channels and the spine
------------------------------------------

The first global route on the clock-tree database ran 189 tracks over on 121 gcell edges, 138
of them inside the mouth of the channel between banks 6 and 7, where the bank registers' read
data leaves the channel. There the horizontal capacity is 19 to 22 tracks a gcell against 22
to 25 wires. In a channel the buses can only leave on Metal3 and Metal5, and the settings keep
half of Metal3 free for the detailed router. A region adjustment of the router only takes
capacity away (a first try at 0.15 in the channels gave 607 tracks), so the stage now gives
Metal3 the channels' share of 0.15 and cuts every region outside the channels back to the
settings' 0.5. The channels were then clean, and 52 tracks were left at the top of the
crossbar, mostly on Metal2, where the buses of all four mouths meet. The spine between the
columns now keeps 0.5 of Metal2 in hand against 0.65 elsewhere.

===========================================  =====================  ==========================
Global route                                 Overflow               Where
===========================================  =====================  ==========================
Settings' adjustments                        189 tracks, 121 edges  mouth of banks 6 and 7
Channels cut by a further 0.15 on Metal3     607 tracks, 259 edges  same, worse
Channels at 0.15 on Metal3, rest at 0.5      52 tracks, 48 edges    top of the crossbar
Spine at 0.5 on Metal2 as well               10 tracks, 9 edges     crossbar, spine edge
===========================================  =====================  ==========================

The last 10 tracks are single tracks over the adjusted capacity, on edges beside the grid's via
columns, and the router reports free tracks on every one of them. The stage therefore lets up
to 20 such tracks pass to the detailed router, which finished with no violation after eight
rounds. A route with no overflow at all was not reached; repeats of the same route differ by
about five tracks.

Extraction
----------

The first detailed route timed at -8.325 ns (TNS -1828 ns over 1,590 endpoints) at the slow
corner. A read address from the packet layer to bank 4 had 0.52 pF on 839 um of wire, about
0.62 fF/um, because the stages extracted with the kit's max.magic rule set. The sign-off command
extracts with the kit's reference rules, which are nominal, and scales the capacitance by 1.12
and 0.88 for the slow and fast corners. The stages now do the same, and give the cuts the
technology LEF's resistance (20 ohm for Via1 to Via4), which the estimates' settings had put
at 2 ohm. Over 19,944 nets the stages' capacitance is then a median 3% above sign-off's.

That left rst_n 2.7 ns over its 9.624 ns bound in functional mode. The extraction here counts
the pad cells' pin metal as about 1.45 pF on every net between a port and its pad, so the
port's buffer took 2.0 to 2.4 ns to drive it. Sign-off does not extract those nets at all and
times rst_n with 0.24 pF. A trial that loaded the input ports with 1.45 pF before routing was
therefore the wrong model and was dropped; the stages now leave the port nets out of their
parasitics as sign-off does. The ECO then pads hold only to 0.03 ns, since its extraction and
sign-off's agree on hold within 5 ps; at 0.1 ns it had added 1,105 hold cells to reach a margin
that sign-off does not ask for.

Scan shift
----------

The shift constraints start chains and rst_n at 0 ns against a tree that comes 2.2 to 3.3 ns
later through the test clock muxes. After the tree, shift mode missed hold on 44 endpoints at
the slow corner: rst_n to the lane delay codes and the reset synchronizers by up to -2.318 ns
(removal), and the four chain inputs by up to -1.56 ns. Every stage that times or repairs now
reads the shift constraints as a second mode beside the functional one, at both corners, so
the hold repair after the tree and in the ECO sees it. The functional bound on rst_n keeps
0.713 ns, because the byte and pixel reset synchronizers stand at the core's east edge, about
3.3 mm from the rst_n pad.

Metal fill
----------

The kit's main deck (without the extra rules) ran on the first GDS. Its global densities were
within limits, but 20 windows of 800 um fell under the 25% local minimum (MFil.h) on Metal1 to
Metal5, down to 17.6% on Metal5 and 19.0% on Metal2 over the top of the spine and the band above
the columns. The kit's metal fill keeps 2 um between its squares, and in the rows of cells of
that band it added only 0.6% to 4%. The merge now fills Metal1 to Metal5 first, with 2 um
squares at a 3 um pitch and then 1 um squares in the gaps between wires, 0.42 um from metal and
from each other, outside the pad ring, the black box and the SRAMs below Metal5. The kit's fill
then adds its squares where room is left, mostly in the pad ring. Without that second fill,
Metal2 read 32.1% against the 35% global minimum (Mn.j).

==============================  ==================================  ==============================
GDS                             Density markers                     Metal2, global
==============================  ==================================  ==============================
Kit's fill alone                20 windows (MFil.h), Metal1 to 5    37.1%
Own fill, kit's on TopMetal     1 (Mn.j)                            32.1%
Own fill, then the kit's        none                                39.4%
==============================  ==================================  ==============================

The own fill passes the Metal1, Metaln and Metaln:filler tables of the main deck with no marker.
The main deck's other markers on the first GDS were 1,260 of Pad.fR, where the kit's bond pad
meets its I/O cell, and 8,204 off-grid Metal1 pin shapes: 1,024 in each SRAM and 12 in its
library cells. The kit's SRAM layout holds 1,051 Metal1 pin shapes off the 5 nm grid, so every
instance brings them; the layout here does not move them.

Figures by stage
----------------

Setup is the functional mode at the slow corner, hold the functional mode at the fast corner
unless marked. Before the detailed route the figures rest on estimated wires.

===================  ========  ========  ========  ===========  ========  ======  ========  ======
Stage                WNS ns    TNS ns    Hold ns   Shift hold   Overflow  DRC     Antennas  Hold
                                                   slow / fast                              cells
===================  ========  ========  ========  ===========  ========  ======  ========  ======
Tree, before repair  -0.766    -4.670    0.003     -2.318 /     n/a       n/a     n/a       0
                                                   -1.170
Tree, repaired       0.053     0         0.100     0.206 /      n/a       n/a     n/a       1,128
                                                   0.100
Global route         0.808     0         0.100     0.231 /      10        n/a     0         182
                                                   0.100
Detailed route       0.713     0         0.096     0.255 /      n/a       0       0         0
                                                   0.033
ECO                  0.713     0         0.096     0.255 /      n/a       0       0         37
                                                   0.096
Final                0.713     0         0.096     0.255 /      n/a       0       0         n/a
                                                   0.096
Sign-off command     0.750     0         0.091     0.236 /      n/a       n/a     n/a       n/a
                                                   0.091
===================  ========  ========  ========  ===========  ========  ======  ========  ======

The final layout holds 1,358 hold cells: 891 on the SRAM inputs (820 on ``A_DIN``, 39 on ``A_BM``,
32 on ``A_ADDR``), 275 on scan data inputs, 84 on reset pins for shift mode and 108 elsewhere.
The SRAM clock pins lead the bank registers' leaves by 0.79 to 1.14 ns at the slow corner and
0.31 to 0.46 ns at the fast one (``build/backend/reports/cts_sram_clock.txt``), and the read
data keeps 1.88 ns of setup after the tree.

Sign-off's own figures on the final DEF: clock-pin slew at most 54 ps at the typical corner,
port registers within 75 ps of the pixel clock's mean arrival (215 ps in shift mode), mean
arrivals of 1.99 ns (byte clock), 2.08 ns (pixel clock) and 2.92 ns (escape clock) at the slow
corner, and the panel window met at the pins at every corner (output setup 2.176 ns and hold
2.536 ns at worst). The registers' arrivals spread over 0.38 ns on the pixel clock and 0.46 ns
on the escape clock at the slow corner.

===================  ========  ===========================================
Step                 Time      Output
===================  ========  ===========================================
Clock trees          33 s      ``build/backend/cts/dsirx_chip.odb``
Global route         11 s      ``build/backend/route_global/dsirx_chip.odb``
Antenna repair       1 s       ``build/backend/antenna/dsirx_chip.odb``
Detailed route       8 s       ``build/backend/route_detail/dsirx_chip.odb``
ECO                  8 s       ``build/backend/eco/dsirx_chip.odb``
Fill, final          6 s       ``build/backend/final/dsirx_chip.def``
GDS                  25 min    ``build/backend/final/dsirx_chip.gds``
===================  ========  ===========================================

The GDS time is nearly all the metal fill: 19 minutes for the merge's own (its flat
Metal1 and Metal2 take four minutes each) and 7 for the kit's. The picture is ``pictures/final.png``.

Not checked
-----------

The kit's extra rules and its LVS, the main deck on the final GDS beyond the metal and density
tables, the stricter antenna deck for the front end's and the SRAMs' pins, the power grid's IR
drop and the hand-off views were not run. The off-grid SRAM pin shapes are open. The global route keeps 10 tracks of overflow over the adjusted capacity.
