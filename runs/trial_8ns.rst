Trial of release 1.1's RTL at the 8.0 ns byte clock
===================================================

Release 1.1's RTL, with its POLARITY change in the source, was taken through the unchanged flow
with the byte clock constrained at 8.0 ns and 0.24 ns of setup uncertainty (commit fe00b1b):
synthesis, floorplan, scan flops, power grid, global placement, scan stitching, detailed
placement and the first global route, then the clock trees with their repairs. Every stage ran
with the scan flops, the clock gates, 5% derates and the functional constraints in, at the slow
corner, on 8 threads. ``make path-classes`` sorted the failing endpoints of the placed design by
clock and by start and end unit.

Placed, with ideal clocks
-------------------------

The byte clock failed by 1.126 ns, with -138.0 ns over 567 endpoints. The other clocks passed
but for two panel outputs by 67 ps, which are timed against an ideal ``lcd_clk`` before the tree
and passed once it was built.

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 10 8 8

   * - Start
     - End
     - Ends
     - Worst (ns)
     - Levels
     - Span (um)
   * - scan-out reader
     - scan-out reader (``line_index``)
     - 25
     - -1.126
     - 26
     - 31
   * - lane receiver 0 (``state``)
     - front end ``LANE0_DLY``
     - 3
     - -0.622
     - 9
     - 435
   * - SRAM ``A_DOUT``, bank 0
     - bank 0 DOUT register
     - 64
     - -0.529
     - 1
     - 358
   * - lane receiver 2 (``state``)
     - front end ``LANE2_DLY``
     - 1
     - -0.446
     - 8
     - 624
   * - front end ``LANE3_DATA``
     - lane receiver 3 ``byte_data``
     - 13
     - -0.328
     - 18
     - 300
   * - SRAM ``A_DOUT``, banks 1 to 7
     - their DOUT registers
     - 448
     - -0.248 to -0.228
     - 1
     - 184 to 555
   * - byte reset synchronizer
     - pixel unpacker (recovery)
     - 8
     - -0.108
     - 32
     - 1206
   * - lane receiver 3 (``state``)
     - front end ``LANE3_DLY``
     - 1
     - -0.037
     - 10
     - 255
   * - front end ``LANE2_DATA``, ``LANE1_DATA``
     - lane receivers 2 and 1 ``byte_data``
     - 12
     - -0.036 and -0.033
     - 17 to 18
     - 610 to 664

The first global route passed its congestion bars (spine 53.6%, mouths 50.9 to 59.8%, no
overflow) and read the byte clock at -0.414 ns.

With the clock trees
--------------------

The clock tree stage, with its setup and hold repair, left the byte clock 1.032 ns short over 36
endpoints (-22.4 ns). Its report lists the five worst paths of each group, and these show three
causes (the 36 endpoints were not classified one by one in this run):

- The delay codes. ``dly_code`` was decoded from the lane state after its register, and the
  registers sat on leaves of a tree that is about 2.75 ns deep at the slow corner, against 2.96
  ns from ``BYTE_CLK`` at the front end's pin to the front end's 4.8 ns setup.
- The SRAM read. The tap rule of release 1.x chose each SRAM clock's tap for the least hold work
  alone, and left leads of 0.48 to 1.45 ns. DOUT setup was -0.210 ns.
- The byte reset's recovery into bank 4's write registers, -0.205 ns.

Conclusions
-----------

The floorplan stays: the congestion bars pass and no class fails for distance alone. The fixes go,
worst class first, into the lane receiver (a register on each raw lane byte, and delay codes from
registers beside the front end's pins on a short branch of the tree), the scan-out reader (its
line compares registered), and the clock tree stage (an SRAM clock tap chosen for DOUT setup
first).
