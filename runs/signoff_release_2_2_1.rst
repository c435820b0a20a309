Release 2.2.1 sign-off run
==========================

The make targets, scripts and files of the change level named here are those of commit c3728f5;
release 3.0 builds from RTL and no longer has them.

Release 2.2.1 was built once from a fresh clone of commit c3728f5 with an empty build folder, on
the 15-core machine with every flow stage pinned to 8 threads. ``make signoff`` built release 2.2
and the change level ``dsirx_chip-eco`` on it, and signed off both side by side. The steps were:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Time
     - Result
   * - ``make ci``
     - 718 s
     - exit 0
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 7810 s
     - exit 0: SIGNOFF OPEN on both levels with routing's top layer alone, both levels' power
       states and own checks passing, the mask list and the rerouted-net list failing on their
       bad inputs as they must
   * - ``signoff run signoff/dsirx_chip.toml --release``
     - 1390 s
     - exit 1, SIGNOFF FAIL on routing's top layer alone
   * - ``signoff run signoff/dsirx_chip_eco.toml --release``
     - 1419 s
     - exit 1, SIGNOFF FAIL on routing's top layer alone

``runs/signoff.csv`` is the file that the recorded run wrote, with the rows of both levels; release
2.2's rows are those of its own release run to the digit. Each release run ran in an output
folder of its own. Release 2.2's final DEF is the one of its release build of commit 2a53350 (the
MD5 sums agree), and the change level's final DEF is the development build's.

Verdicts
--------

The whole runs, as printed::

    SIGNOFF OPEN dsirx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN dsirx_chip-eco (not signed off): 30 passed; open: routing; not applicable: levels, faults, record

On both levels the one open item is routing's top layer, listed in ``tb/pending`` with a reason
that starts with ``tool:``, one row a level::

    OPEN  routing      5 of 6 items passed
            fail top_layer: 74 nets above Metal5: dphy_avdd on TopMetal2 at 105.000 1874.000 um, ...

The check counts the 74 bond pads, which the kit draws on TopMetal2, as routing. The change
level's routing check fails on the same 74 pads, and its own wire lengths on TopMetal1 and
TopMetal2 stay 0 um. The row of release 2.2 (``dsirx_chip:...``) does not cover the level
``dsirx_chip-eco``, so the change level has its own row. ``make check-route-layers`` stands in on
both layouts and passes.

The release runs, side by side, as printed::

    FAIL  routing      5 of 6 items passed, 602 s
    PASS  drc          3 of 3 items passed, 1386 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dsirx_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

    FAIL  routing      5 of 6 items passed, 698 s
    PASS  drc          3 of 3 items passed, 1413 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dsirx_chip-eco (not signed off): 31 passed; failed: routing; not applicable: levels, faults

The release bars allow nothing open, so the ``tool:`` row of routing's top layer fails both
release runs, as it failed those of every release before. The record groups compared every
figure with ``runs/signoff.csv`` and passed. The release runs' DRC leaves out the kit's extra
rules at this size; the recorded whole runs ran them and found no marker.

The change level passes the frozen check and its goals::

    PASS  frozen       10 of 10 items passed, 220 s
    PASS  goals        16 of 16 items passed, 0 s

Its frozen items are ports, pins, pin order, outline, placement, base layers, TopMetal1,
TopMetal2, TopVia1 and TopVia2, each with 0 changes. Its goals hold cells added, removed, moved
and resized at 0 (all 0) and nets rerouted at 60 (27), beside the specification's bench and die
goals.

Checks of the change level
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result
   * - slack
     - 42 of 42 items; worst setup +0.528 ns at slow (byte clock); hold +0.129 ns at fast
   * - clocks
     - panel port skew 0.075 ns, scan shift's port skew 0.891 ns, clock slew at most 86 ps
   * - bench, gatesim
     - 16 items with the patched bench and its ``mode_change`` run; 24 of 24 netlist runs, the
       ``mode_change`` run among them on the synthesized and the final netlist; read latency 5 on
       every bank
   * - coverage, mutants
     - 96.43% of lines, 95.04% of branches; 90% of mutants and 95% of control mutants
   * - equiv, rtl
     - the final netlist proved equal to the patched RTL's synthesis and matched to the patched
       RTL at every point, with no allow entry
   * - crossings, structure
     - 8 of 8 crossing items, the applied mode's crossing into the two spare flip-flops among
       them; 7 of 7 structure items
   * - placement, grid, antenna
     - every instance placed legally, as in 2.2; every supply pin on its net; no antenna
       violation
   * - drc, lvs
     - 3 of 3 items, no marker; LVS 24 of 24
   * - power, ir
     - 99.504 mW on the workload, 69.629 mW of it in the pads, so the core draws 29.87 mW
       (+0.004 mW against 2.2); IR drop 0.48%

Worst slack of each clock group, in ns, release 2.2 against 2.2.1 on the same run:

=====  ======  =====  =============  ========  ========
Mode   Corner  Check  Group          2.2       2.2.1
=====  ======  =====  =============  ========  ========
func   slow    setup  byte_clk       +0.528    +0.528
func   slow    setup  pix_clk        +1.105    +0.944
func   slow    setup  lcd_clk        +1.951    +1.953
func   slow    setup  esc_clk        +38.811   +38.811
func   slow    setup  path           +1.118    +1.118
func   slow    setup  asynchronous   +1.414    +1.414
func   fast    hold   byte_clk       +0.129    +0.129
func   fast    hold   esc_clk        +0.135    +0.135
func   fast    hold   pix_clk        +0.166    +0.166
func   fast    hold   lcd_clk        +3.777    +3.776
shift  slow    setup  scan_clk       +15.634   +15.635
shift  fast    hold   scan_clk       +0.129    +0.129
=====  ======  =====  =============  ========  ========

Only the pixel clock's setup moves: its worst path now starts at the pixel side's mode register
and passes the new multiplexer (*Release 2.2.1: MODE[0] on the spare cells*, The pixel clock's
setup). The new crossing meets its 8.0 ns bound by 6.6 ns, and its hold in scan shift is
+0.130 ns, above the scan group's +0.129 ns elsewhere.

Power states and own checks
---------------------------

``make signoff`` ran the power states and the own checks on both layouts. Core power in mW at the
typical corner::

    power_states: workload: core             40.475522 mW      (2.2: 40.470363)
    power_states: ulps_on: core             2.456129 mW        (2.2: 2.455825)
    power_states: ulps_off: core             2.456556 mW       (2.2: 2.456252)
    power_states: workload_run: core             29.983528 mW  (2.2: 29.980283)

The own checks of the change level, as printed::

    check_scan_shift: PASS four chains of 2238, 2238, 2238, 2238 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: PASS utilization 52.4% (0.882 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out), guard band empty
    check_em: PASS worst 24.7% of the limit, on VDD Metal1
    check_route_layers: pass, 41002 signal nets routed on Metal1 to Metal5 only
    check_targets: PASS 132 targets met, 3 figures reported
    check_antenna_strict: PASS no antenna marker in 31 rules

Release 2.2's own checks printed the same lines, with 40992 nets and its own spare figures. The
targets of the change level, as its targets check printed them::

    check_targets: standard cells: 28173 cells (27900 to 34100)
    check_targets: core power on the workload: 29.87 mW (27.4% below 41.15 mW) (at most 34.98 mW)
    check_targets: hold cells: 1461 cells, 606 of them delay cells (at most 1869, a third fewer than 2804)
    check_targets: hold of byte_clk in func: +0.129 ns (at least +0.113 ns, release 1.1's)
    check_targets: hold of esc_clk in func: +0.135 ns (at least +0.119 ns, release 1.1's)
    check_targets: hold of pix_clk in func: +0.166 ns (at least +0.152 ns, release 1.1's)
    check_targets: hold of scan_clk in shift: +0.129 ns (at least +0.113 ns, release 1.1's)
    check_targets: core power, display off in ULPS: 2.457 mW, 8.2% of 29.87 mW (at most a quarter of the workload's)
    check_targets: spare cells used: 10 (spare_c22_buf_0, spare_c49_buf_0, spare_c49_flop_0, spare_c49_flop_1, spare_c49_inv_0, spare_c49_inv_1, spare_c49_mux2_0, spare_c49_nand2_0, spare_c52_buf_0, spare_c52_mux2_0) (reported)
    check_targets: full spare clusters: 67 of 80 clusters, none of their spares used (at least 45 with the planned mix)

The standard cells are the patched RTL's synthesis (28,173 against 2.2's 28,032). That netlist
is equivalence's reference alone: the layout keeps 2.2's cells, so the hold cells and the area
are 2.2's. The change level's views, spare report, rerouted-net list and mask list::

    spare_report: PASS 1400 spares in 80 clusters; 10 spares used: ..., 67 full clusters left whole; 3860 spare pins with an access point, 0 without; ...
    eco_rerouted: 27 nets rerouted: 27 change nets, 0 neighbours; list in build/eco/backend/reports/eco_rerouted.txt
    gds_xor: 13 layers differ, 0 of them outside the routing metals and vias; list in build/eco/backend/views/dsirx_chip_masks.txt
    gds_xor: PASS only routing metals and vias differ
    pad_table: PASS doc/package.rst matches the change level's layout

and the two checks on their bad inputs::

    gds_moved_cell: moved sg13g2_inv_1 from r0 *1 1368.96,2324.7 by 0.96 um
    gds_xor: FAIL layers outside the routing metals and vias differ: Activ.drawing, GatPoly.drawing, Cont.drawing, pSD.drawing, NWell.drawing
    gds_xor: failed on the GDS with a moved cell, as it must
    eco_rerouted: FAIL nets outside the list changed their pins: _01217_
    eco_rerouted: failed on the broken copy, as it must

The mask list names Metal1 (0.965 um2, the Via1 landings), Metal2 to Metal5 in drawing and fill,
and Via1 to Via4. The fill that changes lies along the new wires, within the change's extent
(x 1,366 to 2,371 um, y 1,049 to 2,211 um), and Activ and GatPoly fill are 2.2's.

What went unchecked
-------------------

As for release 2.2: the power and IR figures rest on the front end's views and on a workload
without cell delays, the idle states are the project's own 20 us windows, and the SRAM and the
front end are black boxes to DRC and LVS. The check that refuses a VSS in command mode and the
whole-line check run on the RTL and the netlists without cell delays. The window of about three
pixel clocks before vertical blanking, in which a switch to command mode starts its path a frame
late, is stated but not run.
