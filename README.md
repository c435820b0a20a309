# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080 or
1920 x 1200, 60 Hz parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as
`dsirx_chip`: a ring of 94 bonded pads in a 100-pin LQFP, a black-box D-PHY front end in the
north-west corner, eight 1024 x 64 SRAMs as an 11-line store, about 28,000 logic cells and
1,500 spare cells for metal-only changes. It is timed at a 125 MHz byte clock, which takes links
of 831 Mbps to 1.0 Gbps per lane, and a 77.0 MHz pixel clock.

![routed layout](runs/pictures/final.png)

## Release 3.0

Release 3.0 is the current release, commit 69d6d5f. It raises the pixel clock from 69.25 to 77.0 MHz (12.987 ns),
so that the chip drives 1920 x 1200 panels at 60 Hz with reduced blanking (2080 x 1235 total) as
well as 1080p. The line is still 1920 pixels, so the line store, the byte clock, the pins and the
die stay. The timing registers reset to 1080p, and a host writes the WUXGA values
(doc/interface.rst, Panel timings). For WUXGA the host must run every lane at 924 Mbps or more and
keep the pixel clock's high time within 45% to 55% of its period.

What changed, and why:

- Release 2.2.1's metal-only change of `MODE[0]` is folded into the RTL, so its flip-flops are
  ordinary registers in the scan chains (four chains of 2,245), and the bench is 2.2.1's.
- At the new clocks the bench's `link` and `frame` runs failed on 2.2.1's RTL and on 2.2's. Both
  were design faults: a lane could take a byte left from before HS entry for HS-zero (the sync
  search now waits for two zero bytes, and the host sends at least three), and after a stopped
  byte clock the scan-out could show a late line start as the next line (each line start now
  carries its line's parity).
- A switch to command mode applied just before vertical blanking no longer loses the frame
  event (2.2.1's review row E6): the pixel side holds that event until the mode has settled.
- The spares are placed afresh by 2.2's plan with its two gaps closed: every flip-flop has a
  spare flip-flop of its own clock domain within 150 um, and every cluster holds a delay cell.
  They keep 10 um from the logic that feeds the RGB output registers, where 2.2's spares had
  lengthened the pixel decode tree.
- The clock-tree step chooses the lane delay codes' clock tap by the code outputs' setup, which
  took the byte clock from +0.005 to about +0.5 ns on the new netlist.
- No register stage was added at the panel outputs: the pixel clock met 12.987 ns on the first
  layout (runs/trial_3_0.rst), so the latency at the pins is 2.2.1's.

**Release 3.0 is not signed off.** Its recorded run at commit 69d6d5f ends in SIGNOFF OPEN with one
open item, routing's top layer, a fault of the check for a chip with a pad ring (below), and
`signoff run --release` fails on that item alone. Every other check of sign-off passes. Every
own check passes, with the hold-cell count listed as a miss (below).

## Targets and results

The figures come from the release run at commit 69d6d5f: `make ci`, then `make signoff
SIGNOFF_ARGS=--record`, then `signoff run --release`, from a fresh clone with an empty build
folder (runs/signoff_release_3_0.rst). Later commits change only documents, records and
pictures. Release 2.2.1's column is its own release run at commit c3728f5. Slack is sign-off's, at the slow corner for setup and the fast corner for hold, with 5%
derates and 3% setup uncertainty. The power figures come from the bench's workload run with the
byte clock at 8.0 ns, the escape clock at 50 ns and the pixel clock at each release's period.

| Target | Specification | Release 2.2.1, 14.44 ns | Release 3.0, 12.987 ns |
|---|---|---|---|
| Setup: byte, pixel, panel, escape | met | +0.528, +0.944, +1.953, +38.811 ns | **+0.557, +1.377, +1.550, +37.128 ns** |
| Panel window at the pins: setup, hold at slow, hold at fast | 3 ns setup and hold at 10 pF | +1.953, +3.776 ns | **+1.550, +2.527, +3.052 ns** |
| `te` at its pin (4.0 ns output delay) | met | 8.095 ns, +1.912 ns | **7.220 ns, +1.377 ns** |
| Hold at fast: byte, escape, pixel, scan | at least +0.113, +0.119, +0.152, +0.113 ns | +0.129, +0.135, +0.166, +0.129 ns | **+0.124, +0.130, +0.165, +0.124 ns** |
| Scan shift | four equal chains that shift, 25 MHz | 4 x 2,238, +15.635 ns | **4 x 2,245, +15.681 ns** |
| Scan and panel port skew | at most 1.2 and 0.5 ns | 0.891, 0.075 ns | 0.893, 0.075 ns |
| Clock slew | at most 150 ps | 85.7 ps | 81.6 ps |
| Logic cells, utilization | 52 +/- 2% of the core left by SRAMs and keep-out | 28,185, 52.4% | 28,269, **53.6%** |
| Hold cells | at most 1,869 | 1,461 | **2,088, missed** (below) |
| Core power on the workload | at most 34.98 mW | 29.87 mW (99.50 mW with pads) | **32.16 mW** (108.48 mW with pads) |
| Core power, display off in ULPS | at most a quarter of the workload's | 2.457 mW, 8.2% | 2.566 mW, 8.0% (own measurement) |
| Read latency, every bank | at most 6 byte clocks | 5 | 5 |
| Payload and underrun | 4 bytes per byte clock, none | 4.0, 0 | 4.0, 0 |
| WUXGA video across vertical blanking, P2 at one grant in two | every line whole, no underrun | | **pass, pass** (grade testbench) |
| Switch to command just before vertical blanking | no lost frame (row E6) | a frame of underruns | **pass** |
| Spares: full clusters, reach, area | at least 45, 150 um, at most 1.5% | 70 (67 after 2.2.1), 143.0 um, 1.17% | 73 of 83, 147.3 um, 1.30% |
| Spares: same-domain flip-flop within 150 um, delay cell in every full cluster | 3.0's plan | 17 flip-flops without, none | **every flip-flop (141.9 um), 73 of 73** |
| IR drop, EM | within 3%, clean | 0.48%, 24.7% | 0.53%, 30.8% |
| DRC, LVS | clean | 0, 24 of 24 | 0, 24 of 24 |
| Coverage, mutants | 90% lines and branches, 85% and 70% | 96.4/95.0%, 90/95% | 96.4/95.0%, 86.7/95% |

The pixel clock's worst path is now `te`, whose register is clocked on the pixel tree and whose
pad stands 2 mm away on the west edge. The decode tree that set 2.2.1's figure follows with
+1.461 ns (to `lcd_rgb[39]`), and its next paths have +2.26 ns and more. The panel window's setup fell with the shorter period by 0.40 ns,
against 0.73 ns that the half period lost.

The hold-cell count misses the bar by 219 cells. About 520 of them pad the escape register
read's held word (456 bits from `u_read_cdc.hold_reg` to `data_reg`): shift mode runs the byte
and escape trees from one clock and times that word as a synchronous path, and on this layout the
escape tree's branch of it lies later than the byte tree's, so the ECO round lifts each bit to
the scan group's floor. Release 2.2.1's trees left the word above the floor. A buffer at the root
of the source branch was tried at the clock-tree stage and did not remove them, because the
shortfall appears only after routing. The miss is listed in the targets check
(`TARGET_MISSES`, scripts/checks.mk).

## Releases 2.2.1, 2.2, 2.1, 2.0, 1.0 and 1.1

Release 2.2.1 is rebuilt from its release commit c3728f5, where `make signoff` builds release 2.2
and the change level of 2.2.1. Release 2.2 is also rebuilt from its own commit 2a53350, release
2.1 from 11962c6, release 2.0 from 270bffb, and releases 1.0 and 1.1 from e470de2: check one out
and run `make signoff`. Sign-off's lock check at those commits differs from today's lock on the
pixel clock (14.44 ns), on the bench (2.2.1's bench is 2.2's at c3728f5 with its patch applied by
make) and, before 2.0, on the byte clock (9.624 ns), so compare those against their own commit.

## Status

Closed:
- release 2.2.1 folded into the source, the change level retired, the lock's bench and limits in
  place, and the twelve runs at the grade's clocks;
- the bench's `link` and `frame` failures at 12.987 ns, each found in the waveforms and fixed in
  the RTL (runs/rtl_3_0.rst); review row E6 fixed in the RTL;
- the specification and interface for 3.0 with the budgets at 12.987 ns, and review rows W1 to
  W14 with their tests (doc/design_review.rst);
- the trial at 12.987 ns (runs/trial_3_0.rst), the RTL freeze at 3c7a97c with no output stage;
- the grade testbench's WUXGA, P2 and E6 runs, each seen failing on a planted fault or on
  2.2.1's scan-out, in the targets check and, short, in CI; coverage and mutants at their bars;
- the layout at 12.987 ns with the spare plan's two gaps closed, and every 2.2.1 bar at the new
  clocks but the hold-cell count.

Open, in `tb/pending`:
- Routing top layer (`tool:`): sign-off counts the 74 bond pads on TopMetal2 as signal routing.
  Tried again with signoff 1.6d on this layout, it fails the same way. `make
  check-route-layers` stands in and passes.

Missed and listed:
- Hold cells: 2,088 against at most 1,869 (above).

Weak points:
- The panel window assumes a 45% to 55% duty cycle at `pix_clk`; its 45% and 55% margins are
  derived from the 50% timing, not timed (review row W8).
- A byte clock stopped across two line events with the display on can show lines whole but on
  the wrong panel line until the next restart (row W11); the host must not stop it.
- The grade testbench reads and forces three internal nets, so sign-off's mutant check cannot
  take it as an extra bench; its runs count in the project's targets check only.
- No lane unit case reproduces the late lane's leftover bytes; the bench's `link` run at seed 1
  does, and fails without the fix.
- The mutant draw leaves a fifth survivor (bank 2's read-latency bit), which the line-store unit
  test catches but sign-off's bench does not bound tightly enough to catch.
- The timing registers return to 1080p at DCS `soft_reset` and the reset trigger, so a WUXGA host
  must write them again (row W13).

## Building

You need the four tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout, and the `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off function groups (lock, design, bench, coverage, mutants), the flow through global placement, scan stitching and the spare cells with its equivalence check, the early sign-off on that DEF, the floorplan check with its broken copy, the targets check with the bench's runs at the grade's clocks on the RTL and the synthesized netlist and the grade testbench's short runs, and the grade testbench's planted faults |
| `make grade-bench`, `make grade-bench-short`, `make grade-bench-fault` | the grade testbench's WUXGA, P2 and mode-switch runs in Verilator, their short forms, and each run failing on its planted fault |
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
