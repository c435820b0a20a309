Release 1.1 sign-off run
========================

The make targets, scripts and files of the change level named here are those of commit e470de2;
release 3.0 builds from RTL and no longer has them.

Release 1.1 was built once from a fresh clone of commit e470de2 with an empty build folder, on
the 15-core machine with every flow stage pinned to 8 threads. ``make signoff`` builds release
1.0 from its frozen RTL and scripts, then the ECO level from release 1.0's final database, and
signs off both side by side. The steps were:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Time
     - Result
   * - ``.ci/run`` (``make ci``) from an empty home
     - 469 s
     - exit 0
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 5538 s
     - exit 2: release 1.0 OPEN with its own checks passing, the ECO level FAIL on its goal
       of rerouted nets with its own checks passing
   * - ``signoff run signoff/dsirx_chip.toml --release``
     - 1630 s
     - exit 1, SIGNOFF FAIL on routing's top layer alone
   * - ``signoff run signoff/dsirx_chip_eco.toml --release``
     - 1642 s
     - exit 1, SIGNOFF FAIL on routing's top layer and the goal of rerouted nets

``make signoff`` exits 2 because the ECO level's run failed its goal of rerouted nets, which is
the sub-make's failure; both levels ran to the end with their own checks. ``runs/signoff.csv``
is the file that the recorded run wrote, with rows for ``dsirx_chip`` and ``dsirx_chip-eco``. The ECO stage and its timing before and after are in *Functional ECO of
release 1.1*.

Verdicts
--------

The whole run, as printed for each level::

    SIGNOFF OPEN dsirx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL dsirx_chip-eco (not signed off): 29 passed; failed: goals; open: routing; not applicable: levels, faults, record

The ECO level failed its own goal of rerouted nets::

    fail nets_rerouted 1327 (at most 1100)

That goal was set from the plan before the run, from the nets whose pins the ECO changed, and
sign-off also counts the neighbours that the detailed router moved. It is not raised after the
fact: it stands in ``signoff/pending`` (added after this run), which makes the ECO level's whole
run OPEN with the same checks. Every other check of the ECO level passed, among them:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - ECO level
   * - equiv
     - every register's next state proved against the patched synthesis, 148 s
   * - rtl
     - every point proved against the patched RTL, 690 s
   * - frozen
     - ports, pins, pin order, outline and placement kept; 480 cells added, 220 removed (the
       dead gates, each listed), 0 resized, 0 moved
   * - drc, lvs
     - 863 rules with density, no marker; LVS 24 of 24 items
   * - ir
     - VDD 0.641%, VSS 0.533% (release 1.0: 0.639% and 0.531%)
   * - clocks
     - panel port skew 0.074 ns at the slow corner (release 1.0: 0.076 ns); clock slew at most
       73 ps (limit 150)
   * - bench, coverage, mutants
     - 16 items; 96.4% lines, 95.0% branches; 90% of mutants and 95% of control mutants
   * - rebuilt
     - the front end's four views equal a fresh run of their generator, on both levels

The release runs, as printed:

::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dsirx_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

    FAIL  goals        13 of 14 items passed, 0 s
            fail nets_rerouted: 1327 (at most 1100)
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dsirx_chip-eco (not signed off): 30 passed; failed: routing, goals; not applicable: levels, faults

The release bars allow nothing open, so the ``tool:`` row of routing's top layer fails both
levels, as it failed release 1.0's release run. Both record groups compared their figures with
``runs/signoff.csv`` and passed. The two release runs ran side by side on the same build, with
the two whole runs' folders kept, each in an output folder of its own.

Own checks
----------

Both levels' own checks passed, as printed, release 1.0 first::

    check_scan_shift: PASS four chains of 2215, 2215, 2215, 2215 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: PASS utilization 53.3% (0.896 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out), guard band empty
    check_em: PASS worst 25.9% of the limit, on VSS Metal1
    check_route_layers: pass, 44196 signal nets routed on Metal1 to Metal5 only
    check_targets: PASS 22 targets met
    check_antenna_strict: PASS no antenna marker in 31 rules

and the ECO level::

    check_scan_shift: PASS four chains of 2215, 2215, 2219, 2233 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: PASS utilization 53.5% (0.899 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out), guard band empty
    check_em: PASS worst 26.0% of the limit, on VSS Metal1
    check_route_layers: pass, 44456 signal nets routed on Metal1 to Metal5 only
    check_targets: PASS 22 targets met
    check_antenna_strict: PASS no antenna marker in 31 rules

What went unchecked
-------------------

- The floorplan check of the ECO level ran on the development build, whose final DEF equals
  the release run's byte for byte; it fails on one flop in the channel of banks 6 and 7
  (*Functional ECO of release 1.1*).
- The first global route was not run again, since the ECO keeps release 1.0's placement.
