Release 3.0.1 RTL mends and their layout
========================================

Release 3.0.1 mends seven faults of release 3.0's RTL that were found at its ports (review rows
P1 to P7). Each has a test that fails on release 3.0's RTL and passes after the mend, listed with
the lines it printed in *Kathmandu-DSIRX verification*, section Release 3.0.1 checks. This record
gives what the layout and sign-off's first groups showed on the way, and what changed for it.

Mends
-----

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Row
     - Cause
     - Mend
   * - P1
     - ``preamble_match`` in ``rtl/lane_rx.sv`` takes an exact sync, 0xFF and three ones for a
       preamble with its fourth bit wrong, and lanes 1 to 3 judged it alone.
     - lanes 1 to 3 calibrate only when lane 0's registered ``preamble_found`` is set too, and
       otherwise take the sync they held from three more raw bytes of history (commit 0465666).
   * - P2
     - the sof seek in ``rtl/so_output.sv`` stopped on a stale row 0 left in the FIFO, and
       ``rtl/so_reader.sv`` finished the row in progress before it began row 0 again.
     - ``head_found`` lets the seek pass over a head that an earlier seek stopped on, and the
       reader cuts the row in progress at the frame event (e31e3d0).
   * - P3
     - in the clock after a restart, ``so_output`` took the generator's registered DE fall and
       ``frame_start`` of the old position for the new frame's.
     - ``rtl/so_timing.sv`` masks ``frame_start``, ``hblank_start``, ``vblank_start`` and a new
       ``line_de`` in that clock, and the pixel side's line logic reads them (14232df).
   * - P4
     - ``rtl/reg_hs_image.sv`` drained its dirty entries lowest address first.
     - a 24-place queue of slot numbers drains them in the order of each register's first write
       since its last transfer (e0bbf71).
   * - P5
     - the byte soft reset cleared ``byte_rst_n`` asynchronously, and with it the SRAM pin
       registers in ``rtl/ls_bank.sv`` and the state from which the lanes' codes load.
     - the request passes ``u_byte_soft_sync`` into the reset synchronizer's ``sync_clear`` in
       ``rtl/clk_rst.sv``, the synchronized request holds each bank's enable and the lanes' code
       loads one edge before the reset asserts, and the address, data, mask and write registers
       have no reset (82ddd76, 58e87fa, af9a085).
   * - P6
     - ``byte_status[3]`` was the level of the lanes' failed bits, taken by an edge detector.
     - each lane pulses ``cal_fail_event`` once for each calibration without a passing code (ed94d3d).
   * - P7
     - ``COPY_LAST`` in ``rtl/reg_hs_image.sv`` was ``REG_PAGE_END``, below ``MAX_RETURN``.
     - ``COPY_LAST`` is ``REG_MAX_RETURN`` (82bdf17).

Spare stage with reset-less registers
-------------------------------------

The first layout with the SRAM pin registers out of the reset stopped at the spare stage::

  spares: 31 clusters on the 200 um lattice
  [ERROR FLW-0050] no free place for a cluster near (1411.44, 810.81)

Synthesis ties the reset pin of every reset-less flip-flop to one ``sg13g2_tiehi``, whose net
then held 677 loads against 15 in release 3.0. Placement drew the tie cell to (1162.08, 767.34),
the mouth of the channel between banks 0 and 1, and the 664 bank registers towards it, so that
1,719 cells stood within 150 um of the failing point against 1,668 in release 3.0. The floorplan
now gives each load of the tie-high net its own tie cell (``repair_tie_fanout``, commit 4149d7f),
and the stage places its 30 lattice clusters as in release 3.0. The 676 tie cells raise the
spare stage's logic count from 30,748 to 31,468.

Reset as data
-------------

The first mend of P5 held the survivors with the byte reset net itself as data. At placement the
byte clock's worst path ran 24 levels from the reset synchronizer through the reset's buffer
tree to a delay-code register::

  byte_clk   u_core.u_clk_rst.u_byte_reset_sync   u_core.g_lane[2].u_lane_rx   6   -1.282   24   518

The synchronized request of the synchronizer (``byte_soft_pending``), one flip-flop with twelve
loads, now holds them, and it rises one edge before the reset asserts, so the SRAM enable is off
before the reset's clear and the clear moves no pin at all. Placement then gave -0.234 ns, the
SRAM read paths as in release 3.0.

Pixel soft reset
----------------

The first build also asserted the pixel soft reset on a pixel clock edge. The bench group of ``make ci`` on commit d6b7124 then
failed two runs of the locked bench at 12.987 ns::

  fail run/test=command,byte_period_ns=8.0: BENCH FAIL
  fail run/test=resets,byte_period_ns=8.0: BENCH FAIL
  ERROR resets: pixel soft reset: RGB and te were not cleared
  ERROR panel: line 13 is neither its own line, background nor another whole line (x=0 shows ce5108)

Asserted three pixel clocks after the register's flop, the reset reached RGB and ``te`` later
than the bench allows, and both runs passed again with the pixel reset asynchronous and every
other change kept. The pixel domain's survivors are the polarity synchronizers, whose inputs the
reset does not clear, and the output levels, whose one-clock uncertainty the interface states,
so the pixel soft reset stays as in release 3.0 (af9a085).

Crossings
---------

Sign-off's crossing check failed on the reset synchronizers, whose chains now take the
synchronized request as a synchronous clear::

  fail reset/rst_n: ... logic between stage 1 (u_core.u_clk_rst.u_byte_reset_sync.stage1_reg) and
  u_core.u_clk_rst.u_byte_reset_sync.stage2_reg takes u_core.u_clk_rst.u_byte_soft_sync.stage2_reg
  (a clear or an enable goes under gated_by)

The reset entries name that flip-flop under ``gated_by``, and the soft-reset flops are left to
the reset entry, which takes their crossings into both chains (d6b7124). The check then passed 9
of 9 items.

Figures
-------

From the development build of commit 350b284 (all seven mends, the pixel reset still on its
edge) and of release 3.0:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0
     - 350b284
   * - Byte clock at placement, ideal clocks
     - -0.228 ns
     - -0.234 ns
   * - Final: byte, pixel, panel setup at slow
     - +0.557, +1.377, +1.550 ns
     - +0.404, +0.623, +1.487 ns
   * - Final hold at fast
     - +0.124 ns
     - +0.123 ns

The pixel clock's worst path is ``te`` at its pin, as in release 3.0, with less margin on this
placement. The release build's figures are in *Release 3.0.1 sign-off*.
