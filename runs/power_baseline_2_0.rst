Power and hold baseline of release 2.0
======================================

Release 2.1 starts from release 2.0's own release run (commit 270bffb, sign-off 1.6d). Sign-off's
power check ran the workload (``+test=workload +byte_period_ns=8.0``, pixel clock 14.44 ns, escape
clock 50 ns) on the final netlist with its parasitics at ``typ_1p20V_25C``, over the whole
389.5 us run. Its figures, in full:

=========================  ===========
Figure                     Release 2.0
=========================  ===========
``power_mw``               110.777
``internal_power_mw``      43.199
``switching_power_mw``     67.556
``leakage_power_mw``       0.022
``clock_power_mw``         1.519
``sequential_power_mw``    21.881
``combinational_power_mw`` 11.704
``macro_power_mw``         6.046
``pad_power_mw``           69.627
``workload_ns``            389,537
``workload_energy_nj``     43,151.8
core (power less pads)     41.150
=========================  ===========

Sign-off's own ``clock_power_mw`` counts only what its engine calls the clock network. The tree's
buffers appear under combinational power there, so the tables below split sign-off's
``power/instances.tsv`` by instance with ``scripts/power_table.py`` (``make power-tables``).

By category and unit
--------------------

From sign-off's per-instance table of release 2.0, in mW:

==============================  ======  =================================  ======
Category                        Power   Unit                               Power
==============================  ======  =================================  ======
clock-tree buffers and gates    9.972   lane receivers (four)              2.370
flip-flops                      21.881  merger                             1.262
SRAMs                           6.001   packet layer                       6.901
hold cells                      0.055   line store logic                   2.328
combinational                   3.191   SRAMs                              6.009
pads                            69.627  escape and registers               6.488
other                           0.050   scan-out                           3.542
                                        clock trees                        9.784
                                        hold cells                         0.059
                                        other (scan enable, resets, repair) 2.360
==============================  ======  =================================  ======

By clock domain: byte 36.60 mW, pixel 2.52 mW, escape 1.84 mW, pads 69.63 mW. The clock trees
and the flip-flops' clock pins are 31.9 mW of the 41.15 mW core, the SRAMs 6.0 mW and the hold
cells 0.06 mW. Hold cells cost area, not power: they switch only with the SRAM inputs.

Clock gating
------------

``scripts/clock_gating_census.py`` on release 2.0's final netlist: 4,118 of 8,954 flip-flops sit
behind one of 111 clock gates, and 4,836 load on every edge.

===========================  ============  ==========  ============  ================
Unit                         Byte          Pixel       Escape        Load every edge
===========================  ============  ==========  ============  ================
lane receivers (each)        73 of 151     \-          \-            78
merger                       0 of 201      \-          \-            201
packet layer                 866 of 2,024  \-          \-            1,158
line store logic             1,431 of 1,536 \-         \-            105
escape and registers         207 of 1,082  0 of 171    228 of 1,670  2,488
scan-out                     1,002 of 1,297 92 of 353  \-            556
===========================  ============  ==========  ============  ================

The ungated byte-domain flip-flops drew most of the power: the packet parser's 636 (3.80 mW),
the read-back hold register's 522 (2.80 mW), the pixel unpacker's 370 (2.19 mW), the register
unit's byte-side images (1.37 mW), the merger (1.26 mW). A flip-flop behind a closed gate draws
about 0.8 uW against about 6 uW on the free-running byte clock.

Idle states
-----------

The project's own measurement (``make power-states``, ``doc/power.rst``) on release 2.0's final
layout, with the flow's power engine at the typical corner, the layout's typical parasitics and
activity from a zero-delay simulation of the final netlist. Its whole-run figure of the
workload came within 0.11% of sign-off's total and 0.38% of its core power.

==========================  ======  =====  ====  ===========  ==========
State                       Total   Pads   Core  Clock trees  Flip-flops
==========================  ======  =====  ====  ===========  ==========
workload, whole run         110.90  69.60  41.30  10.10       21.88
workload, 20 us of video    155.14  105.97 49.17  10.36       24.23
ULPS, display on            15.10   10.98  4.11   1.52        2.55
ULPS, display off           15.21   11.09  4.11   1.52        2.55
==========================  ======  =====  ====  ===========  ==========

In ULPS the byte clock stops, so the byte domain draws leakage only (0.014 mW). The pixel domain
(2.25 mW) and the escape domain (1.82 mW) keep their clocks. The display-on and display-off
states are alike, because in ULPS no line arrives and the panel shows the background either way.
Release 2.0 already meets 2.1's idle target (4.11 mW, 10% of the workload's core power).

Hold cells
----------

``scripts/hold_census.py`` (``make hold-census``) on release 2.0's final layout: 2,804 hold cells,
all buffers (2,014 ``sg13g2_buf_1``, 694 ``buf_2``, 96 ``buf_4``).

==========================  ======  =====  =======
Endpoint                    Chains  Cells  Longest
==========================  ======  =====  =======
SRAM ``A_ADDR``             41      373    17
SRAM ``A_DIN``              256     1,153  6
SRAM ``A_BM``               31      119    5
SRAM ``A_MEN/A_WEN/A_REN``  6       37     12
front end                   4       13     10
the rest                    377     1,109  49
==========================  ======  =====  =======

The SRAM chains grew from release 1.x's 891 because the SRAM clock leads its bank registers by
only 0.33 to 0.53 ns at the fast corner in 2.0 (0.96 to 1.39 ns at slow), where the DOUT path at
8.0 ns takes the earliest tap, against about 0.39 ns of SRAM input hold at fast. The pattern
``sg13g2_dl*`` in the flow's dont-use list, meant for the latches, also barred the kit's delay
cells, so hold repair filled the gap with ``buf_1`` stages of about 25 ps each. The run record
*Hold cells from the kit's delay cells* has the detail.

Panel clock pad
---------------

A static timing probe of release 2.0's final layout (the functional constraints, sign-off's
extracted parasitics, 5% derates) swapped ``u_pad_lcd_clk`` from the 30 mA to the 16 mA output
and read the panel window at both corners:

=========  ===============  ==============  ==============  ==============
Corner     30 mA setup      30 mA hold      16 mA setup     16 mA hold
=========  ===============  ==============  ==============  ==============
slow       +1.968 ns        +3.303 ns       +2.102 ns       +3.155 ns
fast       +2.896 ns        +3.795 ns       +2.936 ns       +3.752 ns
=========  ===============  ==============  ==============  ==============

So the panel clock can take the 16 mA pad with the window's margin kept. A 4 mA pad would break
hold at slow (-1.621 ns). Release 2.1 keeps the 30 mA pad: its power counts with the pads,
outside the core target, the package and pad ring stay as they are, and the 16 mA pad would take
the panel clock's hold further below release 1.1's +3.803 ns.

Not checked: the SRAM's own power is its Liberty's, and the front end draws only what its black
box view states.
