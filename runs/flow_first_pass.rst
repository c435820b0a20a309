First pass through the first global route
=========================================

The first full pass took the RTL of ``design.json``, the committed functional constraints and
the front end's views from synthesis to the first global route, with ``make ci-flow flow``. The
whole pass takes about 75 s on 8 threads, most of it in global routing and the pictures.

====================  ========  ====================================================
Stage                 Time (s)  Result
====================  ========  ====================================================
synth                 4-6       32,709 cells, 8,828 registers; 30,744 without buffers,
                                ties, pads and macros
floorplan             1         die 2,690 um, core 1,980.00 x 1,980.72 um, 94 pads
scan_swap             1         8,828 flops swapped for scan flops
pdn                   1         VDD and VSS connected, every supply pin joined
place_global          4-6       check_setup clean, 0.81 mm2 of cells placed
scan_stitch           1         4 chains of 2,207 flops, 2 lockup latches
equivalence           5-8       EQUIVALENT against the RTL
place                 2         40,962 cells after repair (13,619 buffers and
                                inverters, 1,279 of them the scan enable tree)
groute                12-14     overflow 170,239 tracks, see below
pictures              37-44     layout and congestion map
====================  ========  ====================================================

Timing
------

Slack is at the slow corner with 5% derates, the constraints' uncertainty and ideal clocks.

==========  ===========  ==========  ===============  ============
Clock       Setup, place  TNS, place  Setup, groute   TNS, groute
==========  ===========  ==========  ===============  ============
byte_clk    0.435         0           -1.832 (142)    -61.514
pix_clk     1.719         0           -0.922 (2)      -1.602
lcd_clk     -0.033 (2)    -0.044      -0.979 (8)      -3.593
esc_clk     38.379        0           37.098          0
==========  ===========  ==========  ===============  ============

The failing ``lcd_clk`` paths run from the output registers to the east pads
(``lcd_rgb[30]``, ``lcd_rgb[21]``). The worst hold is -0.717 ns into the SRAMs' data pins
(``g_bank[0].u_bank.wdata_reg[35]`` to ``u_sram``), which the early SRAM clock tap is meant to
cover once the tree is built. At the global route, the byte-clock misses follow the detours
around the congested spine.

Congestion
----------

Track use counts the most runs of the route that cross one cut line through a region,
against the routing tracks in that region (Metal2 and Metal4 across the spine, Metal3 and
Metal5 across a channel mouth)::

  region       layers           used  available    use  limit
  spine        Metal2+Metal4    1807       1462 123.6%  OVER 60%
  mouth 0/1    Metal3+Metal5     452        524  86.3%  OVER 60%
  mouth 2/3    Metal3+Metal5     469        524  89.5%  OVER 60%
  mouth 4/5    Metal3+Metal5     450        524  85.9%  OVER 60%
  mouth 6/7    Metal3+Metal5     469        524  89.5%  OVER 60%
  overflow 170239 tracks on 18093 gcell edges

The router's own summary agrees: it finds 33% of the die asking for more than detailed routing
can fill, up to 1561% near (1094.4, 820.8) um, at the mouth of the channel of banks 0 and 1.

The spine and every channel mouth are over the 60% at which the floorplan may be kept, so the
floorplan fails its gate. The cause is not the crossbar alone. Of the 1,805 nets that cross
the worst cut through the spine (y = 1,310 um), the named ones belong mostly to ``pkt_parse``
(262), the scan-out FIFO (189), ``mem_cmd`` (160), ``reg_hs_image`` (136), ``pixel_unpack``
(134) and ``esc_regs`` (117), against 124 of the line store; 628 are gates and buffers
without a unit's name. The logic is 0.85 mm2, and the band above the columns holds only about 0.58 mm2
of rows, so the placer spreads the packet layer, the escape unit and the scan-out FIFO down
the spine, where their own wires run beside the crossbar's. The escape unit alone places
0.19 mm2 of named registers, well over its estimate.

A trial with routability-driven global placement gave the same placement and the same
figures. Lower utilization is not the answer that the plan allows. The floorplan has to give
the band above the columns room for the packet layer and the escape unit, or the spine a
share of the traffic that it now carries, before the tree is built.

Fixes made on the way
---------------------

Synthesis could not map the kit's analog pad, and the inout lane pins stopped the reference
of the equivalence check; both now read run-time copies of the views (``tools/README.rst``).
The first equivalence run then found 8,786 differing points, because the checker held the
pads as boxes and the constant on ``scan_en`` never reached the scan flops. With the pads
read as buffers it proves the stitched netlist equal to the RTL in 6 s.

=============================  ==============================  ==========================
Check                          Before                          After
=============================  ==============================  ==========================
equivalence of scan_stitch     NOT-EQUIVALENT, 8,786 points    EQUIVALENT
East column x                  1530.24 um (one site off)       1530.72 um
Cells in the keep-out after    24 (global placement only)      0 (stitching legalizes)
stitching
=============================  ==============================  ==========================

Not checked
-----------

No clock tree was built, so hold, clock skew and the SRAM clock tap are not judged, and the
slack at the global route is from estimated parasitics. The congestion picture is OpenROAD's
own short route of the same placement, not the router's. IR drop and the pads' spacing rules were
not run. ``signoff run --early`` on the stitched DEF passed lock, sdc, exceptions and
constrained (SIGNOFF PARTIAL).
