Release 3.0 sign-off run
========================

Release 3.0 was built once from a fresh clone of commit 69d6d5f with an empty build folder, on
the 15-core machine with every flow stage pinned to 8 threads. The steps were:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Time
     - Result
   * - ``make ci``
     - 601 s
     - exit 0, the targets check passing with the layout targets not judged, as in CI, and every
       planted fault of the grade testbench failing its run
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 5906 s
     - exit 0: SIGNOFF OPEN with routing's top layer alone, the power states and every
       own check passing, the hold-cell count listed as a miss
   * - ``signoff run signoff/dsirx_chip.toml --release``
     - 1255 s
     - exit 1, SIGNOFF FAIL on routing's top layer alone, the record 25 of 25

``runs/signoff.csv`` holds the rows of ``dsirx_chip`` that the recorded run wrote; the rows of
release 2.2.1's retired change level were taken out of it afterwards. CI's own script
(``.ci/run``, which calls ``make ci`` from an empty home) passed on commit d83ab29 in 515 s. The release run ran in an
output folder of its own. The final DEF is the one of the development build that preceded the
run, to the byte (MD5 5296563e1e99d89ea37d499da8a2c4f5).

Two earlier fresh-clone runs stopped in ``make ci`` on the floorplan check's broken copy, whose
expected messages named chain 1 and a full cluster 44: with 3.0's netlist the first cut scan
connection lies on chain 3 and cluster 44 is a strip cluster. The check found both faults, and
commits 8d68ffb and 46e29f1 made the expectations follow them. A development run of the whole
sign-off before the release then showed the own targets check failing on two items: the bench's
``mode_change`` run on the final netlist outlasted its 40 s budget, and the hold cells numbered
2,088. Commit 69d6d5f leaves ``mode_change`` out of the check's netlist runs, since sign-off's
gate simulation runs it on both netlists, and lists the hold cells as a miss with their cause.

Verdicts
--------

The whole run, as printed::

    SIGNOFF OPEN dsirx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record

The one open item is the routing check's top layer, listed in ``tb/pending`` with a reason that
starts with ``tool:``::

    OPEN  routing      5 of 6 items passed, 565 s
            fail top_layer: 74 nets above Metal5: dphy_avdd on TopMetal2 at 105.000 1874.000 um, ...

The check counts the 74 signal and analog bond pads, which the kit draws on TopMetal2, as
routing. The same command version (1.6d) judged it so again. ``make check-route-layers`` stands
in and passes.

The release run, as printed::

    FAIL  routing      5 of 6 items passed, 523 s
            fail top_layer: 74 nets above Metal5: dphy_avdd on TopMetal2 at 105.000 1874.000 um, ...
    PASS  drc          3 of 3 items passed, 1249 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dsirx_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

Own checks, as printed::

    check_scan_shift: PASS four chains of 2245, 2245, 2245, 2245 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: PASS utilization 53.6% (0.901 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out), guard band empty
    check_em: PASS worst 30.8% of the limit, on VSS Metal1
    check_route_layers: pass, 42401 signal nets routed on Metal1 to Metal5 only
    check_targets: PASS 76 targets met, 1 listed as misses, 3 figures reported
    check_antenna_strict: PASS no antenna marker in 31 rules

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2.1, 14.44 ns
     - Release 3.0, 12.987 ns
   * - Setup at slow: byte, pixel, panel outputs, escape
     - +0.528, +0.944, +1.953, +38.811 ns
     - +0.557, +1.377, +1.550, +37.128 ns
   * - Panel outputs hold at slow and fast
     - +3.776 ns at slow
     - +2.527, +3.052 ns
   * - ``te`` arrival and slack
     - 8.095 ns, +1.912 ns
     - 7.220 ns, +1.377 ns
   * - Hold at fast: byte, escape, pixel, scan
     - +0.129, +0.135, +0.166, +0.129 ns
     - +0.124, +0.130, +0.165, +0.124 ns
   * - Logic cells, registers
     - 28,185, 8,952
     - 28,269, 8,980
   * - Utilization (own check)
     - 52.4%
     - 53.6%
   * - Hold cells
     - 1,461
     - 2,088 (listed miss, at most 1,869)
   * - Clock slew, scan and panel port skew
     - 85.7 ps, 0.891, 0.075 ns
     - 81.6 ps, 0.893, 0.075 ns
   * - IR drop, EM
     - 0.48%, 24.7%
     - 0.53%, 30.8%
   * - Core power on the workload, with pads
     - 29.87 mW, 99.50 mW
     - 32.16 mW, 108.48 mW
   * - Clocks of the power figure's activity: byte, pixel, escape
     - 8.0, 14.44, 50 ns
     - 8.0, 12.987, 50 ns
   * - Core power, display off in ULPS
     - 2.457 mW
     - 2.566 mW
   * - Coverage, mutants
     - 96.4/95.0%, 90/95%
     - 96.4/95.0%, 86.7/95%

The pixel clock's worst path is now ``te`` (its register near the north-east panel pads, its pad
2 mm away on the west edge). The decode tree that set 2.2.1's figure has +1.461 ns, to
``lcd_rgb[39]``. Core power rose by 2.29 mW with the pixel domain's 11% higher rate and the
parity and held-event registers. The hold-cell count rose by 627: about 520 pad the escape
register read's held word, which shift mode times as a synchronous path between the byte and
escape trees (``make hold-census``: 745 cells end in the escape domain, against 97 in 2.2.1).
A buffer at the root of the word's source branch, tried at the clock tree stage in a scratch
build, left the count at 2,052, because the shortfall appears only after routing. The miss is
listed in the targets check.

Not run: the kit's extra DRC rules, which sign-off leaves out of a release of over 10,000 cells.
