# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080, 60 Hz
parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as `dsirx_chip`: a ring of 94
bonded pads in a 100-pin LQFP, a black-box D-PHY front end in the north-west corner, eight
1024 x 64 SRAMs as an 11-line store, and about 31,000 logic cells. Release 2.0 is timed at a
125 MHz byte clock, which takes links of 831 Mbps to 1.0 Gbps per lane.

![routed layout](runs/pictures/final.png)

## Release 2.0

Release 2.0 raises the byte clock from 103.9 MHz (9.624 ns) to 125 MHz (8.000 ns), so a host
may run its D-PHY at 1.0 Gbps per lane. At 831 Mbps a 1080p60 RGB888 stream fills all four lanes
and leaves no LP time in a line; at 1.0 Gbps each line can be a burst. Every other figure of the
specification stands, and so do the package, pad ring, pin order, die and floorplan. Release
1.1's `POLARITY` register is now in the source. What changed and why:

- The lane receivers register each raw byte from the front end before the sync search, because
  the bytes arrive 4.3 ns into an 8.0 ns cycle. The lane latency grows from 2 to 3 byte clocks.
- The delay codes come straight from registers placed beside the front end's pins, clocked on a
  short branch of the tree, because the front end needs them 4.8 ns before the next edge.
- The scan-out reader registers its line compares, which were its 26-level critical loop.
- A display off now takes effect at the end of the panel line in progress. Release 1.x cut that
  line into image and background wherever the switch fell; the bench's runs at 2.0's clock ratio
  found it.
- The clock tree stage chooses each SRAM's clock tap for DOUT setup first, since the read needs
  the SRAM clock about 0.4 ns ahead of its registers at 8.0 ns.
- The ECO round pads each clock group's hold to release 1.1's worst hold in that group plus
  10 ps, so that no group keeps less hold than in 1.1. The front end's `LP_TX` pins had fallen
  to +0.099 ns at 8.0 ns, and 142 more hold cells bring them to +0.140 ns.

**Release 2.0 is not signed off.** Its recorded run at commit 270bffb ends in SIGNOFF OPEN with
one open item, routing's top layer, a fault of the check for a chip with a pad ring (below), and
`signoff run --release` fails on that item alone. Every other check of sign-off and every own
check passes.

## Targets and results

Release 2.0's figures come from its release run at commit 270bffb: `make ci`, then `make signoff
SIGNOFF_ARGS=--record`, then `signoff run --release`, from a fresh clone with an empty build
folder (runs/signoff_release_2_0.rst). Later commits change only documents and records.
Release 1.1's come from its release run at commit e470de2 (runs/signoff_release_1_1.rst). Slack
is sign-off's, at the slow corner for setup and the fast corner for hold, with 5% derates.

| Target | Specification | Release 1.1 (103.9 MHz) | Release 2.0 (125 MHz) |
|---|---|---|---|
| Byte clock, slow corner, 5% OCV, 3% uncertainty | 125 MHz (8.000 ns) met; 1.x: 103.9 MHz | setup +0.687 ns | setup +0.456 ns |
| Hold, 50 ps uncertainty, every corner and mode | met | +0.113 ns | +0.129 ns (byte and scan clocks) |
| Pixel and escape clocks | 69.25 and 20 MHz met | setup +2.356 and +39.261 ns | setup +1.582 and +38.734 ns |
| `rst_n`, crossings and LP states bounded to one byte clock | 8.0 ns; 1.x: 9.624 ns | +0.784 ns | +0.432 ns |
| Scan shift on four chains | 25 MHz met, chains shift | +15.783 ns, chains of 2215 to 2233 | +15.624 ns, chains of 2238 |
| Panel outputs at the board | 3 ns setup and hold at 10 pF | setup +2.489, hold +3.287 ns | setup +2.022, hold +3.360 ns |
| Panel port skew, slow corner | at most 0.5 ns | 0.074 ns | 0.076 ns |
| Read latency, banks 0 to 7, without contention | at most 6 byte clocks | 5 for every bank | 5 for every bank |
| Payload per byte clock, workload | at least 4.0 bytes, no underrun | 4.0, no underrun cycle | 4.0, no underrun cycle, also at the 8.0 ns byte clock |
| Logic cells | about 31,000 | 31,810 | 31,761 |
| Utilization of the area left by SRAMs, halos and keep-out | 52% +/- 2 | 53.5% | 53.7% |
| Die outline | at most 7,507,600 um2 | 7,507,600 um2 | 7,507,600 um2 |
| Static IR drop | 3% per rail | 0.64% | 0.69% (VDD), 0.58% (VSS) |
| Power, workload | not bounded | 107.4 mW | 110.8 mW |
| DRC and LVS | clean | DRC clean, LVS 24 of 24 | DRC clean, LVS 24 of 24 |
| Coverage and mutants | the sign-off bars | 96.4% lines, 95.0% branches; 90% and 95% | 96.5% lines, 95.1% branches; 90% and 95% |
| Own checks | pass | all 7 pass | all 7 pass |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (ECO level) | SIGNOFF OPEN, routing top layer (`tool:`) |

The power figure's activity comes from the workload run with an 8.0 ns byte clock, a 14.44 ns
pixel clock and a 50 ns escape clock (release 1.1's: 9.624, 14.44 and 50 ns).

The figures below come from the same builds: the SRAM leads from the clock tree stage's report,
the hold cells and the delay codes' arrival from the flow's extraction of the final layout, the
rest from sign-off.

| Layout figure, release 1.1 against 2.0 | Release 1.1 | Release 2.0 |
|---|---|---|
| SRAM clock lead, slow corner (fast corner) | 0.72 to 1.6 ns | 0.96 to 1.39 ns (0.33 to 0.53 ns) |
| Hold cells, of them in chains that end at SRAM pins | 1,358 and 891 (release 1.0) | 2,804 and 1,661 |
| Clock slew at the clock pins, typical corner | at most 73 ps | at most 54 ps (limit 150) |
| DC electromigration, worst share of the limit | 26.0% | 36.1% (VSS Metal1) |
| Delay codes at the front end, from `BYTE_CLK`, slow corner | 3.85 ns | 2.47 ns (budget 2.96 ns) |
| Worst hold by group: byte, escape, pixel, shift | +0.113, +0.119, +0.152, +0.113 ns | +0.129, +0.139, +0.166, +0.129 ns |

Every clock group keeps more hold than in release 1.1. The first release run of 2.0 (commit
263dfb8) read 6 to 20 ps less in four groups, and one margin for every endpoint would have cost
2,290 hold cells; the ECO round's floors per clock took 142 (runs/eco_hold_floors.rst). The SRAM
inputs carry about 770 more hold cells than in release 1.x, whose taps were chosen for hold
alone, where 2.0's are chosen for DOUT setup first.

## Releases 1.0 and 1.1

Releases 1.0 and 1.1 rebuild from their release commit e470de2: check it out and run `make
signoff`, which builds release 1.0 and the ECO level of release 1.1 and signs off both. Sign-off's
lock check then differs from today's lock on the byte clock (9.624 ns) and on the bench (today's
is release 1.1's bench, byte for byte), so compare those two against their own commit.

## Status

Closed:
- the specification, interface and unit documents of release 2.0, with its budgets at 8.0 ns,
  and review rows G1 to G8;
- the RTL changes for 8.0 ns, frozen at commit 92b899b, and the display-off fix after it;
- the locked bench on the RTL and both netlists, and the project's targets check with every run
  at 2.0's clock ratio (pixel period 17.37 ns) and at 2.0's own clocks (8.0 ns byte clock) on the
  RTL, and the workload, latency and two `reset_random` runs at both on both netlists;
- coverage and mutants at the sign-off bars;
- the whole flow to GDS with seal ring and fill, the hand-off views, every sign-off check but
  one, and every own check;
- hold in every clock group at or above release 1.1's.

Open, in `tb/pending`:
- Routing top layer (`tool:`): sign-off counts the 74 bond pads on TopMetal2 as signal routing.
  Tried again on the release build of commit 270bffb with the same command version (1.6d), it
  fails the same way. `make check-route-layers` stands in and passes.

Weak points:
- The delay-code registers' clock may lead the byte tree's mean by at most 1.0 ns, against the
  scan shift's port skew limit of 1.2 ns; their paths keep +0.49 ns on the flow's extraction.
- A change of `MODE[0]` inside an active line can still cut that line.
- Host rules counted in byte clocks are shorter in time at 1.0 Gbps (sync within 512 ns of
  LP-00); the specification gives them at both rates.
- The netlist runs of the targets check have no cell delays, and only four of the twelve runs
  go through the netlists at 2.0's clocks; the final netlist's runs take up to 19 s of the
  bench's 40 s limit each.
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
| `make unit` | the unit tests of the lanes, line store, scan-out and escape groups |
| `make groute pictures` | synthesis, floorplan, scan, power grid, placement and the first global route with the spine and channel-mouth report |
| `make gds` | clock trees, routing, antennas, the ECO round, fill, the final layout and the GDS with seal ring and fill |
| `make views` | the hand-off views of the final layout, and the check of the package pin table |
| `make path-classes` | the failing setup paths of a stage by clock and unit (`CLASS_BUILD=build/backend CLASS_STAGE=cts` for a back-end stage) |
| `make check-all` | the project's own checks on the final layout (scan shift, X after reset, utilization, EM, routing layers, targets with both netlists, strict antenna) |
| `make fe-views` | the front end's views rebuilt from their generator, for sign-off's comparison |
| `make signoff` | everything to GDS and the views, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` records runs/signoff.csv) |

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
