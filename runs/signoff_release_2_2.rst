Release 2.2 sign-off run
========================

Release 2.2 was built once from a fresh clone of commit 2a53350 with an empty build folder, on
the 15-core machine with every flow stage pinned to 8 threads. The steps were:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Time
     - Result
   * - ``make ci``
     - 372 s
     - exit 0, the targets check passing 94 targets (the layout targets not judged, as in CI)
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 5944 s
     - exit 0: SIGNOFF OPEN with routing's top layer alone, the power states and every own
       check passing
   * - ``signoff run signoff/dsirx_chip.toml --release``
     - 1375 s
     - exit 1, SIGNOFF FAIL on routing's top layer alone

``runs/signoff.csv`` is the file that the recorded run wrote. The release run ran in an output
folder of its own. CI's own script (``.ci/run``, which calls ``make ci`` from an empty home)
passed on commit 1ef385c in 397 s.

An earlier fresh-clone run of commit dc82582 ended its whole sign-off run in the same SIGNOFF
OPEN, with the same figures, but its scan shift check failed::

    check_scan_shift: FAIL the chains shift through 8952 of 9092 flip-flops

The check counted the 140 spare flip-flops, which join no chain by design. Commit 2a53350 counts
them apart, and the run above is the release run. The final layouts of the two runs, and of the
development build of commit 804d415, are the same file (the DEF's MD5 sums agree).

Verdicts
--------

The whole run, as printed::

    SIGNOFF OPEN dsirx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record

The one open item is again the routing check's top layer, listed in ``tb/pending`` with a reason
that starts with ``tool:``::

    OPEN  routing      5 of 6 items passed, 550 s
            fail top_layer: 74 nets above Metal5: dphy_avdd on TopMetal2 at 105.000 1874.000 um, ...

The check counts the 74 signal and analog bond pads, which the kit draws on TopMetal2, as
routing. The same command version (1.6d) judged it so again, while sign-off's own wire lengths
on TopMetal1 and TopMetal2 stay 0 um. ``make check-route-layers`` stands in and passes.

The release run, as printed::

    FAIL  routing      5 of 6 items passed, 592 s
    PASS  drc          3 of 3 items passed, 1371 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dsirx_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

The release bars allow nothing open, so the ``tool:`` row of routing's top layer fails the
release run, as it failed those of releases 1.0 to 2.1. The record group compared every figure
with ``runs/signoff.csv`` and passed. The release run's DRC leaves out the kit's extra rules at
this size; the recorded whole run ran them and found no marker.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result
   * - slack
     - 42 of 42 items; worst setup +0.528 ns at slow (byte clock); hold +0.129 ns at fast (byte
       and scan clocks)
   * - clocks
     - panel port skew 0.075 ns at slow; scan shift's port skew 0.891 ns (at most 1.2), at the
       delay-code registers; clock slew at most 86 ps at the typical corner
   * - bench, gatesim
     - 16 items; 24 of 24 netlist runs on the synthesized and the final netlist, spares in it;
       every bank's read latency 5
   * - coverage, mutants
     - 96.4% of lines, 95.0% of branches; 90% of mutants and 95% of control mutants, the four
       survivors of the kinds argued since release 1.0
   * - equiv, rtl, crossings, structure
     - every point proved with no entry for the spares; 8 of 8 crossing items
   * - placement, grid, antenna
     - every instance placed legally, the spares FIRM among them; every supply pin on its net
   * - drc, lvs
     - 3 of 3 items, no marker; LVS 24 of 24, 108,319 instances and 42,090 nets compared
   * - power, ir
     - 99.50 mW on the workload with an 8.0 ns byte clock, 69.63 mW of it in the pads, so the
       core draws 29.87 mW; IR drop 0.48% on VDD and 0.41% on VSS
   * - goals
     - 11 of 11: payload 4 bytes per byte clock, no underrun, read latency 5 on every bank, die
       area 7,507,600 um2

Worst slack of each clock group, in ns, against release 2.1 and release 1.1:

=====  ======  =====  =============  ========  ========  ========
Mode   Corner  Check  Group          1.1       11962c6   2a53350
=====  ======  =====  =============  ========  ========  ========
func   slow    setup  byte_clk       +0.687    +0.579    +0.528
func   slow    setup  pix_clk        +2.356    +1.875    +1.105
func   slow    setup  lcd_clk        +2.489    +1.949    +1.951
func   slow    setup  esc_clk        +39.261   +39.114   +38.811
func   slow    setup  path           +0.784    +0.479    +1.118
func   slow    setup  asynchronous   +1.742    +1.002    +1.414
func   fast    hold   byte_clk       +0.113    +0.127    +0.129
func   fast    hold   esc_clk        +0.119    +0.135    +0.135
func   fast    hold   pix_clk        +0.152    +0.167    +0.166
func   fast    hold   lcd_clk        +3.803    +3.786    +3.777
shift  slow    setup  scan_clk       +15.783   +15.773   +15.634
shift  fast    hold   scan_clk       +0.113    +0.127    +0.129
=====  ======  =====  =============  ========  ========  ========

The pixel clock lost 0.77 ns of setup, still 1.1 ns in hand. The spare clusters in the north band
and beside the panel pads move its registers a little, and the tree's branches to the spare
flip-flops change its arrivals. The panel clock's hold group, the panel window at the pins, is
+3.777 ns beyond the panel's 3 ns hold and 26 ps below release 1.1's. It is set by the output pads
and the pixel tree, and no hold cell serves it, so the hold target covers the four groups that the
ECO round pads.

Power states
------------

``make power-states`` after the recorded run (core power in mW at the typical corner)::

    power_states: workload: core             40.470363 mW
    power_states: ulps_on: core             2.455825 mW
    power_states: ulps_off: core             2.456252 mW
    power_states: workload_run: core             29.980283 mW

The whole workload run lands within 0.4% of sign-off's 29.87 mW. The spare cells draw 0.605 mW
on the workload and 0.086 mW in ULPS, almost all of it in their flip-flops' clock pins.

Own checks
----------

As printed by ``make check-all`` after the recorded run::

    check_scan_shift: PASS four chains of 2238, 2238, 2238, 2238 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: PASS utilization 52.4% (0.882 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out), guard band empty
    check_em: PASS worst 24.7% of the limit, on VDD Metal1
    check_route_layers: pass, 40992 signal nets routed on Metal1 to Metal5 only
    check_targets: PASS 132 targets met, 2 figures reported
    check_antenna_strict: PASS no antenna marker in 31 rules

The release 2.2 targets and those of release 2.1, as the targets check printed them::

    check_targets: standard cells: 28032 cells (27900 to 34100)
    check_targets: standard cells counts build/flow/synth/dsirx_chip.v, which holds no spare cell; the final layout's spares are counted apart
    check_targets: core power on the workload: 29.87 mW (27.4% below 41.15 mW) (at most 34.98 mW)
    check_targets: hold cells: 1461 cells, 606 of them delay cells (at most 1869, a third fewer than 2804)
    check_targets: hold of byte_clk in func: +0.129 ns (at least +0.113 ns, release 1.1's)
    check_targets: hold of esc_clk in func: +0.135 ns (at least +0.119 ns, release 1.1's)
    check_targets: hold of pix_clk in func: +0.166 ns (at least +0.152 ns, release 1.1's)
    check_targets: hold of scan_clk in shift: +0.129 ns (at least +0.113 ns, release 1.1's)
    check_targets: core power, display off in ULPS: 2.456 mW, 8.2% of 29.87 mW (at most a quarter of the workload's)
    check_targets: full spare clusters: 70 of 80 clusters (at least 45 with the planned mix)
    check_targets: spare reach: 143.0 um, _38396_ (sg13g2_a22oi_1) (every logic cell within 150 um)
    check_targets: spare cell area: 19632 um2, 1.17% of 1.681 mm2 (at most 1.5% of the free core)
    check_targets: cells of the final layout: 40036 logic cells and 1400 spare cells (reported)
    check_targets: spare cells' power: 0.605 mW, 0.61% of 99.500 mW in 1400 rows (reported)

The ten clusters without the full mix are the strip clusters, which hold no flip-flop. The hold
cell line counts every delay cell of the layout, slew buffers among them. The self-test of the
checks (``make check-selftest``), run in the development build, whose final layout is this one,
before the scan shift check's change, failed every one of its 28 bad inputs with the expected
message. ``make
views`` wrote the spare list, and its spare report printed::

    spare_report: PASS 1400 spares in 80 clusters; 3860 spare pins with an access point, 0 without; 0 clusters over 80% of the tracks of a layer; 0 of 40036 logic cells beyond the 150 um reach, the farthest 143.0 um from its nearest cluster

What went unchecked
-------------------

The power and IR figures rest on the front end's views, which carry no power of their own, and
on a workload without cell delays. The idle states are the project's own measurement on 20 us
windows. The SRAM and the front end are black boxes to DRC and LVS. The netlist runs of the
targets check have no cell delays, and they cover four of the bench's twelve runs at 2.0's
clocks. No metal-only change was made on the spares, so the steps in the integration notes rest
on the review's worked fixes, not on a routed ECO.
