Trial of the folded RTL at the 12.987 ns pixel clock
=====================================================

Release 2.2.1's RTL, with its ``MODE[0]`` change folded into the source, was taken through the
unchanged flow with the pixel and panel clocks constrained at 12.987 ns and 0.3896 ns of setup
uncertainty (commit 46323e8): synthesis, floorplan, scan flops, power grid, global placement,
scan stitching, spare clusters, detailed placement and the first global route, then the clock
trees, routing, the hold round and the final extraction. Every stage ran with the scan flops,
the clock gates, 5% derates and the functional constraints in, at the slow corner, on 8
threads. ``make path-classes`` sorted the failing endpoints of the placed design by clock and by
start and end unit, and sign-off's timing groups (``--only slack,clocks``) judged the final
layout.

Placed, with ideal clocks
-------------------------

The pixel domain passed with +2.532 ns. The failing classes were those that every earlier trial
showed before the tree: the byte domain's reset fan-out before buffering, the SRAM outputs
against an ideal clock, the lane delay codes, and the panel outputs, which are timed against an
ideal ``lcd_clk`` with its 3.0 ns latency estimate. No ``te`` path and no crossing failed.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 8 10 8 8

   * - Clock
     - Start
     - End
     - Ends
     - Worst (ns)
     - Levels
     - Span (um)
   * - byte
     - byte reset synchronizer
     - scan-out FIFO resets
     - 505
     - -1.767
     - 55
     - 1439
   * - byte
     - byte reset synchronizer
     - bank 4 and 5 DOUT registers, spare flip-flops
     - 187
     - -1.124
     - 58
     - 2553
   * - panel
     - output registers
     - ``lcd_rgb``, ``lcd_de``, syncs
     - 20
     - -0.701
     - 2
     - 1119
   * - byte
     - register unit (``cfg_byte_valid``)
     - lane 1 delay codes
     - 5
     - -0.663
     - 8
     - 1224
   * - byte
     - SRAM ``A_DOUT``, eight banks
     - their DOUT registers
     - 512
     - -0.229
     - 1
     - 208 to 579

The flow's own summary of the placed design::

  place: byte_clk: worst setup slack -0.663 ns, total -117.199 ns over 518 endpoints, hold -0.7 ns
  place: lcd_clk: worst setup slack -0.701 ns, total -7.161 ns over 20 endpoints, hold 4.752 ns
  place: pix_clk: worst setup slack 2.532 ns, total 0.000 ns over 0 endpoints, hold 0.48 ns

The first global route had no overflow. The spine used 56.3% of its tracks and the channel
mouths 52.3%, 59.1%, 50.5% and 60.7% (banks 6 and 7), the last just over the 60% that the
floorplan was judged by.

Routed, at sign-off
-------------------

Sign-off's timing on the final layout, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - First pass
     - With the tap change
     - Release 2.2.1 at 14.44 ns
   * - pixel registers, setup
     - +1.404
     - above +1.621
     - +0.944
   * - panel outputs at the pins, setup
     - +1.473
     - +1.352
     - +1.953
   * - panel outputs at the pins, hold (slow)
     - +2.601
     - +2.636
     - +3.776
   * - ``te``, setup
     - +1.553
     - +1.621
     -
   * - byte, setup
     - +0.005
     - +0.472
     - +0.528
   * - crossings (set_max_delay 8.0 ns)
     - met
     - met
     - met
   * - hold at fast: byte, escape, pixel
     - +0.129, +0.137, +0.164
     - +0.125, +0.135, +0.165
     - +0.129, +0.135, +0.166

The pixel domain's worst path runs from ``u_timing.de`` through the enable and decode logic to
``u_output.lcd_rgb[36]``, 10.6 ns of arrival in 38 cells, and meets the 12.987 ns clock with
+1.404 ns. The plan's estimate of about -0.47 ns came from release 2.2.1's layout, where the spare
clusters of 2.2 sat among that tree's cells and lengthened it. Placed afresh, the tree meets with
11% of the period in hand, so no register stage was added to the pixel output path and the
latency at the pins is unchanged. The panel window's setup margin, +1.47 ns, is close to the
+1.27 ns that the budget foresaw for unchanged output registers and pads.

The byte domain's +0.005 ns was the lane delay codes into the front end. The clock tree step
hangs each lane's code registers on a tap of the byte tree up to 1.0 ns ahead of the mean, and
chose the tap whose worst of the code outputs' setup and the registers' own input setup was the
largest. On this netlist the inputs, about 1.2 mm of wire from the register unit, were still
unrepaired at -0.66 ns, so the search took the leaf-most tap, 0.12 ns ahead of the mean. Timed
once repaired, a tap of 0.75 ns lead gives the codes +0.57 ns and leaves the inputs +1.6 ns.
``flow/cts.tcl`` now takes the tap by the code outputs' setup alone and leaves the inputs to the
repair that follows (commit 9619228)::

  cts: lane 1 delay codes clocked from clknet_5_4_0__00786_, 0.752 ns ahead of the mean: code setup 0.372 ns, register input setup -1.520 ns before repair

after which sign-off read +0.472 ns for the byte clock and 0.604 ns of the 1.2 ns scan port skew.

Not checked in the trial: DRC, LVS, IR, power and the bench on the netlists.
