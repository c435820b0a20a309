Sign-off of the frozen core
===========================

The whole sign-off command ran three times on the frozen core (``runs/flow_core_freeze.rst``). The first
run read the GDS that ``make gds`` builds at commit 50893d5, the second the GDS of commit 9452a4a,
whose merge keeps fill out of the front end. The database, DEF and netlist are the same in both,
so every group but DRC gave the same figures. The third run repeated the second at commit
7905447, once the stale pending row was gone. Each run took 35 to 50 minutes, most of it in DRC,
and wrote ``runs/signoff.csv``.

First run
---------

::

    SIGNOFF OPEN dsirx_chip (not signed off): 27 passed; open: routing, drc

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - lock, design, size, placement, structure, grid, antenna, crossings, equiv, rtl, macros
     - pass
   * - bench, coverage, mutants, gatesim
     - pass: lines 96.4%, branches 94.9%, mutants 90% and 95% of control mutants caught,
       24 of 24 netlist runs
   * - slack, clocks, electrical, corners, parasitics, sdc, constrained, exceptions
     - pass: setup +1.152 ns (func, slow), hold +0.076 ns (func, fast), clock-pin slew 54 ps,
       skew 0.71 ns, panel port skew 0.11 ns
   * - power, ir
     - pass: 106.8 mW (69.5 mW of it the pads), IR drop 0.53% (6.3 mV)
   * - goals
     - pass: payload 4.0 bytes a clock, no underrun, every bank's read latency 5
   * - lvs
     - pass, 24 of 24 items
   * - routing
     - open, top_layer only: the 74 bond pads on TopMetal2 (pending, tool)
   * - drc
     - open, 3 of 6 items

The GatPoly end caps (GFil.j) and the metal coverage windows (M1Fil.h to M5Fil.h) of the first
full pass are gone, with the new Activ fill box and the merge's own metal fill. Three metal fill
rules failed, all inside the front end's outline::

    fail rule/M3Fil.c: 5 of 'Min. Metal3:filler space to Metal3 is 0.42 um' at (359.06, 2320.15) ...
    fail rule/M4Fil.c: 7 of 'Min. Metal4:filler space to Metal4 is 0.42 um' at (528.16, 2085.44) ...
    fail rule/M5Fil.c: 161 of 'Min. Metal5:filler space to Metal5 is 0.42 um' at (507.00, 2167.84) ...

The markers lie along the front end's Metal5 supply stripes and its edge pins. The merge's own
2 um squares filled the front end, because the reader's cell for a LEF view holds only a point,
and the merge took that as the black box's outline: the keep-out for metal fill was empty, and
the one for Activ and GatPoly fill covered only 122 um around the front end's corner. The
merge now reads the outline from the view's ``SIZE``, keeps metal fill 0.42 um off it, and keeps
the base-layer fill out of the front end and its guard band. The density report of this run gave
Activ 37.16% and GatPoly 17.75%, with fill that will now leave about 0.16 mm2 of the die.

The deck notes 1260 markers where the kit's bond pads meet their I/O cells (Pad.fR), which the
command does not count. The kit's SRAM layout is a black box to the command, so its off-grid
Metal1 pins, which the kit's deck flags when run on its own, are not judged.

The project's own checks on this layout::

    check_scan_shift: PASS four chains of 2207, 2207, 2207, 2207 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: PASS utilization 52.6% (0.884 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out), guard band empty
    check_em: PASS worst 55.2% of the limit, on VDD Metal1
    check_targets: PASS 22 targets met

The target check first failed: its bench run took the front end's stub for the bench's model and
ended on the watchdog, so the check now leaves out a file that defines a module a second time. The
electromigration check first failed on 10 via segments that it did not place on their vias; it
now finds each via around its segment. The route-layer check passes with every signal net on
Metal1 to Metal5.

Second run
----------

With fill kept out of the front end, the deck's main, extra and density rules find no marker::

    FAIL  drc          3 of 4 items passed, 3070 s
            fail pending/*: nothing fails under the pending row dsirx_chip:drc: remove the row
    SIGNOFF FAIL dsirx_chip (not signed off): 27 passed; failed: drc; open: routing

The only failure was the pending row that no longer matched a miss, and the row is gone
(commit 7905447). The density table of this run::

    Activ      Density % = 35.86%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 16.73%  [Min = 15.00%]
    Metal1     Density % = 42.20%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 39.15%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 48.64%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 50.73%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 49.84%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 44.66%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 36.87%  [Min = 25.00%,  Max = 70.00%]

Activ passes by less than a point, since the front end and its guard band now take no Activ
fill (37.16% in the first run). A larger core or a denser tile would be needed before anything
takes more room from the fill. The own checks, run again on this run's IR-drop currents and the
same layout, pass as before, and each fails on its bad input (``make check-selftest``).

Third run
---------

The same GDS at commit 7905447::

    PASS  lvs          24 of 24 items passed, 1415 s
    PASS  drc          3 of 3 items passed, 2908 s
    SIGNOFF OPEN dsirx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Only routing's top layer stays open, as a fault of the check (``signoff/pending``).

Stricter antenna deck
---------------------

The command's closing notes for this kit warn that its antenna deck passes most pins of a black
box that a gate drives, since it counts a driver that only a higher metal joins. A copy of the
kit's antenna deck, edited as those notes give it, ran on the final GDS outside the project
(35 minutes, not committed) and wrote no marker in any of its 31 rule categories. That copy was
not shown failing on a bad input.
