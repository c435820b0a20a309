Functional ECO of release 1.1
=============================

The make targets, scripts and files of the change level named here are those of commit e470de2;
release 3.0 builds from RTL and no longer has them.

Release 1.1 adds the ``POLARITY`` register (0x22) and programmable polarity of ``lcd_hsync``,
``lcd_vsync`` and ``lcd_de`` as a functional ECO on release 1.0's routed database. This record
covers how the ECO stage was brought to a clean patch on a development build (a copy of release
1.0's build with the working tree's ECO scripts), and what the stage did in the release run.

How the stage works
-------------------

``make eco-src`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy of the RTL and bench,
and ``make eco-synth`` synthesizes the copy with the frozen synthesis script. The patch of the
layout is made by ``scripts/eco_patch.py`` from the two synthesized netlists and the netlist of
release 1.0's final database. A register input counts as changed when its cone reads a register
that only one of the two designs has, or when weighted random patterns (32,768, in blocks whose
leaf weights are 1/16, 1/2 or 15/16) give it another value. The patch rebuilds each changed cone
from the patched synthesis and reuses every net of the start layout that carries the same cone
gate for gate, or the same values over the same leaves. ``flow/eco_function.tcl`` then applies
the patch to the routed database, sweeps the gates left dead, splits new fanout over 8, hangs
each new flop on the nearest leaf of its clock tree with room, stitches it into the chain of its
nearest flop on the same clock, clears decap cells within 10 um of the new cells, legalizes the
new cells with every start cell locked, reroutes only the touched nets and repairs antennas.
``flow/eco_hold.tcl`` pads hold to 0.06 ns with buffers alone on the extracted wires, and the
frozen fill and final stages finish the layout.

Development iterations
----------------------

Each row is a run of the stage, or of the sign-off command on its result, that changed the
stage. Slack figures in this table are from the flow's own extraction, in ns, with release 1.0
at byte clock setup +0.667, hold +0.108 on the same extraction.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Seen
     - Cause
     - Fix
   * - 5,276 register inputs judged changed
     - cones compared gate for gate, and synthesis restructures logic far from the change
     - cones compared by random patterns; 146 changed
   * - 6,353 decap cells gone from the ECO layout
     - the stage took out every filler-class cell, decap cells included
     - only the fill cells are taken out
   * - the ``rst_n`` bypass path 0.673 against 0.808
     - new loads on a hold buffer chain of the reset net
     - new loads join the nearest branch of a buffered net, never a hold chain; 0.783
   * - byte clock setup 0.654 against 0.667
     - a new clock gate hung on a trunk net of the byte clock tree, which the router rerouted
     - new clock pins hang on the trees' last level only; 0.666
   * - panel outputs' setup 2.389 against 2.473, ``lcd_clk`` 0.1 ns late
     - new flops on the panel registers' clock leaf and on the leaf of ``lcd_clk``'s buffer
     - such leaves take no new sink, and new flops take their scan enable from the flop that
       they join; 2.473 and 3.230
   * - sign-off: equivalence failed on 41 registers, four combinational loops
     - the branch search followed new buffers, net reuse by value took a look-alike enable,
       and a change that a 25-input priority reached only rarely went unseen
     - branch search over start buffers, reuse by value needs equal leaves, a cone that reads a
       register of one design alone counts as changed, weighted patterns, and ``POLARITY`` an HS
       entry of its own so the image's drain logic stays
   * - ``seek_sol`` differing in the layout
     - the DE pad's buffer chain also fed the line logic, and its first buffer took the new
       register
     - other loads on the chain move to the old register's output first
   * - byte clock setup 0.076
     - new cells legalized up to 404 um away, no free sites near the escape unit
     - decap cells within 10 um of a new cell are taken out first; 0.666
   * - sign-off: the frozen start could not be read; one start cell moved
     - the layout database is newer than sign-off's reader; the frozen flow's timing round
       resized and moved ``load_slew28866``
     - the frozen start is the DEF; the ECO level has a hold round that only adds buffers
   * - sign-off: 60 nets with partial parasitics
     - new registers had unescaped bracketed names
     - names escaped as the flow's netlist reader does
   * - sign-off: clock slew 169 ps at a new synchronizer, fanout 15 on a patch gate
     - a flop placed far from its leaf; synthesis leaves fanout to the layout
     - a flop far from every leaf moves beside the leaf's buffer; nets over the fanout limit
       are split with every other net held

The ECO in the release run
--------------------------

In the release run at commit e470de2 the stage gave exactly the development build's final DEF
(compared byte for byte). From its log and ``build/eco/backend/reports/eco_changes.txt``::

    eco: 410 cells created, 22 of them flip-flops
    eco: 220 dead cells removed
    eco: 22 of 22 new clock pins hung on leaves of their trees
    eco: 22 new flip-flops stitched into the chains
    eco: 13 buffers split the nets over the fanout limit
    eco: 533 decap cells taken out beside the new cells
    eco: 424 cells added, 753 removed, 0 resized, 0 start cells moved, 823 nets touched
    eco: 0 nets break the antenna rules after routing
    eco: 0 router violations
    eco: 56 hold buffers, 110 nets touched

The patch rewired 108 register inputs (``build/eco/patch/report.txt``). Sign-off's frozen
check counts 480 cells added, 220 removed (the dead gates, each listed under ``except``), none
resized and none moved, and 1327 nets rerouted. That last figure misses the plan's 1100: the plan
counted the 933 nets whose pins changed, and sign-off also counts the neighbours that the
detailed router moved, which also shows in 41 mm (1.2%) more wire. It stays in
``signoff/pending``.

Timing before and after
-----------------------

Worst slack of each clock group from sign-off's timing reports of the release run, in ns, for
release 1.0 and the ECO level. ``path`` is the ``rst_n`` bypass's maximum delay and
``asynchronous`` the recovery and removal checks.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 16 12 12 34

   * - Mode
     - Corner
     - Check
     - Group
     - 1.0
     - 1.1
     - Where 1.1 is lower
   * - func
     - slow
     - setup
     - byte_clk
     - +0.687
     - +0.687
     - same path, 0.3 ps
   * - func
     - slow
     - setup
     - pix_clk
     - +2.397
     - +2.356
     - same path to ``lcd_rgb[32]``, wires beside it rerouted
   * - func
     - slow
     - setup
     - lcd_clk
     - +2.489
     - +2.489
     -
   * - func
     - slow
     - setup
     - esc_clk
     - +39.260
     - +39.261
     -
   * - func
     - slow
     - setup
     - path
     - +0.855
     - +0.784
     - the new reset synchronizer's loads on ``rst_n``
   * - func
     - slow
     - setup
     - asynchronous
     - +1.755
     - +1.742
     - same path, reset net
   * - func
     - fast
     - hold
     - byte_clk
     - +0.106
     - +0.113
     -
   * - func
     - fast
     - hold
     - esc_clk
     - +0.083
     - +0.119
     -
   * - func
     - fast
     - hold
     - pix_clk
     - +0.152
     - +0.152
     -
   * - func
     - fast
     - hold
     - lcd_clk
     - +3.803
     - +3.803
     -
   * - shift
     - slow
     - setup
     - scan_clk
     - +15.783
     - +15.783
     -
   * - shift
     - fast
     - hold
     - scan_clk
     - +0.083
     - +0.113
     -
   * - shift
     - slow
     - hold
     - asynchronous
     - +2.292
     - +2.160
     - new path, removal at the new reset synchronizer

Release 1.0's thinnest margin, hold at the front end's ``LP_TX_DP`` input (+0.083 ns), was
padded by the ECO's hold round, whose margin of 0.06 ns on the flow's extraction covers it; the
escape clock's worst hold is now +0.119 ns, and the chip's worst +0.113 ns. The panel
outputs' port skew is 0.076 ns in release 1.0 and 0.074 ns on the ECO level at the slow corner.
The shift mode's clock arrival spread grew from 0.282 to 0.691 ns at the slow corner (limit
1.2 ns): the new ``polarity_reg[0]`` hangs on an early leaf of the escape clock's tree. The
full comparison of every mode, corner and group was made from both runs' ``timing`` folders.

What failed or went unchecked
-----------------------------

- ``make eco-check-floorplan`` fails on one cell: the pixel-domain reset synchronizer's first
  stage stands in the channel of banks 6 and 7. The stage moves a flop that is far from every
  clock leaf with room beside the nearest leaf's buffer, and that buffer stands in the channel.
  The check's other items pass. It ran on the development build, whose final DEF equals the
  release run's. The stage should keep such a flop out of the bank channels; it stays in
  ``signoff/pending`` for now.
- The ECO layout's picture (``runs/pictures/final_1_1.png``) is drawn by ``make eco-picture``;
  the patch cells are too small to see at that size.
