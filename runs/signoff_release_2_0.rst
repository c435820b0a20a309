Release 2.0 sign-off run
========================

Release 2.0 was built once from a fresh clone of commit 263dfb8 with an empty build folder, on
the 15-core machine with every flow stage pinned to 8 threads. The steps were:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Time
     - Result
   * - ``.ci/run`` (``make ci``) from an empty home
     - 291 s
     - exit 0, the targets check passing 66 targets
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 6179 s
     - exit 0: SIGNOFF OPEN with routing's top layer alone, every own check passing
   * - ``signoff run signoff/dsirx_chip.toml --release``
     - 1596 s
     - exit 1, SIGNOFF FAIL on routing's top layer alone

``runs/signoff.csv`` is the file that the recorded run wrote. The release run ran in an output
folder of its own, beside the recorded run's own checks.

Verdicts
--------

The whole run, as printed::

    SIGNOFF OPEN dsirx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record

The one open item is the routing check's top layer, listed in ``tb/pending`` with a reason that
starts with ``tool:``::

    OPEN  routing      5 of 6 items passed, 698 s
            fail top_layer: 74 nets above Metal5: dphy_avdd on TopMetal2 at 105.000 1874.000 um, ...

The check counts the ports' own shapes, and the ports of this chip are its 74 signal and analog
bond pads, which the kit draws on TopMetal2. ``make check-route-layers`` stands in and passes.

The release run, as printed::

    FAIL  routing      5 of 6 items passed, 738 s
    PASS  drc          3 of 3 items passed, 1589 s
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
     - 42 of 42 items; byte clock setup +0.456 ns, hold +0.099 ns at the front end's ``LP_TX``
       pins at the fast corner; every group in the record *Release 2.0 sign-off closure runs*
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

Own checks
----------

As printed by ``make check-all`` after the recorded run::

    check_scan_shift: PASS four chains of 2238, 2238, 2238, 2238 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: PASS utilization 53.7% (0.903 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out), guard band empty
    check_em: PASS worst 36.1% of the limit, on VSS Metal1
    check_route_layers: pass, 45127 signal nets routed on Metal1 to Metal5 only
    check_targets: PASS 66 targets met
    check_antenna_strict: PASS no antenna marker in 31 rules

What went unchecked
-------------------

The power and IR figures rest on the front end's views, which carry no power of their own, and
on a workload without cell delays. The SRAM and the front end are black boxes to DRC and LVS.
The netlist runs of the bench use the front end model's default byte clock of 9.624 ns; the runs
at 8.0 ns are RTL runs, in ``make check-targets``.
