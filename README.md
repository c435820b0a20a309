# Kathmandu-DSIRX

Kathmandu-DSIRX is a four-lane MIPI DSI-2 receiver on D-PHY that drives a 1920 x 1080, 60 Hz
parallel RGB panel. It is one IHP SG13G2 chip, implemented flat as `dsirx_chip`: a ring of 94
bonded pads, a black-box D-PHY front end in the north-west corner, eight 1024 x 64 SRAMs as an
11-line store, and about 31,000 standard cells, timed at a 103.9 MHz byte clock.

![layout after placement](runs/pictures/place.png)

## Targets and results

Figures are from commit `FIGURE_COMMIT` unless a row names another run; each run is listed in
[runs/README.md](runs/README.md).

| Target | Specification | Result | Run |
|---|---|---|---|
| Payload per byte clock (workload) | at least 4.0 bytes | RESULT | bench `workload` |
| Underrun cycles (workload) | 0 | RESULT | bench `workload` |
| Read latency, banks 0 to 7 | at most 6 byte clocks | RESULT | bench `latency` |
| Cells at first synthesis | about 31,000 | RESULT | runs/synth_first.rst |
| Byte clock at placement, slow corner | worst slack no worse than -0.48 ns | RESULT | runs/ |
| Pixel clock at placement, slow corner | within 5% of 14.44 ns | RESULT | runs/ |
| Spine and channel mouths at first global route | under 60% | RESULT | runs/ |
| Utilization of the free core | 52% at RTL freeze | open | |
| Static IR drop | 3% per rail | not run | |
| Sign-off, both corners | SIGNOFF PASS | not run | |

## Status

STATUS

## Building

You need the tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, Yosys, Verilator and KLayout, and the `signoff` command, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, the flow through placement, equivalence, early sign-off and the floorplan check |
| `make bench` | every testbench run in the simulators |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make groute` | the first global route with the spine and channel-mouth report |
| `make signoff` | everything to GDS and the whole sign-off run |

`build/` holds every result; it is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan, clocks and resets
- [doc/interface.rst](doc/interface.rst): pins, packets, registers and ordering rules
- [doc/dphy_fe.rst](doc/dphy_fe.rst): the front end's views and pin order
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/integration.rst](doc/integration.rst): notes for chip integration
