# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080, 60 Hz
parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as `dsirx_chip`: a ring of 94
bonded pads in a 100-pin LQFP, a black-box D-PHY front end in the north-west corner, eight
1024 x 64 SRAMs as an 11-line store, and about 28,000 logic cells. It is timed at a 125 MHz byte
clock, which takes links of 831 Mbps to 1.0 Gbps per lane.

![routed layout](runs/pictures/final.png)

## Release 2.1

Release 2.1 is the current release. It draws less power and carries fewer hold cells than release
2.0, with the same function, clocks, package, pad ring, die and floorplan. What changed and why:

- Clock gates stop the byte-domain registers that loaded on every edge while their units are
  idle: the lanes' byte path in LP-11, the merger's FIFO outside a burst, the packet parser's
  stages and the CRC between steps, the pixel unpacker outside a payload, and the held words of
  every clock-domain handshake between transfers. Those registers drew most of 2.0's core power.
  Flip-flops behind a gate rose from 4,118 to 7,024 of 8,954, and the enable multiplexers that
  the gates replace left the logic.
- Hold repair pads with the kit's delay cells. In 2.0 the flow's dont-use pattern for the latches
  also barred them, so hold repair built chains of up to 17 buffers at the SRAM inputs.
- The clock trees take `buf_2` leaves at a 0.13 ns slew aim at the slow corner (1,865 of 1,927
  leaf buffers), where 2.0's were mostly `buf_4` and `buf_8` and gave 54 ps of slew against a
  150 ps limit.
- The shift mode leaves out `rst_n`'s hold at the clock gates' enables, which `scan_en` holds
  open in that mode, and the reset synchronizers are placed beside the lanes. Hold repair had
  padded `rst_n` for the new enables and pushed its 8.0 ns bound to -0.224 ns.
- The pads stay as they are. The panel clock could take the 16 mA pad with the window's margin
  kept (+2.10 ns setup, +3.16 ns hold at slow on 2.0's layout), but pad power lies outside the
  core's target, and that pad would take the panel clock's hold further below release 1.1's.

**Release 2.1 is not signed off.** Its recorded run at commit 11962c6 ends in SIGNOFF OPEN with
one open item, routing's top layer, a fault of the check for a chip with a pad ring (below), and
`signoff run --release` fails on that item alone. Every other check of sign-off and every own check
passes.

## Targets and results

Release 2.1's figures come from its release run at commit 11962c6: `make ci`, then `make signoff
SIGNOFF_ARGS=--record`, then `signoff run --release`, from a fresh clone with an empty build
folder (runs/signoff_release_2_1.rst). Later commits change only documents, records and one
self-test case's match text in `scripts/checks.mk`, which neither `make ci` nor `make signoff`
runs. Release
2.0's come from its release run at commit 270bffb (runs/signoff_release_2_0.rst). Slack is
sign-off's, at the slow corner for setup and the fast corner for hold, with 5% derates.

| Target | Specification | Release 2.0 | Release 2.1 |
|---|---|---|---|
| Core power on the workload (sign-off's power less its pads) | at least 15% below 2.0's 41.15 mW, at most 34.98 mW | 41.15 mW | **28.73 mW, 30.2% below** |
| Hold cells | at least a third fewer than 2.0's 2,804, at most 1,869 | 2,804 | **1,448** (535 of them delay cells; 309 at SRAM pins, against 1,661) |
| Hold by group at fast: byte, escape, pixel, scan | at least release 1.1's +0.113, +0.119, +0.152, +0.113 ns | +0.129, +0.139, +0.166, +0.129 ns | +0.127, +0.135, +0.167, +0.127 ns |
| Core power, display off, link in ULPS | at most a quarter of the workload's | 4.11 mW (own measurement) | **2.21 mW, 7.7%** (own measurement) |
| Byte clock, slow corner, 5% OCV, 3% uncertainty | 125 MHz (8.000 ns) | setup +0.456 ns | setup +0.579 ns |
| Pixel and escape clocks | 69.25 and 20 MHz | setup +1.582 and +38.734 ns | setup +1.875 and +39.114 ns |
| `rst_n`, crossings and LP states bounded to one byte clock | 8.0 ns | +0.432 ns | +0.479 ns |
| Scan shift on four chains | 25 MHz, chains shift | +15.624 ns, chains of 2238 | +15.773 ns, chains of 2238 |
| Scan shift port skew | at most 1.2 ns | 0.977 ns | 0.721 ns |
| Panel port skew, slow corner | at most 0.5 ns | 0.076 ns | 0.095 ns |
| Panel outputs at the board | 3 ns setup and hold at 10 pF | setup +2.022, hold +3.360 ns | setup +1.949, hold +3.256 ns |
| Read latency, banks 0 to 7, without contention | at most 6 byte clocks | 5 for every bank | 5 for every bank |
| Payload per byte clock, workload | at least 4.0 bytes, no underrun | 4.0, no underrun cycle | 4.0, no underrun cycle, also at the 8.0 ns byte clock |
| Logic cells | about 31,000 | 31,761 | 28,032 |
| Utilization of the area left by SRAMs, halos and keep-out | 52% +/- 2 | 53.7% | 51.2% |
| Die outline | at most 7,507,600 um2 | 7,507,600 um2 | 7,507,600 um2 |
| Static IR drop | 3% per rail | 0.69% (VDD), 0.58% (VSS) | 0.51% (VDD), 0.51% (VSS) |
| DC electromigration, worst share of the limit | clean | 36.1% | 21.7% (VSS Metal1) |
| Clock slew at the clock pins, typical corner | at most 150 ps | 54 ps | 82 ps |
| DRC and LVS | clean | DRC clean, LVS 24 of 24 | DRC clean, LVS 24 of 24 |
| Coverage and mutants | the sign-off bars | 96.5% lines, 95.1% branches; 90% and 95% | 96.4% lines, 95.0% branches; 90% and 95% |
| Own checks | pass | all 7 pass | all 7 pass |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, routing top layer (`tool:`) | SIGNOFF OPEN, routing top layer (`tool:`) |

Every power figure of the table comes from sign-off's workload run, `test=workload
+byte_period_ns=8.0` with a 14.44 ns pixel clock and a 50 ns escape clock, at `typ_1p20V_25C`,
from sign-off 1.6d, except the ULPS states, which are the project's own measurement (below). The
panel clock's hold group reads +3.786 ns against release 1.1's +3.803 ns; that is the panel
window at the pins, set by the output pads and the pixel tree, which no hold cell serves.

### Power by category and unit

In mW at the typical corner. The workload columns are sign-off's own per-instance power, split
by `make power-tables`. The ULPS columns are `make power-states` on the final layout, with
activity from a zero-delay simulation of the final netlist (doc/power.rst).

| Category | Workload, 2.0 | Workload, 2.1 | ULPS, display on, 2.0 | ULPS, display on, 2.1 | ULPS, display off, 2.0 | ULPS, display off, 2.1 |
|---|---|---|---|---|---|---|
| clock-tree buffers and gates | 9.972 | 6.694 | 1.515 | 0.848 | 1.515 | 0.848 |
| flip-flops | 21.881 | 13.219 | 2.552 | 1.320 | 2.553 | 1.320 |
| SRAMs | 6.001 | 6.001 | 0.006 | 0.006 | 0.006 | 0.006 |
| hold cells | 0.055 | 0.050 | 0.001 | 0.001 | 0.001 | 0.001 |
| combinational | 3.191 | 2.721 | 0.034 | 0.035 | 0.034 | 0.035 |
| pads | 69.627 | 69.630 | 10.984 | 10.986 | 11.092 | 11.094 |
| other | 0.050 | 0.043 | 0.004 | 0.004 | 0.004 | 0.004 |
| total | 110.777 | 98.358 | 15.095 | 13.200 | 15.206 | 13.309 |
| core (total less pads) | 41.150 | 28.728 | 4.112 | 2.214 | 4.114 | 2.214 |

| Unit | Workload, 2.0 | Workload, 2.1 | ULPS, display on, 2.0 | ULPS, display on, 2.1 | ULPS, display off, 2.0 | ULPS, display off, 2.1 |
|---|---|---|---|---|---|---|
| lane 0 receiver | 0.586 | 0.459 | 0.000 | 0.000 | 0.000 | 0.000 |
| lane 1 receiver | 0.595 | 0.408 | 0.000 | 0.000 | 0.000 | 0.000 |
| lane 2 receiver | 0.593 | 0.409 | 0.000 | 0.000 | 0.000 | 0.000 |
| lane 3 receiver | 0.596 | 0.407 | 0.000 | 0.000 | 0.000 | 0.000 |
| merger | 1.262 | 0.779 | 0.000 | 0.000 | 0.000 | 0.000 |
| packet layer | 6.901 | 4.433 | 0.001 | 0.001 | 0.001 | 0.001 |
| line store logic | 2.328 | 2.367 | 0.001 | 0.001 | 0.001 | 0.001 |
| SRAMs | 6.009 | 6.012 | 0.006 | 0.006 | 0.006 | 0.006 |
| escape and registers | 6.488 | 1.524 | 1.758 | 0.538 | 1.758 | 0.538 |
| scan-out | 3.542 | 3.513 | 0.780 | 0.773 | 0.780 | 0.774 |
| clock trees | 9.784 | 6.411 | 1.509 | 0.841 | 1.509 | 0.841 |
| hold cells | 0.059 | 0.054 | 0.001 | 0.001 | 0.001 | 0.001 |
| pads | 69.673 | 69.657 | 10.984 | 10.986 | 11.092 | 11.094 |
| other | 2.360 | 1.925 | 0.055 | 0.052 | 0.056 | 0.052 |
| total | 110.777 | 98.358 | 15.095 | 13.200 | 15.206 | 13.309 |

| Domain | Workload, 2.0 | Workload, 2.1 | ULPS, display on, 2.0 | ULPS, display on, 2.1 | ULPS, display off, 2.0 | ULPS, display off, 2.1 |
|---|---|---|---|---|---|---|
| byte | 36.604 | 26.072 | 0.014 | 0.014 | 0.014 | 0.014 |
| pixel | 2.522 | 1.664 | 2.252 | 1.373 | 2.254 | 1.373 |
| escape | 1.835 | 0.854 | 1.823 | 0.800 | 1.823 | 0.799 |
| crossing | 0.002 | 0.000 | 0.000 | 0.000 | 0.000 | 0.000 |
| none | 0.187 | 0.137 | 0.023 | 0.028 | 0.023 | 0.028 |
| pads | 69.627 | 69.630 | 10.984 | 10.986 | 11.092 | 11.094 |
| total | 110.777 | 98.358 | 15.095 | 13.200 | 15.206 | 13.309 |

### Layout and timing, 2.0 against 2.1

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| Hold cells, of them at SRAM pins | 2,804, 1,661 | 1,448, 309 |
| Logic cells (targets check) | 31,761 | 28,032 |
| Flip-flops behind a clock gate, clock gates | 4,118 of 8,954, 111 | 7,024 of 8,954, 147 |
| Cell area, utilization | 0.904 mm2, 53.7% | 0.861 mm2, 51.2% |
| Setup at slow: byte, pixel, panel, escape, bounded paths, asynchronous | +0.456, +1.582, +2.022, +38.734, +0.432, +0.769 ns | +0.579, +1.875, +1.949, +39.114, +0.479, +1.002 ns |
| Hold at fast: byte, escape, pixel, panel, asynchronous | +0.129, +0.139, +0.166, +3.816, +0.614 ns | +0.127, +0.135, +0.167, +3.786, +0.278 ns |
| Shift mode: setup at slow, hold at fast | +15.624, +0.129 ns | +15.773, +0.127 ns |
| Clock latency (scan clock, slow), worst clock slew (typical) | 3.78 ns, 54 ps | 3.06 ns, 82 ps |

In ULPS the byte clock stops, so the byte domain draws leakage only. The flip-flops whose clock
still runs with the display off and the link in ULPS:

| Unit | Byte | Pixel | Escape | All |
|---|---|---|---|---|
| escape and registers | 0 | 27 | 564 | 591 |
| scan-out | 0 | 261 | 0 | 261 |
| reset synchronizers and other | 0 | 4 | 6 | 10 |
| all units | 0 | 292 | 570 | 862 |

The escape domain keeps its clock, because the escape receiver must watch the lanes for the ULPS
exit and the register unit answers LPDT and turnaround without the HS clock. The pixel domain
keeps its clock, because the panel timing keeps the syncs and the background going with the
display off. The reset synchronizers of the pixel and escape domains run as well. With the
display on the same flip-flops run, since in ULPS no line arrives and the panel shows the
background either way.

## Releases 2.0, 1.0 and 1.1

Release 2.0 rebuilds from its release commit 270bffb, and releases 1.0 and 1.1 from theirs,
e470de2: check one out and run `make signoff`. At e470de2 it builds release 1.0 and the ECO level
of release 1.1 and signs off both. Sign-off's lock check then differs from today's lock on the
byte clock (9.624 ns) and on the bench (today's is release 1.1's bench, byte for byte), so
compare those two against their own commit.

## Status

Closed:
- the baseline of release 2.0: sign-off's power figures, tables by unit and domain, the idle
  states, the clock gating and the hold cells by endpoint (runs/power_baseline_2_0.rst);
- the three 2.1 targets: core power, hold cells with each group's hold at release 1.1's, and
  idle power, each held by the targets check;
- the clock gates with their unit test, the delay cells, the clock trees and the `rst_n` fix,
  each judged on a final layout (runs/power_recovery_2_1.rst), and review rows H1 to H4;
- every bar of release 2.0: the locked bench on the RTL and both netlists, the targets check's
  runs at 2.0's clocks, coverage and mutants, the whole flow to GDS with seal ring and fill, the
  hand-off views, every sign-off check but one, and every own check.

Open, in `tb/pending`:
- Routing top layer (`tool:`): sign-off counts the 74 bond pads on TopMetal2 as signal routing.
  Tried again on the release build of commit 11962c6 with the same command version (1.6d), it
  fails the same way. `make check-route-layers` stands in and passes.

Not done:
- The scan-out and the pixel side were not gated. The targets were met without them, and the
  logic cell count is near the low end of the specification's 31,000 +/- 10%.
- A power recovery stage (`repair_timing -recover_power`) saved 0.04 mW and cost 0.18 ns of
  setup, so it was not kept.

Weak points:
- The idle figures are estimates: zero-delay activity, 20 us windows, no front-end power.
- The tree builder's result moves with small changes, and each figure comes from one placement.
- A change of `MODE[0]` inside an active line can still cut that line.
- Host rules counted in byte clocks are shorter in time at 1.0 Gbps (sync within 512 ns of
  LP-00); the specification gives them at both rates.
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
| `make ci` | the test command: the sign-off function groups (lock, design, bench, coverage, mutants), the flow through global placement and scan stitching with its equivalence check, the early sign-off on the stitched DEF, the floorplan check with its broken copy, and the targets check with the bench's runs at release 2.0's clocks on the RTL and the synthesized netlist |
| `make bench` | every testbench run in both simulators |
| `make unit` | the unit tests of the lanes, line store, scan-out, escape groups, the idle clock gates and the clock gate in shift |
| `make groute pictures` | synthesis, floorplan, scan, power grid, placement and the first global route with the spine and channel-mouth report |
| `make gds` | clock trees, routing, antennas, the ECO round, fill, the final layout and the GDS with seal ring and fill |
| `make views` | the hand-off views of the final layout, and the check of the package pin table |
| `make power-states` | the power of the workload and of the ULPS states on the final layout, with tables by category, unit and domain |
| `make hold-census` | the hold cells of a layout by endpoint and clock |
| `make path-classes` | the failing setup paths of a stage by clock and unit (`CLASS_BUILD=build/backend CLASS_STAGE=cts` for a back-end stage) |
| `make check-all` | the project's own checks on the final layout (scan shift, X after reset, utilization, EM, routing layers, targets with both netlists and the layout targets, strict antenna) |
| `make fe-views` | the front end's views rebuilt from their generator, for sign-off's comparison |
| `make signoff` | everything to GDS and the views, the whole sign-off run, the power states and the own checks (`SIGNOFF_ARGS=--record` records runs/signoff.csv) |

`build/` holds every result; nothing built is committed. Because the chip is one flat level,
sign-off's timing is the flat timing.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its rates, floorplan, clocks, clock gates and resets
- [doc/interface.rst](doc/interface.rst): pins, packets, registers and ordering rules
- [doc/dphy_fe.rst](doc/dphy_fe.rst): the front end's views and pin order
- [doc/package.rst](doc/package.rst): the package pin table
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/own_checks.rst](doc/own_checks.rst): the project's own sign-off scripts
- [doc/power.rst](doc/power.rst): the power states and how they are measured
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/README.md](runs/README.md): the table of runs and their records
