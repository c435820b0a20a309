# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080, 60 Hz
parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as `dsirx_chip`: a ring of 94
bonded pads in a 100-pin LQFP, a black-box D-PHY front end in the north-west corner, eight
1024 x 64 SRAMs as an 11-line store, about 28,000 logic cells and 1,400 spare cells for
metal-only changes. It is timed at a 125 MHz byte clock, which takes links of 831 Mbps to
1.0 Gbps per lane.

![routed layout](runs/pictures/final.png)

## Release 2.2

Release 2.2 is the current release. It is release 2.1 with spare cells in the base layers, so
that a later fix can be made in metal and vias alone. The RTL, clocks, package, pad ring, die,
floorplan and function are release 2.1's. What changed and why:

- A layout stage between scan stitching and detailed placement places 80 clusters of spare
  cells: 70 full clusters of two scan flip-flops, a MUX2, two NAND2, two NOR2, two inverters, an
  XOR2, an AOI21, an OAI21, a BUF2 and five tie cells, and 10 strip clusters of the gates alone
  in the strips beside the SRAM columns, which are narrower than a flip-flop. Every logic cell
  and every free row lies within 150 um of a cluster, so an ECO net stays short.
- The spare flip-flops sit on their domain's clock tree and synchronized reset from the start.
  With their clock pins tied they would be unclocked registers in every timing run, and an ECO
  would have to branch a routed leaf that already drives 8 sinks. The cost is 0.6 mW of clock-pin
  power and 0.56 mW in the tree branches that reach them.
- Every other spare input is tied, no spare output has a net, spares join no scan chain, and
  the gates and ties are kept out of repair and resizing.
- The floorplan check in CI, the targets check and a new spare report hold the plan: count, mix,
  names, reach, the guard band, halos and SRAMs, ties, resets, chains, the router's access to
  every spare pin and the global route's use around each cluster.

![spare clusters](runs/pictures/spares.png)

The map shows the SRAMs (green), the front end and its guard band (red), each cluster's 150 um
reach, and the clusters by the domains of their flip-flops: byte blue, escape green, pixel
orange, two domains purple, strip clusters white.

**Release 2.2 is not signed off.** Its recorded run at commit 2a53350 ends in SIGNOFF OPEN
with one open item, routing's top layer, a fault of the check for a chip with a pad ring (below),
and `signoff run --release` fails on that item alone. Every other check of sign-off and every own
check passes.

## Targets and results

Release 2.2's figures come from its release run at commit 2a53350: `make ci`, then `make
signoff SIGNOFF_ARGS=--record`, then `signoff run --release`, from a fresh clone with an empty
build folder (runs/signoff_release_2_2.rst). Later commits change only documents, records and
pictures.
Release 2.1's come from its release run at commit 11962c6 (runs/signoff_release_2_1.rst). Slack
is sign-off's, at the slow corner for setup and the fast corner for hold, with 5% derates.

| Target | Specification | Release 2.1 | Release 2.2 |
|---|---|---|---|
| Spare clusters of the planned mix | at least 45 | none | **70** full, and 10 strip clusters without flip-flops |
| Reach of every logic cell to a cluster | at most 150 um | none | **143.0 um** |
| Spare cell area | at most 1.5% of the free core | none | **19,632 um2, 1.17%** |
| Logic cells, counted apart from spares | 31,000 +/- 10% | 28,032 | 28,032 (synthesized netlist; 1,400 spare cells apart) |
| Core power on the workload (sign-off's power less its pads) | at most 34.98 mW, 15% below 2.0's 41.15 mW | 28.73 mW | **29.87 mW**, of it 0.605 mW in spare cells |
| Hold cells | at most 1,869 | 1,448 | **1,461** |
| Hold by group at fast: byte, escape, pixel, scan | at least release 1.1's +0.113, +0.119, +0.152, +0.113 ns | +0.127, +0.135, +0.167, +0.127 ns | +0.129, +0.135, +0.166, +0.129 ns |
| Core power, display off, link in ULPS | at most a quarter of the workload's | 2.21 mW, 7.7% (own measurement) | **2.46 mW, 8.2%** (own measurement) |
| Byte clock, slow corner, 5% OCV, 3% uncertainty | 125 MHz (8.000 ns) | setup +0.579 ns | setup +0.528 ns |
| Pixel and escape clocks | 69.25 and 20 MHz | setup +1.875 and +39.114 ns | setup +1.105 and +38.811 ns |
| `rst_n`, crossings and LP states bounded to one byte clock | 8.0 ns | +0.479 ns | +1.118 ns |
| Scan shift on four chains | 25 MHz, chains shift | +15.773 ns, chains of 2238 | +15.634 ns, chains of 2238 |
| Scan shift port skew | at most 1.2 ns | 0.721 ns | 0.891 ns |
| Panel port skew, slow corner | at most 0.5 ns | 0.095 ns | 0.075 ns |
| Panel window at the pins | 3 ns setup and hold at the falling edge | +1.949 / +3.786 ns | +1.951 / +3.777 ns |
| Read latency, every bank | at most 6 byte clocks | 5 | 5 |
| Payload and underrun, also at the 8.0 ns byte clock | 4 bytes per byte clock, no underrun | 4.0, 0 | 4.0, 0 |
| Utilization | 52 +/- 2% | 51.2% | 52.4% with the spares |
| IR drop, EM | within 3%, clean | 0.51%, 21.7% of the limit | 0.48%, 24.7% of the limit |
| DRC, LVS | clean | 0 markers, 24 of 24 | 0 markers, 24 of 24 |
| Coverage, mutants | 90% lines and branches, 85% and 70% | 96.4/95.0%, 90/95% | 96.4/95.0%, 90/95% |

### Power by category and unit

In mW at the typical corner. The workload columns are sign-off's own per-instance power, split
by `make power-tables`. The ULPS columns are `make power-states` on the final layout with the
display off and the link in ULPS, with activity from a zero-delay simulation of the final
netlist (doc/power.rst). With the display on, 2.2 draws 2.456 mW of core power, as with it off.

| Category | Workload, 2.1 | Workload, 2.2 | ULPS, display off, 2.1 | ULPS, display off, 2.2 |
|---|---|---|---|---|
| clock-tree buffers and gates | 6.694 | 7.251 | 0.848 | 1.000 |
| flip-flops | 13.219 | 13.224 | 1.320 | 1.325 |
| SRAMs | 6.001 | 6.001 | 0.006 | 0.006 |
| hold cells | 0.050 | 0.043 | 0.001 | 0.001 |
| combinational | 2.721 | 2.702 | 0.035 | 0.035 |
| spare cells | | 0.605 | | 0.086 |
| pads | 69.630 | 69.629 | 11.094 | 11.094 |
| other | 0.043 | 0.045 | 0.004 | 0.004 |
| total | 98.358 | 99.500 | 13.309 | 13.551 |
| core (total less pads) | 28.728 | 29.871 | 2.214 | 2.456 |

| Unit | Workload, 2.1 | Workload, 2.2 | ULPS, display off, 2.1 | ULPS, display off, 2.2 |
|---|---|---|---|---|
| lane 0 to 3 receivers | 1.683 | 1.686 | 0.000 | 0.000 |
| merger | 0.779 | 0.777 | 0.000 | 0.000 |
| packet layer | 4.433 | 4.428 | 0.001 | 0.001 |
| line store logic | 2.367 | 2.359 | 0.001 | 0.001 |
| SRAMs | 6.012 | 6.010 | 0.006 | 0.006 |
| escape and registers | 1.524 | 1.526 | 0.538 | 0.538 |
| scan-out | 3.513 | 3.524 | 0.774 | 0.778 |
| clock trees | 6.411 | 6.968 | 0.841 | 0.992 |
| hold cells | 0.054 | 0.048 | 0.001 | 0.001 |
| spare cells | | 0.605 | | 0.086 |
| pads | 69.657 | 69.657 | 11.094 | 11.094 |
| other | 1.925 | 1.913 | 0.052 | 0.052 |
| total | 98.358 | 99.500 | 13.309 | 13.551 |

| Domain | Workload, 2.1 | Workload, 2.2 | ULPS, display off, 2.1 | ULPS, display off, 2.2 |
|---|---|---|---|---|
| byte | 26.072 | 26.986 | 0.014 | 0.014 |
| pixel | 1.664 | 1.925 | 1.373 | 1.650 |
| escape | 0.854 | 0.814 | 0.799 | 0.765 |
| crossing | 0.000 | 0.000 | 0.000 | 0.000 |
| none | 0.137 | 0.146 | 0.028 | 0.027 |
| pads | 69.630 | 69.629 | 11.094 | 11.094 |
| total | 98.358 | 99.500 | 13.309 | 13.551 |

The spare flip-flops' clock pins draw the spare cells' power, since their clocks run ungated, and
the tree's branches to them draw most of the rise in the clock trees. Their leakage is 0.23 uW.

### Layout and timing, 2.1 against 2.2

| Figure | Release 2.1 | Release 2.2 |
|---|---|---|
| Spare cells, clusters, area | none | 1,400, 80, 19,632 um2 |
| Hold cells | 1,448 | 1,461 |
| Flip-flops behind a clock gate, clock gates | 7,024 of 8,954, 147 | 7,024 of 8,954, 147 (140 spare flip-flops apart) |
| Cell area, utilization | 0.861 mm2, 51.2% | 0.882 mm2, 52.4% |
| Setup at slow: byte, pixel, panel, escape, bounded paths, asynchronous | +0.579, +1.875, +1.949, +39.114, +0.479, +1.002 ns | +0.528, +1.105, +1.951, +38.811, +1.118, +1.414 ns |
| Hold at fast: byte, escape, pixel, panel, asynchronous | +0.127, +0.135, +0.167, +3.786, +0.278 ns | +0.129, +0.135, +0.166, +3.777, +0.386 ns |
| Shift mode: setup at slow, hold at fast | +15.773, +0.127 ns | +15.634, +0.129 ns |
| Clock latency (scan clock, slow), worst clock slew (typical) | 3.06 ns, 82 ps | 3.04 ns, 86 ps |
| Spare report: pins without access, clusters over 80% of a layer's tracks | none | 0 of 3,860, 0 (most crowded 77.8% on Metal4) |

In ULPS the byte clock stops, so the byte domain draws leakage only. The flip-flops whose clock
still runs with the display off and the link in ULPS:

| Unit | Byte | Pixel | Escape | All |
|---|---|---|---|---|
| escape and registers | 0 | 27 | 564 | 591 |
| scan-out | 0 | 261 | 0 | 261 |
| spare cells | 0 | 23 | 20 | 43 |
| reset synchronizers and other | 0 | 4 | 6 | 10 |
| all units | 0 | 315 | 590 | 905 |

The escape domain keeps its clock, because the escape receiver must watch the lanes for the ULPS
exit and the register unit answers LPDT and turnaround without the HS clock. The pixel domain
keeps its clock, because the panel timing keeps the syncs and the background going with the
display off.

## Release 2.1

Release 2.1 draws less power and carries fewer hold cells than release 2.0: clock gates stop the
byte-domain registers while their units are idle, hold repair pads with the kit's delay cells,
the clock trees take `buf_2` leaves, and the shift mode leaves out `rst_n`'s hold at the gates'
enables (runs/power_recovery_2_1.rst). Its release run is recorded in
runs/signoff_release_2_1.rst.

## Releases 2.1, 2.0, 1.0 and 1.1

Release 2.1 rebuilds from its release commit 11962c6, release 2.0 from 270bffb, and releases 1.0
and 1.1 from theirs, e470de2: check one out and run `make signoff`. At e470de2 it builds release 1.0 and the ECO level
of release 1.1 and signs off both. Sign-off's lock check then differs from today's lock on the
byte clock (9.624 ns) and on the bench (today's is release 1.1's bench, byte for byte), so
compare those two against their own commit.

## Status

Closed:
- the spare plan in the specification (clusters, mix, ties, clock and reset of the spare
  flip-flops, names, stage, protection and cost) and its review: rows S1 to S12 and the worked
  fixes in doc/design_review.rst, from two passes;
- the spare stage (`flow/spares.tcl`), rebuilt from committed files like every stage, with its
  development runs in runs/backend_spares.rst;
- the floorplan check's spare rules in CI, failing on each broken case of its copy; the router's
  access to every spare pin and the global route's use around each cluster (`make spare-report`);
- the spare targets, held by the targets check: 70 full clusters, reach 143.0 um, 1.17% of the
  free core, logic and spare cells counted apart, the spares' power reported;
- every bar of release 2.1, on the release run: core power, hold cells and each group's hold,
  idle power, setup in every group and mode, the panel window and both port skews, four chains of
  2238, read latency 5, payload 4.0 without underrun, utilization, the die, IR drop, EM, DRC, LVS,
  coverage, mutants and every own check; sign-off's structure, equivalence and RTL checks pass
  with no entry for the spares, and the RTL is release 2.1's;
- the hand-off: the spare list in `make views`, the metal-only steps in doc/integration.rst, and
  the cluster map above.

Open, in `tb/pending`:
- Routing top layer (`tool:`): sign-off counts the 74 bond pads on TopMetal2 as signal routing.
  Tried again on the release build of commit 2a53350 with the same command version (1.6d),
  it fails the same way. `make check-route-layers` stands in and passes.

Not done:
- The first planned metal-only change, `MODE[0]` held to the end of the active line, is worked
  through the plan in doc/design_review.rst but not made; a change of `MODE[0]` inside an active
  line can still cut that line.
- The mix has no delay cell; an ECO path that needs hold padding takes spare buffers.

Weak points:
- 17 logic flip-flops beside the strips have no spare flip-flop of their own domain within
  150 um (the farthest 170 um), and strip clusters hold no flip-flop.
- A used spare flip-flop stays outside the scan chains, so a fix lowers scan coverage.
- Spare flip-flops draw clock power while their domain's clock runs, 0.086 mW in ULPS.
- The idle figures are estimates: zero-delay activity, 20 us windows, no front-end power.
- The tree builder's result moves with small changes, and each figure comes from one placement:
  the pixel clock's setup fell from +1.875 to +1.105 ns with the spares in.
- Host rules counted in byte clocks are shorter in time at 1.0 Gbps; the specification gives
  them at both rates.
- The netlist runs of the targets check have no cell delays, and only four of the twelve runs
  go through the netlists at 2.0's clocks.
- The router keeps no capacity in hand; the SRAM and front-end layouts are not judged inside;
  four argued mutant survivors (doc/verification.rst).

## Building

You need the four tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout, and the `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off function groups (lock, design, bench, coverage, mutants), the flow through global placement, scan stitching and the spare cells with its equivalence check, the early sign-off on that DEF, the floorplan check with its broken copy, and the targets check with the bench's runs at release 2.0's clocks on the RTL and the synthesized netlist |
| `make bench` | every testbench run in both simulators |
| `make unit` | the unit tests of the lanes, line store, scan-out, escape groups, the idle clock gates and the clock gate in shift |
| `make groute pictures` | synthesis, floorplan, scan, power grid, placement and the first global route with the spine and channel-mouth report |
| `make gds` | clock trees, routing, antennas, the ECO round, fill, the final layout and the GDS with seal ring and fill |
| `make views` | the hand-off views of the final layout with the spare list, and the check of the package pin table |
| `make spare-report` | the router's access to every spare pin and the global route's use around each cluster |
| `make spare-map` | the map of the spare clusters on the final layout |
| `make power-states` | the power of the workload and of the ULPS states on the final layout, with tables by category, unit and domain |
| `make hold-census` | the hold cells of a layout by endpoint and clock |
| `make path-classes` | the failing setup paths of a stage by clock and unit (`CLASS_BUILD=build/backend CLASS_STAGE=cts` for a back-end stage) |
| `make check-all` | the project's own checks on the final layout (scan shift, X after reset, utilization, EM, routing layers, targets with both netlists, the layout and spare targets, strict antenna) |
| `make fe-views` | the front end's views rebuilt from their generator, for sign-off's comparison |
| `make signoff` | everything to GDS and the views, the whole sign-off run, the power states and the own checks (`SIGNOFF_ARGS=--record` records runs/signoff.csv) |

`build/` holds every result; nothing built is committed. Because the chip is one flat level,
sign-off's timing is the flat timing.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its rates, floorplan, spare cells, clocks, clock gates and resets
- [doc/interface.rst](doc/interface.rst): pins, packets, registers and ordering rules
- [doc/dphy_fe.rst](doc/dphy_fe.rst): the front end's views and pin order
- [doc/package.rst](doc/package.rst): the package pin table
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/own_checks.rst](doc/own_checks.rst): the project's own sign-off scripts
- [doc/power.rst](doc/power.rst): the power states and how they are measured
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/README.md](runs/README.md): the table of runs and their records
