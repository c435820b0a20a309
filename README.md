# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080, 60 Hz
parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as `dsirx_chip`: a ring of 94
bonded pads, a black-box D-PHY front end in the north-west corner, eight 1024 x 64 SRAMs as an
11-line store, and about 31,000 standard cells, timed at a 103.9 MHz byte clock.

![routed layout](runs/pictures/final.png)

**It is not signed off.** The last sign-off run passes every group but one, the routing check's
top layer, which counts the bond pads as signal wires. That item stays open as a fault of the
check (`signoff/pending`).

## RTL freeze

The RTL is frozen. The first full pass on the trial core placed 0.878 mm2 of standard cells after
the clock trees and repairs. At 52% utilization of the area that the SRAMs, their halos and the
front end's keep-out leave, that fixes the core at 2026.08 um square (4.112 mm2, from 2027.9 um
rounded to whole sites and rows) and the die at 2740 um square, with 25 pad sites of 84 um an
edge (runs/flow_core_freeze.rst). Any later RTL change needs a reason from a report, a review row
or a failing test.

## Targets and results

Figures come from the frozen core's layout, built by `make gds` on commit 9452a4a (the later
commits change no stage's output up to the GDS), and from the whole sign-off runs on it, the last
at commit 7905447. The runs
are listed in [runs/README.md](runs/README.md).

| Target | Specification | Result | Run |
|---|---|---|---|
| Payload per byte clock, workload | at least 4.0 bytes | 4.000 | bench `workload` |
| Underrun cycles, workload | 0 | 0 | bench `workload` |
| Read latency, banks 0 to 7 | at most 6 byte clocks | 5 for every bank | bench `latency` |
| Cells at first synthesis | about 31,000 | 30,744 (32,709 with buffers, ties, pads and macros), FIFO depth 16 | runs/synth_first.rst |
| Spine and channel mouths, first global route | under 60% | 52.9%, mouths 48.6 to 57.4% | runs/flow_core_freeze.rst |
| Byte clock at placement, slow corner | no worse than -0.48 ns | +0.751 ns | runs/flow_core_freeze.rst |
| Pixel and panel clocks at placement | within 5% of 14.44 ns | +3.948 ns and -0.018 ns | runs/flow_core_freeze.rst |
| Setup and hold, both modes, slow and fast | met | setup +1.152 ns, hold +0.076 ns | runs/signoff_freeze.rst |
| Utilization of the free core | 52% | 52.6% | runs/signoff_freeze.rst |
| Static IR drop | 3% per rail | 0.53% | runs/signoff_freeze.rst |
| DC electromigration | within the LEF's limits | 55.2% of the limit at worst | runs/signoff_freeze.rst |
| LVS | clean | clean, 24 of 24 items | runs/signoff_freeze.rst |
| DRC, with the kit's density rules | clean | clean; Activ 35.86% against 35% | runs/signoff_freeze.rst |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 groups pass, routing's top layer open (tool) | runs/signoff_freeze.rst |

## Status

Closed: the specification, interface and review table; the RTL of every unit with unit tests, now
frozen; the chip testbench (12 runs, both simulators) with the reference model and the front end's
model; coverage (96.4% of lines, 94.9% of branches) and mutants (90% and 95%) at the sign-off bars;
the floorplan passing its congestion gate on the frozen core; a routed layout with no router or
antenna violation, timing met in both modes at all three corners, DRC and LVS clean, IR drop
0.53% and power 106.8 mW; and every own check on the final layout (scan shift through the four chains of
2207 flops, no unknown control output after reset, utilization 52.6% with an empty guard band,
electromigration, signal layers and the remaining targets).

Open outside sign-off: the global route after the clock trees leaves 12 tracks over the adjusted
capacity at the corners of the channel mouths, under the flow's gate of 20 but not zero; the
detailed router leaves no marker (runs/flow_core_freeze.rst).

Open, each in `signoff/pending`:
- Routing top layer: sign-off counts the 74 bond pads on TopMetal2 as signal routing. This is a
  fault of the check for a chip with a pad ring, and the project's `check-route-layers` stands in.

Weak points: Activ density passes by less than a point, because the front end and its guard band
take no fill; 29 of the 28,909 compare points of sign-off's RTL-to-netlist check rest on random
simulation rather than proof; and four mutants survive the bench, each argued in
doc/verification.rst. The bench does not check `TE_LINE` on `te` or a calibration preamble with a
wrong bit.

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
