Sign-off runs of the routed chip
================================

Two runs of the sign-off command judged the routed layout. The first, the whole command, read
the back end's first final layout (commit 1f96877, before the front end had supply pins). The
second read the layout that the committed flow builds (commit e640286 and later, in
build/lead/be/final), with every group but DRC and LVS, and wrote runs/signoff.csv. The DRC and
LVS figures below are therefore the first run's, on a layout that differs from the second by the
front end's supply grid and the merge's own metal fill.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Check
     - Run
     - Result
   * - lock, design, size, placement, structure, grid, antenna, crossings, equiv, rtl
     - second
     - pass
   * - bench, coverage, mutants, gatesim
     - second
     - pass (every run on the RTL and on the netlists from three random starts and all ones)
   * - slack, clocks, electrical, corners, parasitics, sdc, constrained, exceptions
     - second
     - pass: setup +0.750 ns (func, slow), hold +0.091 ns (fast), clock-pin slew 54 ps, skew 0.82 ns
   * - power, ir
     - second
     - pass: 105.5 mW (69.5 mW of it the pads), IR drop 0.49% (5.9 mV)
   * - macros
     - second
     - pass, once the front end's view has supply pins
   * - goals
     - second
     - pass: payload 4.0 bytes a clock, no underrun, every bank's read latency 5
   * - routing
     - second
     - fail, top_layer only: 74 port nets "above Metal5", which are the bond pads (pending, tool)
   * - lvs
     - first
     - pass, 25 of 25 items
   * - drc
     - first
     - fail, 3 of 10 items: fill rules (below)

The DRC items that failed::

  fail rule/GFil.j: 68872 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
  fail rule/M1Fil.h: 2 of '... Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 um2 ... 25.00'
  fail rule/M3Fil.c: 7 of '... Min. Metal3:filler space to Metal3 is 0.42 um' at (353.92, 2163.21) ...
  fail rule/M5Fil.h: 10 of '... Metal5 and Metal5:filler coverage ratio ... 25.00'

The GatPoly fill tiles need a longer end cap over their Activ tiles, and the coverage windows lie
over the spine and the band above the columns, where the kit's metal fill leaves the rows bare.
The merge has since gained its own Metal1 to Metal5 fill, with which the kit's density deck
passes (runs/backend_route.rst), but no sign-off DRC has run on that GDS yet. The whole first
run took 51 minutes, 32 of them in DRC.

The project's own checks on the second run's layout: the route layers pass (42,827 signal nets on
Metal1 to Metal5 only), the guard band holds no cell, utilization is 45.5% of the free core
against 52% (fail), and the electromigration check fails on 10 TopVia2 segments of VDD that it
cannot place on a shape of the net.

Core for 52% at RTL freeze
--------------------------

The second run places 0.878 mm2 of cells after the tree and repairs. At 52% that needs 1.688 mm2
of free core; with the SRAMs and their halos (2.294 mm2) and the front end and its guard band
(0.130 mm2) the core is 4.112 mm2, 2028 um square. With the ring's inner edge 32 um off the core,
an edge is 2092 um, 25 sites of 83.7 um, and the die about 2730 um square.
