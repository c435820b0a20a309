Global route after the clock tree
=================================

The global route stage runs on the clock-tree database and stops there, because the wires do not
fit. On the third placement handed over, the router finds 36% of the die short of tracks. It
finds 97,144 gcell edges short of free tracks, up to 2120% near (1540.8, 1180.8) um, and the
stage stops with its own error::

    route_global: overflow 197255 tracks on 20000 gcell edges

The congestion report lists 20,000 gcell edges at most, so its sum is a lower bound. The worst
place lies at the west edge of bank 6, where the east column's channels open onto the spine. The
placement stage's own count of the spine gives 1,898 wires across 1,462 tracks on Metal2 and
Metal4 (130%) and 83% to 91% at the four channel mouths, against the 60% that the floorplan must
reach before it is kept.

Cause and check
---------------

The layer adjustments (0.65 on Metal2, 0.50 on Metal3, 0.15 above) take capacity away, so a flat
0.3 on every layer was tried once on the same database, to tell a shortage of tracks from a
shortage made by the adjustments:

================================  ==========================  ====================================
Adjustments                       Gcell edges short (GRT)     Overflow in the report (lower bound)
================================  ==========================  ====================================
Metal2 0.65, Metal3 0.50, 0.15    97,144                      197,255 tracks on 20,000 edges
0.3 on Metal2 to Metal5           96,085                      177,631 tracks on 19,276 edges
================================  ==========================  ====================================

The shortage hardly moves, so the tracks themselves are too few where the crossbar wires meet.
No setting of the back end cures that. The floorplan has to give the spine and the channel mouths
more room, as its own rule asks, and the stage keeps failing until the global route is free of
overflow. The fourth placement is no better: 34% of the die and 88,069 gcell edges short, up to
1374% near (1569.6, 1123.2) um.

Timing on the overflowing routes, for what it is worth (worst of both corners):

========  ========  ==========  ========
Clock     Setup ns  Failing     Hold ns
========  ========  ==========  ========
byte_clk  -0.473    41          0.041
pix_clk   1.954     0           0.146
lcd_clk   1.398     0           3.427
esc_clk   23.488    0           0.093
========  ========  ==========  ========

Not run: timing repair on the global routes, antenna repair, detailed routing and everything after
them, because they wait for a global route without overflow.
