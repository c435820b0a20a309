Release 3.0 RTL changes and freeze
==================================

Three RTL changes went into release 3.0 after the trial at 12.987 ns (*Trial of the folded RTL
at the 12.987 ns pixel clock*). Two came from the locked bench's runs at the grade's clocks, which
failed on release 2.2.1's RTL and on 2.2's alike, and one from review row E6. None was made for
timing, because the trial met every clock. The RTL was frozen at commit 3c7a97c.

Sync guard of the lane receivers
--------------------------------

The run ``link`` lost a header with error bits 9 and 15 in its step "formats again with skew 2 0
2 1", and lines 9 to 15 of that frame showed the next line::

  ERROR panel: line 9: 128 pixels wrong, first at x=0 shows 00a214, expected 86df18
  ERROR link: register 0x19 reads 0x8201, bits 0xfffe should be clear

Lane 0, with a skew of 2 and bit offset 5, received two bytes left from before HS entry after
LP-00 (raw ``af 00 07 00 00``). The sync search started on one raw byte of zeros, took the left
``00`` for HS-zero and matched ``07 00`` as sync with one bit wrong, three bytes early. The other
lanes synced in place, so the merger flagged a late lane and the header failed its ECC. The same
fault shows at 14.44 ns with other seeds (seed 30). The search now starts only after two raw
bytes of zeros (``rtl/lane_rx.sv``, commit 403b7c0), and the host requirement is three bytes of
HS-zero, far below a D-PHY transmitter's minimum of about 19 bytes at 1.0 Gbps. ``link`` passes
at both pixel clocks with seeds 1, 8 and 30, each of which failed before at one of them.

Line parity of the line starts
------------------------------

The run ``frame`` failed after its step "HS clock stopped for three lines"::

  ERROR panel: line 4 is neither its own line, background nor another whole line (x=0 shows 2037a4)

The step stops the byte clock while the display is on, which the host requirements forbid, and
expects the panel to realign. The event of panel line 3 was sent during the stop and reached the
reader 76 ns before line 3 ended. The reader started line 3, wrote its line start in the same
byte clock as line 4's event arrived and then cut it, and the pixel side's search for the next
line start after DE took that late start for line 4. The scan-out's unit document promised that
the next line starts from its own line start, so this was a fault of the design, and the run
passed at 14.44 ns only because the restart fell elsewhere in a panel line. Each line start now
carries the parity of its line number in a new FIFO bit (bit 50), and in video mode the search
takes only the start of the next panel line (commit dfb224a). Command mode keeps the plain
search, because ``IMAGE_ROW`` places its rows. The new bit adds 25 registers. A unit case stops
the byte clock in panel line 2 and restarts it at 15 points across the end of line 3. It failed
with 20 errors on the RTL before the change and passes after it.

Frame event of the command path
-------------------------------

Review row E6: a switch to command mode applied within a few pixel clocks before vertical
blanking could bring the frame event to the reader in or before its reinit clock, and the image
rows of the next frame underran. The loss needs the mode's crossing to take its 8.0 ns bound and
resolve a byte clock late while the event's toggle arrives at once, so it never shows in a
simulation without delays. The pixel side now holds the command path's frame event until
``mode_reg`` has kept its value for four pixel clocks (``rtl/so_output.sv``, commit ffbdcca). The
grade testbench's run ``mode_before_vb`` delays the mode into its synchronizer by 8.0 ns and a
byte clock and sweeps the switch across the blanking start. It fails on release 2.2.1's scan-out::

  ERROR mode_before_vb: switch 1 clocks before blanking (aimed at 1): STATUS reads 0x0001, an underrun in the first command frames

and passes on 3.0's. The scan-out unit test's sweep fails at one clock before on the old RTL, with
11 underruns at each of four phases, and passes.

No register stage at the panel outputs
--------------------------------------

The plan allowed a register stage ahead of the panel output registers to relieve the pixel
decode tree. The trial showed +1.404 ns on that tree at sign-off and the spares kept off it gave
+2.265 ns (*Release 3.0 spare placement*), so no stage was added and the latency at the pins is
that of release 2.2.1.

Results at the freeze
---------------------

The development build of commit 3c7a97c, with the spare plan of release 3.0 and the clock tap
change, gave at sign-off (``--only slack,clocks``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Trial, commit 46323e8
     - Freeze, commit 3c7a97c
   * - Pixel clock setup (worst path)
     - +1.404 ns (decode tree)
     - +1.377 ns (``te``)
   * - Panel outputs setup and hold at slow
     - +1.473, +2.601 ns
     - +1.550, +2.527 ns
   * - Panel outputs hold at fast
     - +3.059 ns
     - +3.052 ns
   * - Byte clock setup
     - +0.005 ns
     - +0.557 ns
   * - Hold at fast: byte, escape, pixel, scan
     - +0.129, +0.137, +0.164, +0.129 ns
     - +0.124, +0.130, +0.165, +0.124 ns
   * - Placed, flow's figure: pixel, panel outputs, byte
     - +2.532, -0.701, -0.663 ns
     - +2.936, -1.080, -0.228 ns

The placed figures of the panel outputs are timed against an ideal ``lcd_clk`` with its 3.0 ns
latency estimate while the output registers' clock has none, as in every trial since release 1.0,
and the clock tree step's own repairs take them to +1.10 ns. The placed pixel and byte domains
are within 5% of their periods. The locked bench passes all twelve runs on the frozen RTL, with
coverage of 96.4% of lines and 95.0% of branches.
