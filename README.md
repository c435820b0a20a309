# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080 or
1920 x 1200, 60 Hz parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as
`dsirx_chip`: a ring of 94 bonded pads in a 100-pin LQFP, a black-box D-PHY front end in the
north-west corner, eight 1024 x 64 SRAMs as an 11-line store, about 30,000 logic cells and
1,500 spare cells for metal-only changes. It is timed at a 125 MHz byte clock, which takes links
of 831 Mbps to 1.0 Gbps per lane, and a 77.0 MHz pixel clock.

![routed layout](runs/pictures/final.png)

## Release 3.0.2

Release 3.0.2 is the current release, commit a246ba7. It keeps release 3.0.1's clocks, pins,
registers and floorplan (1080p at 69.25 MHz and 1920 x 1200 at 77.0 MHz, four lanes of 831 Mbps
to 1.0 Gbps), mends three faults that release 3.0.1's ports showed and brings the core's cells
back within the utilization bar. The layout is built afresh from the mended RTL by release
3.0.1's scripts, with hold repair padding with delay cells alone. What you see differently is
listed at the head of doc/interface.rst.

What changed, and why:

- With a lane 1, 2 or 3 waiting for lane 0 at the widest lane spread, the merger counted an
  overflow in the clock that ends the burst and the next turnaround reported error bit 15. That
  clock, in which the FIFOs are cleared, no longer counts.
- Lane 0 took HS-zero, a sync with one wrong bit and a data identifier with one zero bit (such
  as `set_maximum_return_packet_size` on virtual channel 3) for a calibration preamble, and the
  burst was lost. Lane 0 now takes such a match only once lane 3 has matched a preamble too,
  which lane 3's first byte, the header ECC, never makes in a data burst.
- Release 3.0.1 drained `MODE` from the HS register image behind every entry written before it,
  so the mode-change wait grew beyond the figure stated at release 3.0. `MODE` now leaves first,
  and the other registers keep the host's order.
- The mends of release 3.0.1 had taken the cells to 55.3% of the free core. The memory read
  crossing now samples the response that `mem_cmd` holds until the acknowledge returns, in place
  of a 519-bit copy of its own, and the core is at 53.6%. The targets check runs the two
  `reset_random` seeds as two runs on the netlists, each within the bench's 40 s.

Each fault has a test that fails on release 3.0.1's RTL and passes now, and `make ci` checks
them with 3.0.1's RTL, merger or lane 0 rule put back into a copy (doc/verification.rst,
Release 3.0.2 checks). The bench's tests file takes two new checks, which catch the two mutants
that the locked bench missed at release 3.0.1.

**Release 3.0.2 is not signed off.** Its recorded run at commit a246ba7 ends in SIGNOFF OPEN
with one open item, routing's top layer, a fault of the check for a chip with a pad ring, and
`signoff run --release` fails on that item alone, with the record 25 of 25. Every other check of
sign-off passes, the mutant check among them (27 of 30). The project's own checks passed in the
recorded run but one: the targets check, whose final-netlist `latency` run timed out at 40 s
while the release run shared the machine. Run again in the same clone, it passed every target
(runs/signoff_release_3_0_2.rst).

## Targets and results

The figures come from the release runs of commit a246ba7, each from a fresh clone with an empty
build folder: `make signoff SIGNOFF_ARGS=--record` in one, `make gds views fe-views` and then
`signoff run --release` with the first clone's recorded runs/signoff.csv in a second, and
`.ci/run` in a third (runs/signoff_release_3_0_2.rst).
All three built the same final DEF. Later commits change tests, documents, records and pictures,
not the design or its flow. Release 3.0.1's column is its own release run at commit 8c38082.
Slack is sign-off's, at the slow corner for setup and the fast corner for hold, with 5% derates
and 3% setup uncertainty. The power figures come from the bench's workload run with the byte
clock at 8.0 ns, the escape clock at 50 ns and the pixel clock at 12.987 ns.

| Target | Specification | Release 3.0.1 | Release 3.0.2 |
|---|---|---|---|
| Setup: byte, pixel, panel, escape | met | +0.361, +1.078, +1.347, +37.614 ns | **+0.317, +1.145, +1.488, +37.385 ns** |
| Panel window at the pins: setup, hold at slow, hold at fast | 3 ns setup and hold at 10 pF | +1.347, +2.609, +3.093 ns | **+1.488, +2.492, +3.036 ns** |
| `te` at its pin (4.0 ns output delay) | met | 7.520 ns, +1.078 ns | **7.453 ns, +1.145 ns** |
| Hold at fast: byte, escape, pixel, scan | at least +0.113, +0.119, +0.152, +0.113 ns | +0.124, +0.130, +0.164, +0.124 ns | **+0.121, +0.131, +0.165, +0.121 ns** |
| Scan shift | four equal chains that shift, 25 MHz | 2,304, 2,304, 2,303, 2,304, +14.142 ns | **2,179, 2,179, 2,178, 2,179, +14.803 ns** |
| Scan and panel port skew | at most 1.2 and 0.5 ns | 0.802, 0.075 ns | 0.779, 0.072 ns |
| Clock slew | at most 150 ps | 82.1 ps | 85.8 ps |
| Synthesized logic cells, utilization | 52 +/- 2% of the core left by SRAMs and keep-out | 30,338, 55.3%, missed | **30,126, 53.6%** |
| Hold cells | at most 1,869 | 1,439 | **1,642** (1,005 delay cells) |
| Core power on the workload | at most 34.98 mW | 32.12 mW (108.44 mW with pads) | **32.45 mW** (108.77 mW with pads) |
| Core power, display off in ULPS | at most a quarter of the workload's | 2.597 mW, 8.1% | 2.554 mW, 7.9% (own measurement) |
| Read latency, every bank | at most 6 byte clocks | 5 | 5 |
| Payload and underrun | 4 bytes per byte clock, none | 4.0, 0 | 4.0, 0 |
| WUXGA video, P2 at one grant in two, switch just before vertical blanking | every line whole, no lost frame | pass | pass (grade testbench) |
| Release 3.0.1's three faults | each mended, with a test that fails on 3.0.1 | | **pass** (grade testbench and unit tests) |
| Spares: full clusters, reach, same-domain flip-flop, delay cells | at least 45, 150 um, 150 um, every full cluster | 74 of 84, 147.4 um, 143.4 um, 74 of 74 | 75 of 85, 145.3 um, 145.0 um, 75 of 75 |
| IR drop, EM | within 3%, clean | 0.53%, 23.8% | 0.55%, 27.7% |
| DRC, LVS | clean | 0, 24 of 24 | 0, 24 of 24 |
| Coverage, mutants | 90% lines and branches, 85% and 70% | 96.3/95.0%, 83.3/85%, open | 96.3/95.0%, **90/85%** |


The hold-cell count rose to 2,115 on the first layout of the lane 3 rule, with up to 39 small
buffers strung on one scan hop; hold repair now pads with the kit's delay cells alone
(runs/rtl_3_0_2.rst). The pixel clock's worst path is still `te`.

## Earlier releases

Release 3.0.1 is rebuilt from its release commit 8c38082 and release 3.0 from 69d6d5f. Release
2.2.1 is rebuilt from its release commit c3728f5, where `make signoff` builds release 2.2 and
the change level of 2.2.1. Release 2.2 is also rebuilt from its own commit 2a53350, release 2.1
from 11962c6, release 2.0 from 270bffb, and releases 1.0 and 1.1 from e470de2: check one out and
run `make signoff`. Sign-off's lock check at those commits differs from today's lock on the
pixel clock (14.44 ns), on the bench (2.2.1's bench is 2.2's at c3728f5 with its patch applied by
make, and the tests file of every release before 3.0.2 lacks the two checks added since) and,
before 2.0, on the byte clock (9.624 ns), so compare those against their own commit.

## Status

Closed:
- the three faults of release 3.0.1 found at its ports, each mended at its cause with a test that
  fails on release 3.0.1's RTL and passes now, checked in CI (doc/design_review.rst, rows Q1 to
  Q3);
- utilization within its bar (53.6%) and the targets check's netlist runs within their 40 s
  (row Q4);
- sign-off's mutant check: the bench's new frame and reset checks catch the two survivors of
  release 3.0.1's draw, and the draw over all modules gives 27 of 30;
- the hold-cell count within its bar after the lane 3 rule's first layout missed it (2,115),
  by padding hold with delay cells alone;
- the lanes' start spread stated as 16 bit times in the interface and the lanes' document;
- the layout of the mended RTL and its sign-off run, with every bar of release 3.0.1 held.

Open, in `tb/pending`:
- Routing top layer (`tool:`): sign-off counts the 74 bond pads on TopMetal2 as signal routing.
  Tried again with signoff 1.6d on this layout, it fails the same way. `make
  check-route-layers` stands in and passes.

Weak points:
- At 16 bit times of lane spread no margin is left: with a lane waiting for lane 0, or lane 0
  waiting for lane 3, the first bytes reach the merger three byte clocks apart, which fills its
  four-deep FIFO. Lanes further apart can set error bit 15 when a lane waits.
- Lane 0's time-out, taken when lane 3's preamble is spoiled, is reached only by reasoning in
  the lane test. In a calibration burst whose lane 0 match has its zero in bits 5 to 12 and whose
  lane 3 preamble has two wrong bits, a lane 1 or 2 a byte clock or more ahead of lane 0 can miss
  the calibration.
- The bench's check for the byte reset synchronizer's first stage has no margin (64 pixel
  clocks against 63 on the mutant) and shows the mutant at about 55% of the clock phases, two of
  its ten resets here.
- The twelve bench runs take about 84 s together on a loaded machine, over the 40 s that
  sign-off asks of them, which sign-off notes.
- The lane test runs to its watchdog on some planted faults, so its summary line is lost there;
  it still fails.
- An HS generic long write of both registers of a window is checked one register at a time,
  where the same write by LPDT is checked as a pair (row P10). Its cause predates release 3.0's
  faults and is not mended here.
- The panel window assumes a 45% to 55% duty cycle at `pix_clk`; its 45% and 55% margins are
  derived from the 50% timing, not timed (review row W8).
- A byte clock stopped across two line events with the display on can show lines whole but on
  the wrong panel line until the next restart (row W11); the host must not stop it.
- The grade testbench reads and forces internal nets, so sign-off's mutant check cannot take it
  as an extra bench; its runs count in the project's targets check and CI only.
- The timing registers return to 1080p at DCS `soft_reset` and the reset trigger, so a WUXGA host
  must write them again (row W13).
- The targets check's final-netlist runs take 15 to 23 s alone and can pass 40 s on a machine
  shared with other runs (below).
- `.ci/run` takes about 27 minutes, over the 20 it aims at.

## Building

You need the four tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout, and the `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off function groups (lock, design, bench, coverage, mutants), the unit tests, the flow through global placement, scan stitching and the spare cells with its equivalence check, the early sign-off on that DEF, the floorplan check with its broken copy, the targets check with the bench's runs at the grade's clocks on the RTL and the synthesized netlist and the grade testbench's short runs, the grade testbench's planted faults, the RTL of releases 3.0 and 3.0.1 failing the runs written for their faults, and the unit tests failing on their planted faults |
| `make grade-bench`, `make grade-bench-short`, `make grade-bench-fault`, `make grade-bench-release-3-0`, `make grade-bench-release-3-0-1` | the grade testbench's eight runs in Verilator, their short forms, each of the first three failing on its planted fault, the four runs of release 3.0's faults failing on its RTL, and the mode-change wait run failing on release 3.0.1's |
| `make bench` | every testbench run in both simulators |
| `make unit`, `make unit-fault` | the unit tests of the lanes, line store, scan-out, escape groups, parser, unpacker, memory commands, reset synchronizer, the idle clock gates and the clock gate in shift, and the scan-out, escape, reset synchronizer, lane and memory-command tests failing on their planted faults and on the RTL of releases 3.0 and 3.0.1 |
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
