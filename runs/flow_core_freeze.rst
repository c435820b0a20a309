Core fixed at RTL freeze
========================

The first full pass placed 0.878 mm2 of cells after the clock tree and repairs, 45.5% of the
free core of 2086.56 um. At 52% those cells need 1.688 mm2 of free core, so the core became
4.112 mm2 with the SRAMs, their halos, the front end and its guard band: 2027.9 um square,
rounded to 2026.08 um (4221 sites, 536 rows). The pad ring moved in with it, to 25 sites of
84 um an edge, and the die is 2740 um square. The RTL is unchanged, so this pass is the frozen
design (commit 50893d5 and later).

Spine fill
----------

The band above the columns keeps its share of the units, so their fill rose from 60% to 72%.
At first the crossbar and the reader in the spine took the same fill, and their upright buses
overflowed the spine:

::

    groute: overflow 1371 tracks on 962 gcell edges
    groute: spine: 917 of 1654 tracks, 55.4% (below 60%)
    route_global: overflow 57 tracks on 47 gcell edges
    [ERROR FLW-0040] global route overflows by 57 tracks on 47 gcell edges

The overflow lay on Metal2 and Metal4 from the reader's box up through the crossbar
(x 1170 to 1570 um, y 900 to 1230 um). The spine has room, since only a third of it held cells,
so the two spine units now get a fill of their own (``SPINE_FILL``).

=============  =====================  =============  =================================
Spine fill     First global route     After tree     Spine and mouths, first route
=============  =====================  =============  =================================
72% (band's)   1371 tracks            57 tracks      55.4%; 51.6 to 58.4%
55%            1281 tracks            not run        55.1%; 50.9 to 58.1%
45%            829 tracks             12 tracks      52.9%; 48.6 to 57.4%
=============  =====================  =============  =================================

The first global route runs before the tree with the flat Metal2 adjustment, and its overflow is
a guide only. The route after the tree, with the spine's and channels' own adjustments, gates
detailed routing at 20 tracks. Twelve single tracks over the adjusted capacity remain there, all
at the corners where a channel mouth, its halo and the spine meet, and the detailed router closed
them with no marker. One more trial, with the spine's Metal2 share at 0.40 and its Metal3 at
0.35, made it worse (80 tracks on 35 edges), so the remaining 12 are left open, not at zero.

Results
-------

=================================  ===================  ====================
Figure                             First core           Frozen core
=================================  ===================  ====================
Core, die                          2086.56, 2790 um     2026.08, 2740 um
Utilization of the free core       45.5%                52.6%
Cells after the tree and repairs   0.878 mm2            0.884 mm2
Byte clock slack at placement      +0.800 ns            +0.751 ns
Panel clock slack at placement     -0.013 ns            -0.018 ns
Setup, final, slow                 +0.713 ns            +1.128 ns
Hold, final, fast                  +0.096 ns            +0.079 ns
Router violations                  0                    0
Antenna violations                 0                    0
=================================  ===================  ====================

The worst setup path at the final stage is the byte clock's delay code to the front end's lane 3
(``u_dphy/LANE3_DLY[4]``, 1.128 ns to spare against the 4.8 ns budget). The worst endpoint of each
group at the final stage (``reports/final_setup_slow.txt`` and ``final_hold_fast.txt``)::

    setup byte_clk  u_dphy/LANE3_DLY[4] (dphy_fe)                              4.535  3.408  1.128
    setup pix_clk   te (output)                                               10.007  7.495  2.512
    setup lcd_clk   lcd_rgb[30] (output)                                      10.431  8.124  2.307
    setup asynch.   u_core.u_line_store.g_bank[3].u_bank.dout_reg[1]/RESET_B  11.058  9.051  2.007
    hold  byte_clk  u_core.u_line_store.g_bank[0].u_bank.u_sram.u_sram/A_DIN[5] 1.012 1.091  0.079
    hold  esc_clk   u_dphy/LP_TX_DP (dphy_fe)                                  1.410  1.515  0.105
    hold  pix_clk   u_core.u_scan_out.u_timing.active_line/SCD                 0.804  0.952  0.148

The SRAM data inputs bind hold, as they did on the first core, because the SRAM clock pins are
tapped ahead of their registers (0.67 to 1.57 ns at the slow corner). The panel clock's
placement figure is an ideal-clock estimate; after the tree the panel outputs have 2.307 ns.
The layout's picture is ``pictures/final.png``.

The flow's own figures are from ``make gds`` on commit 50893d5 and the floorplan check's range on
the commit after it. The floorplan check held the placed design to the old placement range
(40 to 48%) and failed at 49.7%, so the range became 46 to 52%, from the 6% that the tree and
repairs added in this pass.
