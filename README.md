# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080, 60 Hz
parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as `dsirx_chip`: a ring of 94
bonded pads in a 100-pin LQFP, a black-box D-PHY front end in the north-west corner, eight
1024 x 64 SRAMs as an 11-line store, and about 31,000 logic cells, timed at a 103.9 MHz byte
clock.

![routed layout](runs/pictures/final.png)

**It is not signed off.** The release run at commit 8d776e3 ends in SIGNOFF OPEN: 28 groups of
the sign-off command pass, and the one open item is the routing check's top layer. That check
counts the ports' own shapes, and the ports of this chip are its 74 signal and analog bond pads, which the
kit draws on TopMetal2. It is a fault of the check for a chip with a pad ring, so it stays in
`signoff/pending` with a reason that starts with `tool:`. The project's `make check-route-layers`
stands in for it and passes, with every signal wire on Metal1 to Metal5. `signoff run --release`
on the same build fails for that item alone (runs/signoff_release.rst).

## Targets and results

Every figure comes from the release run at commit 8d776e3: `make ci` and then `make signoff`
from a fresh clone with an empty build folder (runs/signoff_release.rst). The first global route's
figures come from `make groute` on the same build, since `make signoff` does not run that stage.

| Target | Specification | Result |
|---|---|---|
| Byte clock, slow corner, 5% OCV, 3% uncertainty | 103.9 MHz (9.624 ns) met | setup +0.687 ns (functional mode) |
| Hold, 50 ps uncertainty, every corner and mode | met | +0.083 ns (fast corner) |
| Pixel and escape clocks | 69.25 and 20 MHz met | setup +2.397 ns (pixel) and +39.260 ns (escape) at the slow corner |
| Scan shift on four chains | 25 MHz met, chains shift | setup +15.783 ns, four chains of 2215 flops shift a pattern |
| Panel outputs at the board | 3 ns setup and hold at 10 pF | setup +2.489 ns, hold +3.287 ns (slow corner) |
| Read latency, banks 0 to 7, without contention | at most 6 byte clocks | 5 for every bank, on the RTL and the final netlist |
| Payload per byte clock, workload | at least 4.0 bytes | 4.0, no underrun cycle |
| Logic cells | about 31,000 | 31,709 (33,660 cells from synthesis with buffers, ties, pads and macros) |
| Utilization of the area left by SRAMs, halos and keep-out | 52% | 53.3% |
| Die outline | at most 7,507,600 um2 | 7,507,600 um2 (2740 um square) |
| First global route: spine and channel mouths | under 60% | 55.0% and 49.1 to 57.9% |
| Global route after the clock trees | no overflow | 0 tracks over, 0 after hold repair |
| Static IR drop | 3% per rail | 0.64% |
| DC electromigration | within the LEF's limits | 25.9% of the limit at worst |
| Density, every rule of the kit's deck | at least one point above its minimum | Activ 37.67% against 35%, every layer above its minimum by 2.65 points or more |
| DRC and LVS | clean | DRC clean, LVS 24 of 24 items |
| Coverage and mutants | the sign-off bars | 96.4% of lines, 95.0% of branches; 90% of mutants and 95% of control mutants caught |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, routing's top layer open (`tool:`) |

## Release 1.0

Release 1.0 is commit 8d776e3. It contains the RTL, the testbench and its reference model, the
constraints of both modes, the flow from synthesis to the GDS with seal ring and fill, the
sign-off configuration, the project's own checks, and the hand-off notes. `make views` builds the
hand-off views of the final layout: GDS, abstract LEF, Liberty and SPEF at the slow, typical and
fast corners, the netlist with and without physical cells, and the SDC of each mode
(doc/integration.rst). The package pin table is doc/package.rst.

Closed: function, coverage and mutants at the sign-off bars; equivalence with every compare point
proved; timing at every corner in both modes; the power grid, IR drop and electromigration;
DRC with the kit's density rules and LVS; the floorplan's outline goal; a global route without
overflow; and every own check of the project.

Open: the routing check's top layer, as above. The weak points are listed under Status.

To rebuild it, clone the repository at commit 8d776e3 into a folder with an empty `build/`,
then run `make ci` and `make signoff SIGNOFF_ARGS=--record`. On 15 cores the two took 5
and 67 minutes. The later commits change only documents and records, and add the strict antenna
check to the own checks of `make signoff`, which makes it about 35 minutes longer.

## Status

Closed:
- the specification, interface and review table, and the RTL of every unit with its unit tests;
- the chip testbench (12 runs, both simulators) against the reference model and the front end's
  model, including calibration preambles with wrong bits and `te` in every tearing-effect mode;
- coverage (96.4% of lines, 95.0% of branches) and mutants (90% and 95% caught);
- the RTL-to-netlist check with every compare point proved, since synthesis uses only provable
  rewrites;
- the layout: no router or antenna violation, a global route without overflow after the trees
  and after hold repair, timing met in both modes at all three corners, DRC and LVS clean,
  IR drop 0.64% and power 107.3 mW;
- the own checks on the final layout: scan shift through the four chains, no unknown control
  output after reset, utilization, electromigration, signal layers, the remaining targets, and
  the kit's antenna rules with a diode counted only where it joins the net.

Open, in `signoff/pending`:
- Routing top layer (`tool:`): sign-off counts the 74 bond pads on TopMetal2 as signal routing.
  `make check-route-layers` stands in.

Weak points:
- Hold passes by 0.083 ns at the front end's `LP_TX_DP` input at the fast corner, in both modes,
  and by 0.106 ns inside the chip.
- The router keeps no capacity in hand, since with any share kept it stopped while edges still ran
  over. The detailed router needed none and left no violation.
- The west SRAM column's inner edge is not on the global-route grid, because the SRAM's width is
  no whole number of sites.
- The SRAM layout is a black box to the sign-off command, so its off-grid Metal1 pins, which the
  kit's deck flags when run on its own, are not judged. The front end is a black box in the GDS,
  so its own fill and density are its designer's (doc/dphy_fe.rst).
- Four mutants survive the bench, each argued in doc/verification.rst. Mutant 23, the clock
  gate's test enable stuck at 0, has no bench run, because the specification defines `scan_en`
  high only for shifting, and on the stitched netlist the gated flops then take scan data.

## Building

You need the four tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout, and the `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off function groups (lock, design, bench, coverage, mutants), the flow through global placement and scan stitching with its equivalence check, the early sign-off on the stitched DEF, and the floorplan check with its broken copy |
| `make bench` | every testbench run in both simulators |
| `make unit` | the unit tests of the lanes, line store, scan-out and escape groups |
| `make groute pictures` | synthesis, floorplan, scan, power grid, placement and the first global route with the spine and channel-mouth report |
| `make gds` | clock trees, routing, antennas, the ECO round, fill, the final layout and the GDS with seal ring and fill |
| `make views` | the hand-off views of the final layout, and the check of the package pin table |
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
