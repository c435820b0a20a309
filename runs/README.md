# Runs

One row per run that decided something; the record of each is the file named in its row.
Slack is the byte clock's at the slow corner (5% derates, 3% uncertainty), in ns, with ideal
clocks before the clock tree. Area is standard-cell area.

The pictures in `pictures/` are generated: `final.png` is the final layout of release 3.0.2
(`make final-picture`, `flow/picture.tcl`) and `spares.png` its map of spare clusters (`make
spare-map`, `scripts/spare_map.py`), both drawn from the release build of commit a246ba7 (final
DEF MD5 7e378ced…). The others
are kept from the runs whose records show them.

| Run | Commit | Stage reached | WNS | TNS | Hold | Overflow | DRC | Area | Record |
|---|---|---|---|---|---|---|---|---|---|
| First synthesis, FIFO depth 16 and 32 | cfb532c | synthesis | -1.30 (estimate) | -38.4 | n/a | n/a | n/a | 30,744 and 32,228 cells | [synth_first.rst](synth_first.rst) |
| First pass, trial floorplan | 4d51b47 | first global route | +0.435 placed, -1.832 routed | -61.5 routed | -0.717 (no tree) | 170,239 | not run | 0.81 mm2 | [flow_first_pass.rst](flow_first_pass.rst) |
| CI checks shown failing | 4d51b47 | placement | | | | | | | [flow_ci_checks.rst](flow_ci_checks.rst) |
| Second floorplan | a4ecacd | first global route | +0.800 placed, +0.776 routed | 0 | -0.691 (no tree) | 205 | not run | 0.836 mm2 | [flow_floorplan_v2.rst](flow_floorplan_v2.rst) |
| Back end on the second floorplan | e640286 | GDS | +0.713 | 0 | +0.096 | 10 (gated) | 0 router markers | 0.878 mm2 | [backend_route.rst](backend_route.rst) |
| Sign-off, whole command, first final layout | 1f96877 | sign-off | +0.750 | 0 | +0.091 | n/a | drc 3 of 10 | 0.878 mm2 | [signoff_full.rst](signoff_full.rst) |
| Sign-off without DRC and LVS, committed flow | e640286 | sign-off | +0.750 | 0 | +0.091 | n/a | not run | 0.878 mm2 | [signoff_full.rst](signoff_full.rst) |
| Core fixed at RTL freeze, spine fill trials | 50893d5 | GDS | +1.128 | 0 | +0.079 | 12 (gated) | 0 router markers | 0.884 mm2 | [flow_core_freeze.rst](flow_core_freeze.rst) |
| Sign-off, whole command, frozen core | 50893d5 | sign-off | +1.152 | 0 | +0.076 | n/a | drc 3 of 6 (173 fill markers) | 0.884 mm2 | [signoff_freeze.rst](signoff_freeze.rst) |
| Sign-off, whole command, fill kept out of the front end | 9452a4a | sign-off | +1.152 | 0 | +0.076 | n/a | 0 markers | 0.884 mm2 | [signoff_freeze.rst](signoff_freeze.rst) |
| Sign-off, whole command, stale pending row removed | 7905447 | sign-off | +1.152 | 0 | +0.076 | n/a | 0 markers | 0.884 mm2 | [signoff_freeze.rst](signoff_freeze.rst) |
| Routing and density closure: two-cut supply stacks, no routing share in hand, east column on the gcell grid, denser Activ and GatPoly fill | 7e2f871 | GDS | +0.667 | 0 | not recorded | 0 after the trees and after hold repair | 0 router markers; Activ 37.68% with this fill on the layout of 0d5d489 | 0.896 mm2 | [flow_closure.rst](flow_closure.rst) |
| Release 1.0: fresh clone, `make ci`, `make signoff --record`, `--release`, strict antenna deck | 8d776e3 | sign-off | +0.687 | 0 | +0.083 | 0 | 0 markers; Activ 37.67% | 0.896 mm2 | [signoff_release.rst](signoff_release.rst) |
| Functional ECO of release 1.1, development build: patch, placement, clock leaves, hold round, sign-off's logic, timing and layout groups | 466f0dd to e470de2 | ECO final layout and partial sign-off | +0.666 (flow's extraction) | 0 | +0.113 | n/a (incremental route) | 0 router markers; DRC clean on an earlier ECO layout | 0.899 mm2 | [eco_release_1_1.rst](eco_release_1_1.rst) |
| Release 1.1: fresh clone, `make ci`, `make signoff --record` on both levels, `--release` on each | e470de2 | sign-off, both levels | +0.687 | 0 | +0.083 (1.0), +0.113 (ECO) | 0 (1.0) | 0 markers on both | 0.896 and 0.899 mm2 | [signoff_release_1_1.rst](signoff_release_1_1.rst) |
| Release 2.0 trial: release 1.1's RTL at the 8.0 ns byte clock | fe00b1b | first global route, clock trees | -1.126 placed, -1.032 with the trees | -138.0 placed | +0.100 (trees, estimate) | 0 | not run | | [trial_8ns.rst](trial_8ns.rst) |
| Release 2.0 RTL and flow changes, clean clone | 86d0ab8 | GDS | -0.234 placed, +0.535 routed | 0 routed | +0.096 | 0 | 0 router markers | | [rtl_2_0.rst](rtl_2_0.rst) |
| Release 2.0 sign-off, first run (stopped in DRC) | 86d0ab8 | sign-off | +0.531 | 0 | +0.094 | n/a | not finished | | [signoff_2_0_closure.rst](signoff_2_0_closure.rst) |
| Release 2.0 sign-off, second run | 69f515f | sign-off | +0.456 | 0 | +0.100 | n/a | see record | | [signoff_2_0_closure.rst](signoff_2_0_closure.rst) |
| Release 2.0, first release run: fresh clone, `make ci`, `make signoff --record`, `--release` | 263dfb8 | sign-off | +0.456 | 0 | +0.099 | 0 | 0 markers | 0.903 mm2 | [signoff_release_2_0.rst](signoff_release_2_0.rst) |
| Hold floors per clock in the ECO round, development build from the release build's routed database | d56ad20 | GDS, sign-off's timing, placement, power and IR groups | +0.456 | 0 | +0.129 | n/a (incremental route) | 0 router markers | 0.904 mm2 | [eco_hold_floors.rst](eco_hold_floors.rst) |
| Release 2.0 run of 81cf5d3, stopped in its own checks after SIGNOFF OPEN | 81cf5d3 | sign-off | +0.456 | 0 | +0.129 | 0 | 0 markers | 0.904 mm2 | [signoff_release_2_0.rst](signoff_release_2_0.rst) |
| Release 2.0: fresh clone, `make ci`, `make signoff --record`, `--release` | 270bffb | sign-off | +0.456 | 0 | +0.129 | 0 | 0 markers | 0.904 mm2 | [signoff_release_2_0.rst](signoff_release_2_0.rst) |
| Hold repair with the kit's delay cells, development build of release 2.0's RTL | 32ce19d | final layout, sign-off's timing groups | +0.251 | 0 | +0.129 | 0 | not run | | [backend_hold_delay_cells.rst](backend_hold_delay_cells.rst) |
| Clock trees from `buf_2` leaves, development build | 4ca4012 | final layout, sign-off's timing and power groups | +0.262 | 0 | +0.127 | 0 | not run | | [backend_clock_power.rst](backend_clock_power.rst) |
| Clock gates with the flow changes, first layout | a18ec57 | final layout, sign-off's timing and power groups | -0.231 (`rst_n` bound) | | +0.123 | 0 | not run | | [power_recovery_2_1.rst](power_recovery_2_1.rst) |
| Shift-mode `rst_n` exception and reset synchronizers placed with the lanes | 8dc3bab | final layout, sign-off's timing, power and layout groups | +0.479 | 0 | +0.127 | 0 | not run | 0.861 mm2 | [power_recovery_2_1.rst](power_recovery_2_1.rst) |
| Release 2.1: fresh clone, `make ci`, `make signoff --record`, `--release` | 11962c6 | sign-off | +0.479 | 0 | +0.127 | 0 | 0 markers | 0.861 mm2 | [signoff_release_2_1.rst](signoff_release_2_1.rst) |
| Spare-cell stage, development builds from the first lattice to the release plan | 624259b to 804d415 | final layout, sign-off's timing, power and logic groups | +0.528 | 0 | +0.129 | 0 | not run | 0.882 mm2 | [backend_spares.rst](backend_spares.rst) |
| Release 2.2: fresh clone, `make ci`, `make signoff --record`, `--release` | 2a53350 | sign-off | +0.528 | 0 | +0.129 | 0 | 0 markers | 0.882 mm2 | [signoff_release_2_2.rst](signoff_release_2_2.rst) |
| Release 2.2.1 change on the spares, development builds: crossing hold, parser check, routing, new paths, pixel setup against 2.1 | 20f769c to c3728f5 | change level's final layout and GDS, sign-off's logic, timing and layout groups | +0.528 | 0 | +0.129 | n/a (incremental route, 27 nets) | 0 router markers | 0.882 mm2 | [eco_release_2_2_1.rst](eco_release_2_2_1.rst) |
| Release 2.2.1: fresh clone, `make ci`, `make signoff --record` on both levels, `--release` on each | c3728f5 | sign-off, both levels | +0.528 | 0 | +0.129 | 0 (2.2) | 0 markers on both | 0.882 mm2 | [signoff_release_2_2_1.rst](signoff_release_2_2_1.rst) |
| Release 3.0 trial: the folded RTL at the 12.987 ns pixel clock, and the delay-code tap chosen by the code outputs | 46323e8, 9619228 | final layout, sign-off's timing groups | +0.005, then +0.472 (byte); pixel +1.404 | 0 | +0.129 | 0 | not run | | [trial_3_0.rst](trial_3_0.rst) |
| Release 3.0 spare placement: same-domain spare flip-flops, delay cells, clearance from the decode tree | 2cd72e3 | final layout, sign-off's timing groups | +0.423 (byte); pixel +1.230 | 0 | +0.127 | 0 | not run | | [backend_spares_3_0.rst](backend_spares_3_0.rst) |
| Release 3.0 RTL changes and freeze: sync guard, line parity, held command frame event | 3c7a97c | final layout, sign-off's timing and function groups | +0.557 (byte); pixel +1.377 | 0 | +0.124 | 0 | not run | | [rtl_3_0.rst](rtl_3_0.rst) |
| Release 3.0: fresh clone, `make ci`, `make signoff --record`, `--release` | 69d6d5f | sign-off | +0.557 (byte); pixel +1.377 | 0 | +0.124 | 0 | 0 markers | 0.901 mm2 | [signoff_release_3_0.rst](signoff_release_3_0.rst) |
| Release 3.0.1 mends: the first layouts, the spare stage's tie net, the reset as data, the pixel soft reset, the crossings check | 350b284, d6b7124 | final layout, sign-off's timing, crossings and function groups | -1.282 placed with the reset as data, then -0.234 placed and +0.404 final (byte); pixel +0.623 | 0 | +0.123 | 0 | not run | | [rtl_3_0_1.rst](rtl_3_0_1.rst) |
| Release 3.0.1: fresh clone, `.ci/run`, `make signoff --record`, `--release` | 8c38082 | sign-off | +0.361 (byte); pixel +1.078 | 0 | +0.124 | 0 | 0 markers | 0.930 mm2 | [signoff_release_3_0_1.rst](signoff_release_3_0_1.rst) |
| Release 3.0.2 layouts: the read crossing without its held word, the merger and lane 0 pattern mends, the lane 3 rule, hold repair with delay cells alone | e61b64e, 4c64d57, 3fe63e1, a246ba7 | final layout; sign-off's slack, electrical, clocks, crossings, equivalence and function groups on two of them | +0.482, +0.326, +0.328, +0.323 at the flow's final report (byte); sign-off +0.317 on the last | 0 | +0.124, +0.130, +0.122, +0.121 | 0 | not run | 0.894, 0.889, 0.899, 0.901 mm2 | [rtl_3_0_2.rst](rtl_3_0_2.rst) |
