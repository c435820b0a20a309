# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080 or
1920 x 1200, 60 Hz parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as
`dsirx_chip`: a ring of 94 bonded pads in a 100-pin LQFP, a black-box D-PHY front end in the
north-west corner, eight 1024 x 64 SRAMs as an 11-line store, about 30,000 logic cells and
1,500 spare cells for metal-only changes. It is timed at a 125 MHz byte clock, which takes links
of 831 Mbps to 1.0 Gbps per lane, and a 77.0 MHz pixel clock.

![routed layout](runs/pictures/final.png)

## Release 3.0.1

Release 3.0.1 is the current release, commit 8c38082. It keeps release 3.0's clocks, pins,
registers and floorplan (1080p at 69.25 MHz and 1920 x 1200 at 77.0 MHz, four lanes of 831 Mbps
to 1.0 Gbps) and mends seven faults that release 3.0's ports showed. The layout is built afresh
from the mended RTL by release 3.0's scripts. What you see differently is listed at the head of
doc/interface.rst.

What changed, and why:

- A burst whose lane 1, 2 or 3 carried sync, 0xFF and a byte starting with three ones (a generic
  short write of 0xFF, a word count with 0xFF in its low byte) was taken for a calibration burst
  and lost. Lanes 1 to 3 now take a preamble only when lane 0, whose first byte is never 0xFF in
  legal traffic, has found one too.
- After `IMAGE_ROW` moved into view from past the active lines, the next frame showed row 0
  twice. Stale entries of a frame that was not shown no longer end the pixel side's frame seek,
  and the reader cuts the row in progress at each frame event.
- A frame restart that met a free-running panel lost or shifted lines, because the pixel side
  took the timing generator's outputs from before the jump for the new frame's. They are masked
  for that clock.
- Merged HS register writes drained lowest address first, so a legal window move by generic
  writes could be rejected. They now drain in the order that the host wrote them.
- A byte soft reset cleared the SRAM pin registers asynchronously while the SRAMs ran, and the
  calibrated codes could load from cleared state. The byte soft reset now asserts on a byte
  clock edge, the SRAM enables and code loads are held one edge earlier, and the SRAM address,
  data, mask and write registers have no reset (each gets its own tie cell at the floorplan).
- `STATUS[4]` missed a second failed calibration and was set by a byte soft reset. It now comes
  from a pulse per failed calibration.
- A maximum return size set by HS never reached `MAX_RETURN`. The register image now takes its
  copy.

Each fault has a test that fails on release 3.0's RTL and passes now, and `make ci` checks both
with release 3.0's RTL put back into a copy (doc/verification.rst, Release 3.0.1 checks). The
unit tests now run in `make ci`. The pixel soft reset stays asynchronous, because the locked bench
expects RGB and `te` to clear as it asserts (runs/rtl_3_0_1.rst).

**Release 3.0.1 is not signed off.** Its recorded run at commit 8c38082 ends in SIGNOFF OPEN with
two open items: routing's top layer, a fault of the check for a chip with a pad ring, and the
mutant check, where the locked bench misses two mutants of the new logic that the project's unit
tests catch. `signoff run --release` fails on those two items alone, with the record 25 of 25. Two of the project's own checks fail on listed items: utilization
at 55.3% in the core fixed at RTL freeze, and one netlist run over the targets check's time
budget (below). Every other check of sign-off and every other own check passes.

## Targets and results

The figures come from the release run at commit 8c38082: `make signoff SIGNOFF_ARGS=--record`,
then `signoff run --release`, from a fresh clone with an empty build folder, and `.ci/run` on a
second fresh clone (runs/signoff_release_3_0_1.rst). Later commits change tests, documents, the
pending list, records and pictures, not the design or its flow. Release 3.0's column is its own
release run at commit 69d6d5f. Slack is sign-off's, at the slow corner for setup and the fast
corner for hold, with 5% derates and 3% setup uncertainty. The power figures come from the bench's
workload run with the byte clock at 8.0 ns, the escape clock at 50 ns and the pixel clock at
12.987 ns.

| Target | Specification | Release 3.0 | Release 3.0.1 |
|---|---|---|---|
| Setup: byte, pixel, panel, escape | met | +0.557, +1.377, +1.550, +37.128 ns | **+0.361, +1.078, +1.347, +37.614 ns** |
| Panel window at the pins: setup, hold at slow, hold at fast | 3 ns setup and hold at 10 pF | +1.550, +2.527, +3.052 ns | **+1.347, +2.609, +3.093 ns** |
| `te` at its pin (4.0 ns output delay) | met | 7.220 ns, +1.377 ns | **7.520 ns, +1.078 ns** |
| Hold at fast: byte, escape, pixel, scan | at least +0.113, +0.119, +0.152, +0.113 ns | +0.124, +0.130, +0.165, +0.124 ns | **+0.124, +0.130, +0.164, +0.124 ns** |
| Scan shift | four equal chains that shift, 25 MHz | 4 x 2,245, +15.681 ns | **2,304, 2,304, 2,303, 2,304, +14.142 ns** |
| Scan and panel port skew | at most 1.2 and 0.5 ns | 0.893, 0.075 ns | 0.802, 0.075 ns |
| Clock slew | at most 150 ps | 81.6 ps | 82.1 ps |
| Synthesized logic cells, utilization | 52 +/- 2% of the core left by SRAMs and keep-out | 28,269, 53.6% | 30,338, **55.3%, missed** (below) |
| Hold cells | at most 1,869 | 2,088, missed | **1,439** |
| Core power on the workload | at most 34.98 mW | 32.16 mW (108.48 mW with pads) | **32.12 mW** (108.44 mW with pads) |
| Core power, display off in ULPS | at most a quarter of the workload's | 2.566 mW, 8.0% | 2.597 mW, 8.1% (own measurement) |
| Read latency, every bank | at most 6 byte clocks | 5 | 5 |
| Payload and underrun | 4 bytes per byte clock, none | 4.0, 0 | 4.0, 0 |
| WUXGA video, P2 at one grant in two, switch just before vertical blanking | every line whole, no lost frame | pass | pass (grade testbench) |
| Release 3.0's seven faults | each mended, with a test that fails on 3.0 | | **pass** (grade testbench and unit tests) |
| Spares: full clusters, reach, same-domain flip-flop, delay cells | at least 45, 150 um, 150 um, every full cluster | 73 of 83, 147.3 um, 141.9 um, 73 of 73 | 74 of 84, 147.4 um, 143.4 um, 74 of 74 |
| IR drop, EM | within 3%, clean | 0.53%, 30.8% | 0.53%, 23.8% |
| DRC, LVS | clean | 0, 24 of 24 | 0, 24 of 24 |
| Coverage, mutants | 90% lines and branches, 85% and 70% | 96.4/95.0%, 86.7/95% | 96.3/95.0%, **83.3/85%, open** (below) |

Utilization misses its bar: the mends add about 36,000 um2 of cells (the lanes' sync history and
wait, the HS register image's order queue, a tie cell for each reset pin of the SRAM pin
registers) to the core that release 1.0 fixed at its RTL freeze. The targets check's netlist runs
also stopped `reset_random` on the final netlist at the check's 40 s budget; run alone on that
netlist it passes in 34.4 s, and sign-off's gate simulation passes every run on both netlists.
Both are listed in `tb/pending`. The hold-cell count is met again: the escape register read's held
word, which padded about 520 hold cells in release 3.0, needs few on this layout. The pixel
clock's worst path is still `te`.

## Earlier releases

Release 3.0 is rebuilt from its release commit 69d6d5f. Release 2.2.1 is rebuilt from its release commit c3728f5, where `make signoff` builds release 2.2
and the change level of 2.2.1. Release 2.2 is also rebuilt from its own commit 2a53350, release
2.1 from 11962c6, release 2.0 from 270bffb, and releases 1.0 and 1.1 from e470de2: check one out
and run `make signoff`. Sign-off's lock check at those commits differs from today's lock on the
pixel clock (14.44 ns), on the bench (2.2.1's bench is 2.2's at c3728f5 with its patch applied by
make) and, before 2.0, on the byte clock (9.624 ns), so compare those against their own commit.

## Status

Closed:
- the seven faults of release 3.0 found at its ports, each mended at its cause with a test that
  fails on release 3.0's RTL and passes now, checked in CI (doc/design_review.rst, rows P1 to P7);
- the interface's eight silent or wrong points of release 3.0 (doc/interface.rst);
- a review of the changes, whose findings P8 to P12 are fixed in the documents or stated as
  limits;
- the unit tests in `make unit` and CI, each failing on its own failure, the parser test's model
  brought to release 3.0's rule for a VSS in command mode;
- the layout of the mended RTL and its sign-off run, with every 3.0 bar held but utilization and
  the mutant draw over all modules.

Open, in `tb/pending`:
- Routing top layer (`tool:`): sign-off counts the 74 bond pads on TopMetal2 as signal routing.
  Tried again with signoff 1.6d on this layout, it fails the same way. `make
  check-route-layers` stands in and passes.
- Mutants over all modules: the locked bench catches 25 of the new draw's 30 (83.3%, at least
  85%). Two survivors lie in the new logic (the reader's start-of-frame flag at every line start,
  and the byte reset synchronizer's first stage ignoring the synchronous clear), and the project's
  unit tests catch both. The bench is locked, so the check stays open. The control draw passes
  (17 of 20).
- Utilization (own check): 55.3% against 52% +/- 2 in the core fixed at RTL freeze (above).
- Targets (own check): one run on the final netlist over the check's 40 s budget, which passes
  in 34.4 s alone (above).

Weak points:
- An HS generic long write of both registers of a window is checked one register at a time,
  where the same write by LPDT is checked as a pair (row P10). Its cause predates release 3.0's
  faults and is not mended here.
- Lane 0 takes a sync with one wrong bit, followed by a data identifier with one zero bit and a
  byte starting with three ones, for a calibration preamble (row P9).
- A waiting lane 1, 2 or 3 uses the merger's margin, so lanes more than two byte clocks apart can
  overflow its FIFO (row P8). The front end's limit is two byte clocks.
- The panel window assumes a 45% to 55% duty cycle at `pix_clk`; its 45% and 55% margins are
  derived from the 50% timing, not timed (review row W8).
- A byte clock stopped across two line events with the display on can show lines whole but on
  the wrong panel line until the next restart (row W11); the host must not stop it.
- The grade testbench reads and forces internal nets, so sign-off's mutant check cannot take it
  as an extra bench; its runs count in the project's targets check and CI only.
- No lane unit case reproduces the late lane's leftover bytes; the bench's `link` run at seed 1
  does, and fails without the fix.
- The timing registers return to 1080p at DCS `soft_reset` and the reset trigger, so a WUXGA host
  must write them again (row W13).

## Building

You need the four tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout, and the `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off function groups (lock, design, bench, coverage, mutants), the unit tests, the flow through global placement, scan stitching and the spare cells with its equivalence check, the early sign-off on that DEF, the floorplan check with its broken copy, the targets check with the bench's runs at the grade's clocks on the RTL and the synthesized netlist and the grade testbench's short runs, the grade testbench's planted faults, release 3.0's RTL failing the runs written for its faults, and the unit tests failing on their planted faults |
| `make grade-bench`, `make grade-bench-short`, `make grade-bench-fault`, `make grade-bench-release-3-0` | the grade testbench's seven runs in Verilator, their short forms, each of the first three failing on its planted fault, and the four runs of release 3.0's faults failing on its RTL |
| `make bench` | every testbench run in both simulators |
| `make unit`, `make unit-fault` | the unit tests of the lanes, line store, scan-out, escape groups, parser, unpacker, memory commands, reset synchronizer, the idle clock gates and the clock gate in shift, and the scan-out, escape, reset synchronizer and lane tests failing on their planted faults |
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
