Release 2.1 sign-off run
========================

Release 2.1 was built once from a fresh clone of commit 11962c6 with an empty build folder, on
the 15-core machine with every flow stage pinned to 8 threads. The steps were:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Time
     - Result
   * - ``make ci``
     - 363 s
     - exit 0, the targets check passing 94 targets (the layout targets not judged, as in CI)
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 7277 s
     - exit 0: SIGNOFF OPEN with routing's top layer alone, the power states and every own
       check passing
   * - ``signoff run signoff/dsirx_chip.toml --release``
     - 1549 s
     - exit 1, SIGNOFF FAIL on routing's top layer alone

``runs/signoff.csv`` is the file that the recorded run wrote. The release run ran in an output
folder of its own. CI's own script (``.ci/run``, which calls ``make ci`` from an empty home)
passed on commit 3871391, whose later commits change only documents, records and one self-test
case's match text, in 415 s.

Verdicts
--------

The whole run, as printed::

    SIGNOFF OPEN dsirx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record

The one open item is again the routing check's top layer, listed in ``tb/pending`` with a reason
that starts with ``tool:``::

    OPEN  routing      5 of 6 items passed, 665 s
            fail top_layer: 74 nets above Metal5: dphy_avdd on TopMetal2 at 105.000 1874.000 um, ...

The check counts the 74 signal and analog bond pads, which the kit draws on TopMetal2, as
routing. The same command version (1.6d) judged it so again, while sign-off's own wire lengths
on TopMetal1 and TopMetal2 stay 0 um. ``make check-route-layers`` stands in and passes.

The release run, as printed::

    FAIL  routing      5 of 6 items passed, 546 s
    PASS  drc          3 of 3 items passed, 1542 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dsirx_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

The release bars allow nothing open, so the ``tool:`` row of routing's top layer fails the
release run, as it failed those of releases 1.0, 1.1 and 2.0. The record group compared every
figure with ``runs/signoff.csv`` and passed. The release run's DRC leaves out the kit's extra
rules at this size; the recorded whole run ran them and found no marker.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result
   * - slack
     - 42 of 42 items; worst setup +0.479 ns at slow (``scan_in`` bound), byte clock +0.579 ns;
       hold +0.127 ns at fast (byte and scan clocks)
   * - clocks
     - panel port skew 0.095 ns at slow; scan shift's port skew 0.721 ns (at most 1.2), at the
       delay-code registers; clock slew at most 82 ps at the typical corner
   * - bench, gatesim
     - 16 items; 24 of 24 netlist runs, every bank's read latency 5
   * - coverage, mutants
     - 96.4% of lines, 95.0% of branches; 27 of 30 mutants and 19 of 20 control mutants, the
       four survivors of the kinds argued since release 1.0
   * - equiv, rtl, crossings, structure
     - every point proved; 8 of 8 crossing items
   * - drc, lvs
     - 3 of 3 items, no marker; LVS 24 of 24
   * - power, ir
     - 98.36 mW on the workload with an 8.0 ns byte clock, 69.63 mW of it in the pads, so the
       core draws 28.73 mW; IR drop 0.51% on VDD and on VSS
   * - goals
     - 11 of 11: payload 4 bytes per byte clock, no underrun, read latency 5 on every bank, die
       area 7,507,600 um2

Worst slack of each clock group, in ns, against release 2.0 and release 1.1:

=====  ======  =====  =============  ========  ========  ========
Mode   Corner  Check  Group          1.1       270bffb   11962c6
=====  ======  =====  =============  ========  ========  ========
func   slow    setup  byte_clk       +0.687    +0.456    +0.579
func   slow    setup  pix_clk        +2.356    +1.582    +1.875
func   slow    setup  lcd_clk        +2.489    +2.022    +1.949
func   slow    setup  esc_clk        +39.261   +38.734   +39.114
func   slow    setup  path           +0.784    +0.432    +0.479
func   slow    setup  asynchronous   +1.742    +0.769    +1.002
func   fast    hold   byte_clk       +0.113    +0.129    +0.127
func   fast    hold   esc_clk        +0.119    +0.139    +0.135
func   fast    hold   pix_clk        +0.152    +0.166    +0.167
func   fast    hold   lcd_clk        +3.803    +3.816    +3.786
shift  slow    setup  scan_clk       +15.783   +15.624   +15.773
shift  fast    hold   scan_clk       +0.113    +0.129    +0.127
=====  ======  =====  =============  ========  ========  ========

The panel clock's hold group is the panel window at the pins, +3.786 ns beyond the panel's 3 ns
hold, and falls 17 ps below release 1.1's. It is set by the output pads and the pixel tree, and no
hold cell serves it, so release 2.1's hold target covers the four groups that the ECO round pads.

Power states
------------

``make power-states`` after the recorded run (core power in mW at the typical corner)::

    power_states: workload: core             39.415097 mW
    power_states: ulps_on: core             2.214053 mW
    power_states: ulps_off: core             2.214497 mW
    power_states: workload_run: core             28.826266 mW

The whole workload run lands within 0.35% of sign-off's 28.73 mW.

Own checks
----------

As printed by ``make check-all`` after the recorded run::

    check_scan_shift: PASS four chains of 2238, 2238, 2238, 2238 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: PASS utilization 51.2% (0.861 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out), guard band empty
    check_em: PASS worst 21.7% of the limit, on VSS Metal1
    check_route_layers: pass, 40516 signal nets routed on Metal1 to Metal5 only
    check_targets: PASS 129 targets met
    check_antenna_strict: PASS no antenna marker in 31 rules

The release 2.1 targets, as the targets check printed them::

    check_targets: standard cells: 28032 cells (27900 to 34100)
    check_targets: core power on the workload: 28.73 mW (30.2% below 41.15 mW) (at most 34.98 mW)
    check_targets: hold cells: 1448 cells, 546 of them delay cells (at most 1869, a third fewer than 2804)
    check_targets: hold of byte_clk in func: +0.127 ns (at least +0.113 ns, release 1.1's)
    check_targets: hold of esc_clk in func: +0.135 ns (at least +0.119 ns, release 1.1's)
    check_targets: hold of pix_clk in func: +0.167 ns (at least +0.152 ns, release 1.1's)
    check_targets: hold of scan_clk in shift: +0.127 ns (at least +0.113 ns, release 1.1's)
    check_targets: core power, display off in ULPS: 2.214 mW, 7.7% of 28.73 mW (at most a quarter of the workload's)

The check counts every delay cell of the layout in its hold-cell line: 535 of the 546 are hold
cells, and 11 (named ``load_slew*``) are slew buffers that repair placed while the delay cells
were free to hold repair. ``make hold-census`` gives 1,448 hold cells, 309 of them at SRAM pins.
The self-test of the checks (``make check-selftest``), run on the development layout of the same
code, failed every one of its 24 bad inputs with the expected message.

What went unchecked
-------------------

The power and IR figures rest on the front end's views, which carry no power of their own, and
on a workload without cell delays. The idle states are the project's own measurement on 20 us
windows. The SRAM and the front end are black boxes to DRC and LVS. The netlist runs of the
targets check have no cell delays, and they cover four of the bench's twelve runs at 2.0's
clocks. The logic cell count, 28,032, sits 132 cells above the low end of the specification's
31,000 +/- 10%.
