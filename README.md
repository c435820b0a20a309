# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080, 60 Hz
parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as `dsirx_chip`: a ring of 94
bonded pads in a 100-pin LQFP, a black-box D-PHY front end in the north-west corner, eight
1024 x 64 SRAMs as an 11-line store, about 28,000 logic cells and 1,400 spare cells for
metal-only changes, ten of which release 2.2.1 has taken into use. It is timed at a 125 MHz byte
clock, which takes links of 831 Mbps to 1.0 Gbps per lane.

![routed layout](runs/pictures/final.png)

## Release 2.2.1

Release 2.2.1 is the current release. It is release 2.2 with one change made in metal and vias
alone, on release 2.2's routed database, from the spare cells that 2.2 placed for this. In 2.2 a
write of `MODE[0]` restarted the scan-out's path in each clock domain at once, so a change made
while the panel showed a line cut that line into image and background. In 2.2.1:

- The pixel side holds the change until the end of the active line in progress, as it already
  did for a display off, and takes it at once with DE low. Each domain then restarts its path as
  in 2.2, and the first frame of the new path is shown whole.
- The byte side follows the mode that the pixel side has applied, carried as a level through a
  two-flop synchronizer of byte-domain spare flip-flops. A level is taken again after a byte soft
  reset and when a stopped byte clock restarts after ULPS, so the reader cannot be left in the old
  mode.
- The held mode replaces the raw register bit at every load that decides the path: the pixel
  side's compare and decodes, the reader's, and the packet parser's check. A packet of the new
  mode sent before the byte side has followed is refused with error bit 15, and a VSS is now
  refused in command mode too. A host leaves one panel line and 1 us after the write before it
  sends packets of the new mode (doc/interface.rst, Mode changes).

![release 2.2.1 change](runs/pictures/change.png)

The map shows the change's nets over the SRAMs (green) and the front end (red): the held mode
beside the scan-out's output registers at the north-east, its crossing west to the synchronizer
beside the packet parser, and the wires south to the reader between the SRAM columns, with the
ten used spares outlined in white.

The RTL and bench changes are patches in `eco/` that make applies to a copy, so `rtl/`, `tb/`
and the scripts stay release 2.2's and `make signoff` rebuilds 2.2 unchanged beside the change
level `dsirx_chip-eco`. The gate-level change is the list `eco/change_list.tsv`: ten spares of
clusters 22, 49 and 52, fifteen tie cuts, 25 connections and 14 moved loads. The stage
`flow/eco_spares.tcl` applies it pin by pin and routes the 27 changed nets again; no cell is
added, removed, moved or resized, and the router moved no other net. Only the masks of Metal1 to
Metal5 and Via1 to Via4 change.

**Release 2.2.1 is not signed off.** Its recorded run at commit c3728f5 ends in SIGNOFF OPEN on
both levels with one open item, routing's top layer, a fault of the check for a chip with a pad
ring (below), and `signoff run --release` fails on that item alone on each level. Every other
check of sign-off and every own check passes on both levels.

## Targets and results

The figures come from the release run at commit c3728f5: `make ci`, then `make signoff
SIGNOFF_ARGS=--record`, then `signoff run --release` on each level, from a fresh clone with an
empty build folder (runs/signoff_release_2_2_1.rst). Release 2.2's column is the same run's, whose
release 2.2 layout is that of 2.2's own release commit 2a53350 to the byte. Later commits change
only documents, records and pictures, and add the map of the change (`make eco-map`), which
builds nothing else. Slack is sign-off's, at the slow corner for setup and the
fast corner for hold, with 5% derates.

| Target | Specification or change level | Release 2.2 | Release 2.2.1 |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 | | **0, 0, 0, 0** |
| Nets rerouted | at most 60, the plan, and 1% of 41,002 | | **27**, all change nets, no neighbour |
| Masks that change | metal and vias only | | **Metal1 to Metal5, Via1 to Via4**; Metal1 over 0.97 um2 of via landings |
| Equivalence with the patched RTL, RTL check | every point, no new allow entry | every point | every point, no allow entry |
| Crossings | no new scheme | 8 of 8 | 8 of 8; the applied mode joins the synchronizer entry of the panel's display state |
| `[frozen]` | base layers, pins, ports, outline, TopMetal1, TopMetal2 and their vias | | 10 of 10 |
| Core power on the workload | at most 34.98 mW | 29.87 mW | **29.87 mW** (99.504 mW with pads, +0.004) |
| Hold cells | as 2.2, at most 1,869 | 1,461 | **1,461** |
| Hold by group at fast: byte, escape, pixel, scan | at least +0.113, +0.119, +0.152, +0.113 ns | +0.129, +0.135, +0.166, +0.129 ns | **+0.129, +0.135, +0.166, +0.129 ns** |
| Setup at slow: byte, pixel, panel, escape | met | +0.528, +1.105, +1.951, +38.811 ns | **+0.528, +0.944, +1.953, +38.811 ns** |
| Bounded paths and asynchronous inputs | 8.0 ns | +1.118, +1.414 ns | +1.118, +1.414 ns |
| The crossing of the applied mode | 8.0 ns | | +6.61 ns; hold in scan shift +0.130 ns |
| Scan shift | four chains of 2238 that shift, 25 MHz | +15.634 ns | +15.635 ns, chains of 2238 |
| Scan shift port skew, panel port skew | at most 1.2 ns, 0.5 ns | 0.891, 0.075 ns | 0.891, 0.075 ns |
| Panel window at the pins | 3 ns setup and hold | +1.951 / +3.777 ns | +1.953 / +3.776 ns |
| Core power, display off in ULPS | at most a quarter of the workload's | 2.456 mW, 8.2% | 2.457 mW, 8.2% (own measurement) |
| Read latency, every bank | at most 6 byte clocks | 5 | 5 |
| Payload and underrun | 4 bytes per byte clock, none | 4.0, 0 | 4.0, 0 |
| Full spare clusters left | at least 45 | 70 | **67** of 80 (strip clusters apart) |
| Utilization, die | 52 +/- 2%, 2740 um | 52.4% | 52.4%, die unchanged |
| IR drop, EM | within 3%, clean | 0.48%, 24.7% | 0.48%, 24.7% |
| DRC, LVS | clean | 0, 24 of 24 | 0, 24 of 24 |
| Coverage, mutants | 90% lines and branches, 85% and 70% | 96.4/95.0%, 90/95% | 96.4/95.0%, 90/95% on the patched RTL and bench |

The pixel clock's setup falls from +1.105 to +0.944 ns: its worst path now starts at the pixel
side's mode register and passes the new multiplexer, then follows 2.2's worst path through the
scan-out's enable and decode tree to the upper pixel's output registers. That tree is where 2.2
lost 0.77 ns against 2.1, from longer nets among the spare clusters and two more clock-tree
levels at `cfg_pix_valid` (runs/eco_release_2_2_1.rst).

## Releases 2.2, 2.1, 2.0, 1.0 and 1.1

At this commit `make signoff` builds release 2.2 and the change level of release 2.2.1 and signs
off both. Release 2.2 is also rebuilt from its release commit 2a53350, release 2.1 from 11962c6,
release 2.0 from 270bffb, and releases 1.0 and 1.1 from e470de2: check one out and run `make
signoff`. At e470de2 it builds release 1.0 and the ECO level of release 1.1. Sign-off's lock check
then differs from today's lock on the byte clock (9.624 ns) and on the bench (today's is release
1.1's bench, byte for byte), so compare those two against their own commit. Release 2.2's
spares, power and layout against 2.1 are recorded in runs/signoff_release_2_2.rst.

## Status

Closed:
- the behaviour of `MODE[0]` in doc/interface.rst and the scan-out's unit document, with the
  difference from 2.2 and the outcome of every case asked for, and its review: rows E1 to E15
  in doc/design_review.rst;
- the bench change `eco/tb.patch`: the model's line-end rule, the whole-line check and the run
  `mode_change` in three groups, each failing on release 2.2's RTL and on a planted reader
  fault (`make eco-bench-2.2`, `make eco-bench-fault`, both in CI), passing on the patched RTL and
  on the change level's synthesized and final netlists; coverage and mutants at 2.2's figures;
- the change list and its stage, rebuilt from committed files; equivalence and the RTL check
  against the patched RTL with no allow entry; the rerouted-net list and the mask list, each
  seen failing on a bad input;
- every bar of release 2.2 on the change level (table above), and the hand-off: `make views`
  writes both levels' views, with the change list, the spare list marking the used spares and
  the mask list (doc/integration.rst).

Open, in `tb/pending`:
- Routing top layer (`tool:`), on both levels: sign-off counts the 74 bond pads on TopMetal2 as
  signal routing. Tried again with the same command version (1.6d) on both layouts, it fails the
  same way. `make check-route-layers` stands in and passes on both.

Weak points:
- The applied mode's crossing needed a name in an existing synchronizer entry of the change
  level's sign-off configuration; without it the crossings check fails on an unlisted crossing.
- A switch to command mode applied within about three pixel clocks before vertical blanking can
  lose the frame event, so the command path starts a frame later with one frame of underruns
  (review row E6); the bench keeps out of that window.
- Command mode now depends on the pixel domain: with `pix_clk` stopped or the pixel domain in
  reset, memory commands are refused.
- The packet check's one-clock delay (review row E7) cannot be told from its absence by any run.
- The used spares stay outside the scan chains, so the change's two flip-flops are not covered by
  scan.
- The pixel clock's setup fell to +0.944 ns on the decode tree that 2.2 already lengthened.
- From release 2.2: 17 flip-flops beside the strips without a same-domain spare flip-flop within
  150 um; the mix has no delay cell; the idle figures are estimates; the targets check's netlist
  runs have no cell delays; four argued mutant survivors (doc/verification.rst).

## Building

You need the four tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout, and the `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off function groups (lock, design, bench, coverage, mutants), the flow through global placement, scan stitching and the spare cells with its equivalence check, the early sign-off on that DEF, the floorplan check with its broken copy, the targets check with the bench's runs at release 2.0's clocks on the RTL and the synthesized netlist, and release 2.2.1's patched bench, MODE[0] runs and early constraints check |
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
| `make eco-final` | release 2.2.1's change on release 2.2's final database (`eco/change_list.tsv`) and the final stage on it |
| `make eco-views`, `make eco-masks` | the change level's views under `build/eco/backend/views`, its spare list, change list and mask list |
| `make eco-paths`, `make eco-rerouted` | the slack of every path through the change's new nets, and the nets rerouted against 2.2 |
| `make eco-function`, `make eco-bench-new`, `make eco-bench-2.2`, `make eco-bench-fault` | the patched bench with coverage and mutants, and the MODE[0] runs on the patched RTL, on 2.2's RTL and on the planted fault |
| `make signoff` | both levels to GDS and their views, each level's whole sign-off run, power states and own checks, side by side (`SIGNOFF_ARGS=--record` records runs/signoff.csv) |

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
- [eco/change_list.tsv](eco/change_list.tsv): release 2.2.1's change, pin by pin
- [runs/README.md](runs/README.md): the table of runs and their records
