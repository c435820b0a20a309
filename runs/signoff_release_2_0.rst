Release 2.0 sign-off run
========================

Release 2.0 was built once from a fresh clone of commit 270bffb with an empty build folder, on
the 15-core machine with every flow stage pinned to 8 threads. The steps were:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Time
     - Result
   * - ``make ci``
     - 477 s
     - exit 0, the targets check passing 94 targets
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 6708 s
     - exit 0: SIGNOFF OPEN with routing's top layer alone, every own check passing
   * - ``signoff run signoff/dsirx_chip.toml --release``
     - 1423 s
     - exit 1, SIGNOFF FAIL on routing's top layer alone

``runs/signoff.csv`` is the file that the recorded run wrote. The release run ran in an output
folder of its own, beside the recorded run's own checks. CI's own script (``.ci/run``, which
calls ``make ci`` from an empty home) passed on the same commit in 495 s.

Verdicts
--------

The whole run, as printed::

    SIGNOFF OPEN dsirx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record

The one open item is the routing check's top layer, listed in ``tb/pending`` with a reason that
starts with ``tool:``::

    OPEN  routing      5 of 6 items passed, 498 s
            fail top_layer: 74 nets above Metal5: dphy_avdd on TopMetal2 at 105.000 1874.000 um, ...

The check counts the ports' own shapes, and the ports of this chip are its 74 signal and analog
bond pads, which the kit draws on TopMetal2. The same command version (1.6d) judged it so again,
while sign-off's own wire lengths on TopMetal1 and TopMetal2 stay 0 um. ``make
check-route-layers`` stands in and passes.

The release run, as printed::

    FAIL  routing      5 of 6 items passed, 625 s
    PASS  drc          3 of 3 items passed, 1417 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dsirx_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

The release bars allow nothing open, so the ``tool:`` row of routing's top layer fails the
release run, as it failed those of releases 1.0 and 1.1. The record group compared every figure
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
     - 42 of 42 items; byte clock setup +0.456 ns, hold +0.129 ns (byte and scan clocks) at the
       fast corner, the front end's ``LP_TX`` pins +0.140 ns
   * - clocks
     - panel port skew 0.076 ns at the slow corner; scan shift's port skew 0.977 ns (at most
       1.2), at the delay-code registers; clock slew at most 54 ps at the typical corner
   * - bench, gatesim
     - 16 items; 24 of 24 netlist runs, every bank's read latency 5 in all eight
   * - coverage, mutants
     - 96.5% of lines, 95.1% of branches; 27 of 30 mutants and 19 of 20 control mutants, the
       four survivors those of release 1.x
   * - equiv, rtl, crossings, structure
     - every point proved; 8 of 8 crossing items
   * - drc, lvs
     - 3 of 3 items, no marker (1260 inside black boxes, where a bond pad meets its I/O cell,
       not counted); LVS 24 of 24
   * - power, ir
     - 110.8 mW on the workload with an 8.0 ns byte clock; IR drop 0.69% on VDD, 0.58% on VSS
   * - goals
     - 11 of 11: payload 4 bytes per byte clock, no underrun, read latency 5 on every bank, die
       area 7,507,600 um2

Worst slack of each clock group, in ns, against the first release run of 2.0 (commit 263dfb8)
and release 1.1:

=====  ======  =====  =============  ========  ========  ========
Mode   Corner  Check  Group          1.1       263dfb8   270bffb
=====  ======  =====  =============  ========  ========  ========
func   slow    setup  byte_clk       +0.687    +0.456    +0.456
func   slow    setup  pix_clk        +2.356    +1.593    +1.582
func   slow    setup  lcd_clk        +2.489    +2.022    +2.022
func   slow    setup  esc_clk        +39.261   +38.734   +38.734
func   slow    setup  path           +0.784    +0.432    +0.432
func   slow    setup  asynchronous   +1.742    +0.769    +0.769
func   fast    hold   byte_clk       +0.113    +0.107    +0.129
func   fast    hold   esc_clk        +0.119    +0.099    +0.139
func   fast    hold   pix_clk        +0.152    +0.139    +0.166
func   fast    hold   lcd_clk        +3.803    +3.816    +3.816
shift  slow    setup  scan_clk       +15.783   +15.623   +15.624
shift  fast    hold   scan_clk       +0.113    +0.099    +0.129
=====  ======  =====  =============  ========  ========  ========

Own checks
----------

As printed by ``make check-all`` after the recorded run::

    check_scan_shift: PASS four chains of 2238, 2238, 2238, 2238 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: PASS utilization 53.7% (0.904 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out), guard band empty
    check_em: PASS worst 36.1% of the limit, on VSS Metal1
    check_route_layers: pass, 45269 signal nets routed on Metal1 to Metal5 only
    check_targets: PASS 122 targets met
    check_antenna_strict: PASS no antenna marker in 31 rules

Earlier release runs
--------------------

The first release run of 2.0, at commit 263dfb8, gave the same verdicts (SIGNOFF OPEN on
routing's top layer alone, ``--release`` failing on it alone) with hold below release 1.1's in
four groups. Commit d56ad20 added the ECO round's hold floors (run record *Hold floors in the ECO
round*). A run of commit 81cf5d3, which has the floors but not the targets check's netlist runs,
passed ``make ci`` and reached the same SIGNOFF OPEN in ``make signoff``, but a command given in
its clone with another thread count rebuilt its build folder while its own checks ran. That run
was stopped. Its rebuilt final DEF is byte for byte this run's, and so is the development build's.

What went unchecked
-------------------

The power and IR figures rest on the front end's views, which carry no power of their own, and
on a workload without cell delays. The SRAM and the front end are black boxes to DRC and LVS.
The netlist runs of the targets check have no cell delays, and they cover four of the bench's
twelve runs at 2.0's clocks.
