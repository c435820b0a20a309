# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080, 60 Hz
parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as `dsirx_chip`: a ring of 94
bonded pads in a 100-pin LQFP, a black-box D-PHY front end in the north-west corner, eight
1024 x 64 SRAMs as an 11-line store, and about 31,000 logic cells, timed at a 103.9 MHz byte
clock.

![routed layout](runs/pictures/final.png)

Release 1.1 is the current release. It adds the register `POLARITY` (0x22), which makes
`lcd_hsync`, `lcd_vsync` and `lcd_de` each programmable active low, because many 1080p
industrial panels take active-low syncs and some an active-low DE. It is built as a functional
ECO on release 1.0's routed database: the RTL and test changes are patches in `eco/`, and the
ECO stage changes only the registers whose logic changed and the cells that feed them. A host
that never writes `POLARITY` sees release 1.0's panel timing, except that in a pixel soft reset
DE and the syncs now end at the next pixel clock edge. Release 1.0 stays rebuildable: its RTL,
bench and scripts are unchanged, and `make signoff` builds and signs off both levels.

**Neither release is signed off.** In the release run of 1.1 at commit e470de2, release 1.0
ends in SIGNOFF OPEN, and the ECO level in SIGNOFF FAIL on its own planned target of rerouted
nets alone, which `signoff/pending` has listed since. The one open item of release 1.0, and of
the ECO level, is the routing
check's top layer: the check counts the ports' own shapes, and the ports of this chip are its 74
signal and analog bond pads, which the kit draws on TopMetal2. It is a fault of the check for a
chip with a pad ring, so it stays in `signoff/pending` with a reason that starts with `tool:`,
and `make check-route-layers` stands in and passes. The ECO level also misses its own planned
target of rerouted nets (1327 against 1100), because sign-off counts the neighbouring nets that
the router moved, and one new flop stands in a bank channel, which the project's floorplan
check fails. `signoff run --release` fails on the open items (runs/signoff_release_1_1.rst).

## Targets and results

Every figure comes from the release run at commit e470de2: `make ci` and then `make signoff`
from a fresh clone with an empty build folder, which builds and signs off both levels
(runs/signoff_release_1_1.rst). The first global route's figures are release 1.0's
(runs/signoff_release.rst), since the ECO keeps its placement.

| Target | Specification | Release 1.0 | Release 1.1 (ECO level) |
|---|---|---|---|
| Byte clock, slow corner, 5% OCV, 3% uncertainty | 103.9 MHz (9.624 ns) met | setup +0.687 ns | setup +0.687 ns |
| Hold, 50 ps uncertainty, every corner and mode | met | +0.083 ns (fast corner) | +0.113 ns (fast corner) |
| Pixel and escape clocks | 69.25 and 20 MHz met | setup +2.397 and +39.260 ns | setup +2.356 and +39.261 ns |
| Scan shift on four chains | 25 MHz met, chains shift | +15.783 ns, chains of 2215 | +15.783 ns, chains of 2215, 2215, 2219 and 2233 |
| Panel outputs at the board | 3 ns setup and hold at 10 pF | setup +2.489, hold +3.287 ns | setup +2.489, hold +3.287 ns |
| Panel port skew, slow corner | at most 0.5 ns | 0.076 ns | 0.074 ns |
| Read latency, banks 0 to 7, without contention | at most 6 byte clocks | 5 for every bank | 5 for every bank |
| Payload per byte clock, workload | at least 4.0 bytes | 4.0, no underrun cycle | 4.0, no underrun cycle |
| Logic cells | about 31,000 | 31,709 | 31,810 |
| Die outline | at most 7,507,600 um2 | 7,507,600 um2 | 7,507,600 um2 |
| Static IR drop | 3% per rail | 0.64% | 0.64% |
| Power, workload | not bounded | 107.3 mW | 107.4 mW |
| DRC and LVS | clean | DRC clean, LVS 24 of 24 | DRC clean, LVS 24 of 24 |
| Coverage and mutants | the sign-off bars | 96.4% lines, 95.0% branches; 90% and 95% of mutants | 96.4% lines, 95.0% branches; 90% and 95% of mutants |
| ECO: cells added, removed, start cells moved | plan: at most 600 added, none moved | | 480 added, 220 removed, 0 resized, 0 moved |
| ECO: nets rerouted | plan: at most 1100 | | 1327 (missed, see above) |
| ECO: equivalence with the patched RTL and its synthesis | every point proved | | every point proved |
| Own checks | pass | all 7 pass | all 7 pass (chains of 2215, 2215, 2219, 2233); floorplan check of the ECO layout fails on one flop |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (routing top layer, `tool:`) | SIGNOFF FAIL on the rerouted nets goal, routing top layer open (`tool:`) |

The ECO kept every clock group's worst hold at or above release 1.0's (pixel and panel clocks
equal to within 0.1 ps, the others higher). Setup fell in three groups, each on a path that
the ECO did not change, so these are not kept: the pixel clock's
worst path to `lcd_rgb[32]` lost 41 ps to wires that the router moved beside it, the `rst_n`
bypass bound lost 71 ps (+0.784 against +0.855 ns) to the new pixel-domain reset synchronizer's
loads on the reset net, and the recovery group lost 13 ps on the same net. The record gives
every group.

## Release 1.1

Release 1.1 is commit e470de2, release 1.0's commit 8d776e3 with the ECO added. What changed:

- the `POLARITY` register at 0x22, written and read over HS and LPDT, cleared only by `rst_n`;
- a two-flop synchronizer per bit into the pixel domain, the value taken in the last line of each
  frame, and each output switched only after two deasserted clocks, so no pulse is shortened,
  split or doubled;
- the inversion ahead of the output registers, which still drive the pads directly, so the
  panel's timing and port skew stay as they were;
- the DE, HSYNC and VSYNC output registers cleared by `rst_n` alone, so a pixel soft reset shows
  the deasserted level of the programmed polarity;
- the ECO stage (`flow/eco_function.tcl`, `scripts/eco_patch.py`, `flow/eco_hold.tcl`), the ECO
  level's sign-off configuration `signoff/dsirx_chip_eco.toml` with its frozen table and targets,
  and the ECO's 22 new flops in the scan chains.

`make eco-views` builds release 1.1's hand-off views under `build/eco/backend/views`, and the
board designer's settings for each panel polarity are in doc/integration.rst, section Panel
polarity. Release 1.0 is rebuilt by the same `make signoff`, and its views by `make views`.

## Status

Closed:
- the specification and interface of release 1.1, and the review table with rows F1 to F8;
- the RTL change as a patch, and the bench and model change, with each new check seen failing on
  a planted fault, in the twelve runs of release 1.0;
- coverage and mutants on the patched RTL at the same bars;
- the ECO on release 1.0's routed database: every point of both equivalence checks proved,
  no start cell moved or resized, no router or antenna violation, DRC and LVS clean;
- the front end's views rebuilt and compared in sign-off (`make fe-views`);
- the own checks on both layouts.

Open, in `signoff/pending`:
- Routing top layer on both levels (`tool:`): sign-off counts the 74 bond pads on TopMetal2 as
  signal routing. `make check-route-layers` stands in.
- The ECO level's rerouted nets, 1327 against the plan's 1100.
- The floorplan check of the ECO layout (`make eco-check-floorplan`): the pixel-domain reset
  synchronizer's first stage stands in the channel of banks 6 and 7, because the ECO moved it
  beside the nearest clock leaf with room. Every other item of the check passes.

Weak points:
- Hold passes by 0.083 ns at the front end's `LP_TX_DP` input at the fast corner in release 1.0,
  and by 0.113 ns on the ECO level.
- Three setup groups of the ECO level lost up to 71 ps against release 1.0, as above.
- The shift mode's clock arrival spread grew from 0.28 to 0.69 ns at the slow corner, because a
  new flop of the register unit hangs on an early leaf of the escape clock's tree (limit 1.2 ns).
- The ECO took 533 decap cells out beside the new cells, 8% of release 1.0's.
- A DE or sync pulse under way when a pixel soft reset asserts may end at that pixel clock edge
  or the next (doc/interface.rst, Panel outputs in reset).
- A chip reset shows low, that is asserted, outputs to an active-low panel until `POLARITY` is
  written and taken; the board must keep such a panel disabled until then.
- The router keeps no capacity in hand; the west SRAM column's inner edge is off the global-route
  grid; the SRAM and front-end layouts are not judged inside; four argued mutant survivors
  (doc/verification.rst).

## Building

You need the four tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout, and the `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off function groups (lock, design, bench, coverage, mutants), the flow through global placement and scan stitching with its equivalence check, the early sign-off on the stitched DEF, the floorplan check with its broken copy, and the ECO level's function groups and early sign-off on its synthesis |
| `make bench` | every testbench run in both simulators |
| `make unit` | the unit tests of the lanes, line store, scan-out and escape groups |
| `make groute pictures` | synthesis, floorplan, scan, power grid, placement and the first global route with the spine and channel-mouth report |
| `make gds` | clock trees, routing, antennas, the ECO round, fill, the final layout and the GDS with seal ring and fill |
| `make views` | the hand-off views of the final layout, and the check of the package pin table |
| `make eco-src eco-synth` | the patched copy of RTL and bench under `build/eco/src`, and its synthesis |
| `make eco-final eco-gds eco-views` | the ECO on release 1.0's final database, its GDS and its hand-off views |
| `make eco-check-floorplan` | the floorplan and scan check on a placed view of the ECO layout |
| `make fe-views` | the front end's views rebuilt from their generator, for sign-off's comparison |
| `make signoff` | both levels to GDS and their views, each level's whole sign-off run and own checks, side by side (`SIGNOFF_ARGS=--record` records runs/signoff.csv) |

`build/` holds every result; nothing built is committed. Because the chip is one flat level,
sign-off's timing is the flat timing.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its rates, floorplan, clocks and resets
- [doc/interface.rst](doc/interface.rst): pins, packets, registers and ordering rules
- [doc/dphy_fe.rst](doc/dphy_fe.rst): the front end's views and pin order
- [doc/package.rst](doc/package.rst): the package pin table
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/own_checks.rst](doc/own_checks.rst): the project's own sign-off scripts
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/README.md](runs/README.md): the table of runs and their records
