Release 3.0.2 sign-off run
==========================

Release 3.0.2 was built from commit a246ba7 in three fresh clones with empty build folders, on the
15-core machine with every flow stage pinned to 8 threads. The three started within a minute of
each other and shared the machine:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Time
     - Result
   * - ``.ci/run`` (``make ci`` from an empty home)
     - 1627 s
     - exit 0, every unit test passing, and every planted fault and the RTL of releases 3.0 and
       3.0.1 failing their runs
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 10057 s
     - exit 2: SIGNOFF OPEN on routing's top layer alone, the power states passing, and the own
       checks passing but the targets check, whose final-netlist ``latency`` run timed out
   * - ``make gds views fe-views``, then ``signoff run signoff/dsirx_chip.toml --release``
     - 1715 s, then 2369 s
     - SIGNOFF FAIL on routing's top layer and on the record, since this clone's
       ``runs/signoff.csv`` still held release 3.0.1's figures
   * - ``signoff run signoff/dsirx_chip.toml --release`` again in the second clone, with the
       recorded run's ``runs/signoff.csv``
     - 2069 s
     - exit 1, SIGNOFF FAIL on routing's top layer alone, the record 25 of 25
   * - ``make check-targets`` again in the recorded run's clone, with the machine quiet but for
       the release run's DRC and LVS
     - 241 s
     - PASS, 84 targets met

All three builds wrote the same final DEF (MD5 7e378ced2425bd89ab9a09b87c6d4be0), the one that the
development build at the same commit wrote. Later commits change tests, documents, records and
pictures, not the design or its flow.

Verdicts
--------

The recorded run, as printed::

    SIGNOFF OPEN dsirx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record
    OPEN  routing      5 of 6 items passed, 1073 s
            fail top_layer: 74 nets above Metal5: dphy_avdd on TopMetal2 at 105.000 1874.000 um, ...
    PASS  mutants      2 of 2 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 4316 s

The routing check counts the 74 bond pads, which the kit draws on TopMetal2, as routing, as in
every release; ``make check-route-layers`` stands in and passes. Tried again at 81a43f1 (a
document change; the same final DEF, MD5 7e378ced2425bd89ab9a09b87c6d4be0) with ``signoff run
--only routing``, sign-off 1.6d judged it the same way: "OPEN routing 5 of 6 items passed, 404
s", "fail top_layer: 74 nets above Metal5". The mutant check catches 27 of 30
over all modules and 17 of 20 in control logic, with the survivors 1, 25 and 26 (release 3.0's
kinds) and 100, 101 and 108 (*Kathmandu-DSIRX verification*, Release 3.0.2 checks).

The release run with the recorded figures, as printed::

    FAIL  routing      5 of 6 items passed, 886 s
    PASS  mutants      2 of 2 items passed, 1105 s
    PASS  drc          3 of 3 items passed, 2062 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dsirx_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

Own checks of the recorded run, as printed::

    check_scan_shift: PASS four chains of 2179, 2179, 2178, 2179 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: PASS utilization 53.6% (0.901 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out), guard band empty
    check_em: PASS worst 27.7% of the limit, on VSS Metal1
    check_route_layers: pass, 44180 signal nets routed on Metal1 to Metal5 only
    check_targets: FAIL run latency at 12.987 ns, byte clock 8.0 ns, final netlist: timed out after 40 s, not BENCH PASS at 12.987 ns, byte clock 8.0 ns
    check_antenna_strict: PASS no antenna marker in 31 rules

Targets check
-------------

In the recorded run the targets check's final-netlist runs took 21.3 s (``workload``), over 40 s
(``latency``), 18.7 s and 23.0 s (``reset_random``, seeds 1 and 7), while the second clone's
release run shared the machine at the lowest priority. Every other target passed in that run,
the hold-cell count among them (1,642, at most 1,869). Run again in the same clone, with the
release run in its DRC and LVS, the check printed::

    check_targets: run +test=workload +byte_period_ns=8.0 +period_ns=12.987 (final) ended after 16.3 s with status 0, the bench started after 0.7 s
    check_targets: run +test=latency +byte_period_ns=8.0 +period_ns=12.987 (final) ended after 19.1 s with status 0, the bench started after 0.7 s
    check_targets: run +test=reset_random +seed=1 +byte_period_ns=8.0 +period_ns=12.987 (final) ended after 22.9 s with status 0, the bench started after 0.8 s
    check_targets: run +test=reset_random +seed=7 +byte_period_ns=8.0 +period_ns=12.987 (final) ended after 20.2 s with status 0, the bench started after 0.8 s
    check_targets: PASS 84 targets met, 3 figures reported

The final netlist simulates in four states about fifteen times slower than the RTL, so its runs
keep less than half of their 40 s in hand, and a machine shared with a sign-off run's builds can
use it up. ``latency`` alone took 17.7 s on that netlist while two other jobs loaded the machine.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0.1
     - Release 3.0.2
   * - setup: byte, pixel (``te``), panel, escape
     - +0.361, +1.078, +1.347, +37.614 ns
     - +0.317, +1.145, +1.488, +37.385 ns
   * - hold at fast: byte, escape, pixel, scan
     - +0.124, +0.130, +0.164, +0.124 ns
     - +0.121, +0.131, +0.165, +0.121 ns
   * - registers, logic cells at synthesis
     - 9,215, 30,338
     - 8,715, 30,126
   * - cell area, utilization
     - 0.929 mm2, 55.3%
     - 0.901 mm2, 53.6%
   * - hold cells
     - 1,439
     - 1,642
   * - core power, with pads; ULPS
     - 32.12 mW, 108.44 mW; 2.597 mW
     - 32.45 mW, 108.77 mW; 2.554 mW
   * - IR drop, EM
     - 0.53%, 23.8%
     - 0.55%, 27.7%
   * - coverage, mutants
     - 96.3/95.0%, 83.3/85%
     - 96.3/95.0%, 90/85%

Not run here: the kit's extra DRC rules in the release run, which it leaves out above 10,000
cells (the recorded run ran them and passed), and the flow's ``make lvs``, which fails as
installed.
