# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080, 60 Hz
parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as `dsirx_chip`: a ring of 94
bonded pads, a black-box D-PHY front end in the north-west corner, eight 1024 x 64 SRAMs as an
11-line store, and about 31,000 standard cells, timed at a 103.9 MHz byte clock.

![routed layout](runs/pictures/final.png)

**It is not signed off.** The last sign-off runs leave the items below open, each listed in
`signoff/pending`.

## Targets and results

Figures come from the commit named in each run's record; the runs are listed in
[runs/README.md](runs/README.md).

| Target | Specification | Result | Run |
|---|---|---|---|
| Payload per byte clock, workload | at least 4.0 bytes | 4.000 | bench `workload` |
| Underrun cycles, workload | 0 | 0 | bench `workload` |
| Read latency, banks 0 to 7 | at most 6 byte clocks | 5 for every bank | bench `latency` |
| Cells at first synthesis | about 31,000 | 30,744 (32,709 with buffers, ties, pads and macros), FIFO depth 16 | runs/synth_first.rst |
| Spine and channel mouths, first global route | under 60% | 49.7%, mouths 46.7 to 51.6% | runs/flow_floorplan_v2.rst |
| Byte clock at placement, slow corner | no worse than -0.48 ns | +0.800 ns | runs/flow_floorplan_v2.rst |
| Pixel and panel clocks at placement | within 5% of 14.44 ns | +4.319 ns and -0.013 ns | runs/flow_floorplan_v2.rst |
| Setup and hold, both modes, slow and fast | met | setup +0.750 ns, hold +0.091 ns (func and shift) | runs/signoff_full.rst |
| Utilization of the free core | 52% | 45.5% (open); 52% needs a 2028 um core | runs/signoff_full.rst |
| Static IR drop | 3% per rail | 0.49% | runs/signoff_full.rst |
| DRC and LVS | clean | LVS clean; DRC fails on fill rules (open) | runs/signoff_full.rst |
| Sign-off | SIGNOFF PASS | not signed off | runs/signoff_full.rst |

## Status

Closed: the specification, interface and review table; the RTL of every unit with unit tests;
the chip testbench (12 runs, both simulators) with the reference model and the front end's model;
coverage and mutants (27 of 30 and 19 of 20) at the sign-off bars; the redesigned floorplan
passing its congestion gate; a routed layout with no router or antenna violation, timing met in
both modes at both corners, LVS clean and IR drop 0.49%. Figures are from commits e640286 and
later (runs/README.md).

Open, each in `signoff/pending`:
- Routing top layer: sign-off counts the 74 bond pads on TopMetal2 as signal routing; this is a
  fault of the check for a chip with a pad ring, and the project's `check-route-layers` stands in.
- DRC: fill rules (GatPoly fill end caps, metal coverage windows); no DRC has run on the GDS with
  the merge's new metal fill, and the SRAM's own layout has off-grid Metal1 pins.
- Utilization: 45.5% against 52%; the core for 52% is 2028 um square (runs/signoff_full.rst),
  not yet applied, so RTL freeze is not declared.
- The electromigration check fails on segments it cannot read.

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
| `make signoff` | everything to GDS, the whole sign-off run and the own checks |

`build/` holds every result; nothing built is committed. Because the chip is one flat level,
sign-off's timing is the flat timing.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its rates, floorplan, clocks and resets
- [doc/interface.rst](doc/interface.rst): pins, packets, registers and ordering rules
- [doc/dphy_fe.rst](doc/dphy_fe.rst): the front end's views and pin order
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/own_checks.rst](doc/own_checks.rst): the project's own sign-off scripts
- [doc/integration.rst](doc/integration.rst): notes for chip integration
