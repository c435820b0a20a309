Release 2.0 RTL changes and closure at 8.0 ns
=============================================

The trial of release 1.1's RTL at the 8.0 ns byte clock (*Trial of release 1.1's RTL at the
8.0 ns byte clock*) left four classes to mend: the reader's line loop, the delay codes, the lane
bytes and the SRAM read, with the byte reset's recovery close behind. The first three went into
the RTL, the rest into the clock tree stage.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Class
     - Change
     - Cost
   * - Lane bytes in (-0.33 ns)
     - ``raw_reg`` takes each raw byte with no logic in front; the line state takes one more
       register (``lp_sample``), so HS entry and exit fall on the same bytes (commit 7c57cd3)
     - lane latency 2 to 3 byte clocks, 15 flops a lane; one spare settle clock of a calibration
       code instead of two
   * - Delay codes out (-0.622 ns placed, -1.032 ns with the tree)
     - ``dly_code`` is its own register, loaded with the code of the next state, reset only by the
       power-on reset (commit 7c57cd3)
     - none in behaviour: the code on the port changes in the same clock as in 1.x
   * - Reader loop (-1.126 ns, 26 levels)
     - the line compares are registered behind ``settle`` (commit 92b899b)
     - a skip, cut or background line may come one byte clock later; read latency unchanged

Each change keeps the locked bench passing in all twelve runs, and the unit tests of the lanes
and the scan-out gained checks that failed on planted faults (the commit messages list them).
The lane change was also shown equal to release 1.1's receiver behind a one-register delay of
its inputs by a bounded proof in a scratch folder, with two stated exceptions (a change of
``cal_enable`` in one clock, and the code's return to the stored value one clock after a lane
reset); that proof is not part of the repository.

Flow changes
------------

Commit 86d0ab8 places each delay-code register just outside the front end's guard band facing
its pin, and after the tree is built hangs each lane's five registers on a buffer of their own on
the tap that leaves them the most setup. Every lane chose the root net of the byte tree, after
``BYTE_CLK``, one buffer and the byte clock mux. The SRAM clock tap now leaves the DOUT path
0.5 ns of setup at the tree where any tap can, because the first routed pass at 8.0 ns read the
DOUT path 0.38 ns worse than the tree's estimate (bank 2: +0.313 ns, then -0.067 ns routed). Hold
repair keeps 0.1 ns of setup, because in that pass shift-mode hold cells on the ``rst_n`` input
took its bound to +0.024 ns.

Results
-------

Built from commit 86d0ab8 in a clean clone, on 8 threads. Slack is the slow corner's, with 5%
derates and 0.24 ns of uncertainty on the byte clock, from the flow's own reports; the routed
figures use the flow's extraction, not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - Trial (fe00b1b)
     - 2.0 RTL (86d0ab8)
   * - Placed, ideal clocks, byte clock WNS
     - -1.126 ns
     - -0.234 ns
   * - Placed, byte clock TNS
     - -138.0 ns over 567 ends
     - -114.5 ns over 512 ends
   * - With the tree, before repair, slow corner
     - -3.387 ns
     - +0.128 ns
   * - With the tree, after repair, slow corner
     - -1.032 ns
     - +0.066 ns
   * - Routed, byte clock
     - not routed
     - +0.535 ns
   * - Routed, every group at the slow corner
     - not routed
     - +0.500 ns (``rst_n`` bound)
   * - Routed, hold at the fast corner
     - not routed
     - +0.096 ns (``LP_TX_DN``)

The placed byte clock misses by 0.234 ns with ideal clocks, within the 0.40 ns allowed. Every one
of its 512 failing endpoints is an SRAM's DOUT register (``make path-classes``: eight classes of
64, -0.225 to -0.234 ns, one level), which the tree's lead mends. The RTL of release 2.0 was
therefore frozen at commit 92b899b. A later change needs a reason from a report, a review or a
failing test.

Interfaces of the routed layout, same run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Figure
     - Budget
   * - ``BYTE_CLK`` to a delay code at the front end, slow
     - 1.881 ns (+1.079 ns)
     - 2.96 ns
   * - Delay code hold at the front end, fast
     - +0.348 ns
     - 0
   * - Lane byte into ``raw_reg``, slow setup and fast hold
     - +5.074 ns and +0.897 ns
     - 0
   * - ``rst_n`` to the last reset synchronizer's bypass
     - 7.500 ns
     - 8.0 ns
   * - SRAM DOUT setup, slow, banks 0 to 7
     - +0.535 to +0.913 ns
     - 0
   * - SRAM input hold, fast
     - at least +0.170 ns
     - 0
   * - ``LP_TX_DN`` hold, fast (release 1.x: ``LP_TX_DP`` +0.083 ns)
     - +0.096 ns
     - 0

SRAM clock leads from the tree stage, slow corner (fast corner), against release 1.x's 0.72 to
1.6 ns: bank 0 0.922 (0.333), bank 1 0.940 (0.349), bank 2 1.124 (0.425), bank 3 1.292 (0.492),
bank 4 1.047 (0.339), bank 5 0.926 (0.341), bank 6 1.371 (0.562), bank 7 1.403 (0.584) ns. The
layout holds 3,051 hold cells, counted by name (the tree stage's hold repair reports 2,233 cells
added, global route's 693 and the ECO round's 14, each net of the cells it removed), of which 1,273 sit in chains that end at SRAM pins, against 1,358 and 891 in
release 1.x's final layout. The larger leads at 8.0 ns cost about 380 more hold cells on the SRAM
inputs; the rest of the growth is the shift mode's reset and chain inputs, which hold repair now
pads downstream of the ``rst_n`` bound.

Later changes
-------------

Two changes followed the freeze, each for a failing test or run. The command run of the bench
failed at the 17.37 ns pixel period (2.0's ratio), and at 15.0 and 18.0 ns, because a display off
inside an active line cut it into image and background; from commit f9a2d90 a display off takes
effect at the end of the line in progress. The first sign-off run failed the shift mode's port
skew on the delay-code registers, which the root tap put 1.45 ns ahead of the mean (1.2 ns
allowed); from commit 69f515f their tap may lead the byte tree's mean by 1.0 ns at most.

One flow change was tried and not kept. With the SRAM read nets held unbuffered, which the
SRAM's Liberty capacitance limit of 6.4e-14 pF otherwise fills with two or three buffers, the
byte clock's worst routed path moved into the packet parser at +0.054 ns (a ``data_left``
register) and the hold repair added 2,197 and 879 cells against 2,233 and 693. The buffers stay.
