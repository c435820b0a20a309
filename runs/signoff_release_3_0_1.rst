Release 3.0.1 sign-off run
==========================

Release 3.0.1 was built once from a fresh clone of commit 8c38082 with an empty build folder, on
the 15-core machine with every flow stage pinned to 8 threads. ``make ci`` ran in a second fresh
clone of the same commit, as ``.ci/run`` does it. The steps were:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Time
     - Result
   * - ``.ci/run`` (``make ci`` from an empty home)
     - 1418 s
     - exit 0, with the mutant check open on its listed row, every unit test passing, and every
       planted fault and release 3.0's RTL failing its runs
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 9134 s
     - exit 2: SIGNOFF OPEN on the mutant check and routing's top layer, the power
       states passing, and the own checks failing on utilization and on one run's time budget,
       both listed in ``tb/pending``
   * - ``signoff run signoff/dsirx_chip.toml --release``
     - 2282 s
     - exit 1, SIGNOFF FAIL on the mutant check and routing's top layer, the record 25 of 25

An earlier fresh-clone run of commit af9a085, the same RTL and layout scripts without the
mutant check's row, built the same final DEF to the byte (MD5 98fae7ac6c3c60bca72e265d50b1881d)
and its own checks failed on the same two items after SIGNOFF FAIL on mutants. The rows in
``tb/pending`` that list the two own-check misses came after commit 8c38082, with the hold-cell
count taken out of the targets check's misses.
Later commits change tests, documents, records and pictures, not the design or its flow.

Verdicts
--------

The whole run, as printed::

    SIGNOFF OPEN dsirx_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, levels, faults, record

Both open items are listed in ``tb/pending``::

    OPEN  routing      5 of 6 items passed, 824 s
    OPEN  mutants      1 of 2 items passed, 1014 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The routing check counts the 74 bond pads, which the kit draws on TopMetal2, as routing, as in
every release; ``make check-route-layers`` stands in and passes. The mutant draw follows the new
RTL, and the locked bench misses two mutants of the new logic, which the project's unit tests
catch (*Kathmandu-DSIRX verification*, Release 3.0.1 checks). The control draw passes with 17 of
20.

The release run, in an output folder of its own, as printed::

    FAIL  routing      5 of 6 items passed, 543 s
    FAIL  mutants      1 of 2 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 2273 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dsirx_chip (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, levels, faults

Own checks, as printed::

    check_scan_shift: PASS four chains of 2304, 2304, 2303, 2304 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: FAIL utilization 55.3% is outside 52% +/- 2 points
    check_em: PASS worst 23.8% of the limit, on VSS Metal1
    check_route_layers: pass, 44784 signal nets routed on Metal1 to Metal5 only
    check_targets: FAIL run reset_random seed 1 at 12.987 ns, byte clock 8.0 ns, final netlist: timed out after 40 s, not BENCH PASS at 12.987 ns, byte clock 8.0 ns
    check_antenna_strict: PASS no antenna marker in 31 rules

Utilization rose from 53.6% to 55.3% in the core that release 1.0 fixed at its RTL freeze. At
the spare stage the cells grew from 806,348 to 842,450 um2: 16,199 um2 of logic joined to no
unit, 7,842 in the escape unit (the register image's order queue, 123 more flip-flops), 6,731 in
the lanes (106 more flip-flops for the sync history and the wait) and 4,877 in the line store (the
tie cells of the SRAM pin registers). Nothing was taken out to meet the bar in this release, and
the item is listed with this cause.

The targets check gives each run on a netlist the bench's 40 s. ``reset_random`` on the final
netlist reached its last round in that time and was stopped. Run alone afterwards on the same
netlist in the same simulator, it printed ``BENCH PASS`` in 34.4 s, and sign-off's gate simulation
passed every run on both netlists from four starts (24 of 24). Every other target of the check
was met, the hold-cell count among them.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0
     - Release 3.0.1
   * - Setup at slow: byte, pixel, panel outputs, escape
     - +0.557, +1.377, +1.550, +37.128 ns
     - +0.361, +1.078, +1.347, +37.614 ns
   * - Panel outputs hold at slow and fast
     - +2.527, +3.052 ns
     - +2.609, +3.093 ns
   * - ``te`` arrival and slack
     - 7.220 ns, +1.377 ns
     - 7.520 ns, +1.078 ns
   * - Hold at fast: byte, escape, pixel, scan
     - +0.124, +0.130, +0.165, +0.124 ns
     - +0.124, +0.130, +0.164, +0.124 ns
   * - Synthesized logic cells, registers
     - 28,269, 8,980
     - 30,338, 9,215
   * - Utilization (own check)
     - 53.6%
     - 55.3% (listed miss, 52% +/- 2)
   * - Hold cells
     - 2,088 (listed miss, at most 1,869)
     - 1,439, 477 of them delay cells
   * - Clock slew, scan and panel port skew
     - 81.6 ps, 0.893, 0.075 ns
     - 82.1 ps, 0.802, 0.075 ns
   * - IR drop, EM
     - 0.53%, 30.8%
     - 0.53%, 23.8%
   * - Core power on the workload, with pads
     - 32.16 mW, 108.48 mW
     - 32.12 mW, 108.44 mW
   * - Core power, display off in ULPS
     - 2.566 mW
     - 2.597 mW
   * - Spares: full clusters, reach, flip-flop reach, area
     - 73 of 83, 147.3 um, 141.9 um, 1.30%
     - 74 of 84, 147.4 um, 143.4 um, 1.31%
   * - Coverage, mutants
     - 96.4/95.0%, 86.7/95%
     - 96.3/95.0%, 83.3/85%

The pixel clock's worst path is still ``te`` at its pin, 0.30 ns later than in release 3.0 on
this placement, with its budget of 8.597 ns met by 1.08 ns. The byte clock's worst paths are the
SRAM read paths, as before. The escape register read's held word, which padded about 520 hold
cells in release 3.0, needs few on this layout: ``make hold-census`` on the development build of
commit 350b284, with the same mends, counted 96 hold cells ending in the escape domain, against
745 in release 3.0, and 1,439 in all.

Not run: the kit's extra DRC rules, which sign-off leaves out of a release of over 10,000 cells.
