Kathmandu-DSIRX interface
=========================

This is what you see at the pins and registers of ``dsirx_chip``, release 3.0.2. Behaviour inside the
units is in *Kathmandu-DSIRX specification*. The pins and registers are those of release 1.1, with
the register ``POLARITY`` (0x22), which release 1.0 read as 0 and ignored on write. Release 2.0
accepts a faster byte clock, up to 125.0 MHz (1.0 Gbps per lane) against 103.9 MHz (831 Mbps) in
releases 1.0 and 1.1.

Inside the chip the path from a lane to the panel is one byte clock longer than in release 1.1,
because the lane receivers take 3 byte clocks from the front end's byte to the aligned byte
instead of 2. The scan-out can also skip, cut or replace a line one byte clock later than in
release 1.1, so the outcome can differ from release 1.1 only for a line that completes within a
byte clock of such a decision. The line-store read latency that ``LS_LATENCY_LO`` and
``LS_LATENCY_HI`` report is unchanged at 5 byte clocks.

Release 3.0.2 differs from release 3.0.1 only in the following:

- ``MODE`` again reaches the registers ahead of every other merged HS register write, so the
  mode-change wait is the one of release 3.0, whatever other writes wait (section Mode changes).
  The other merged writes still reach the registers in the order in which you sent them.
- A burst whose lanes start up to 16 bit times apart sets no error bit 15 when a lane 1, 2 or 3
  waits for lane 0 and the lanes leave HS in different byte clocks.
- A burst whose sync on lane 0 has one wrong bit is received as data, with error bit 0, whatever
  legal packet follows. A data identifier with one zero bit after it, such as
  ``set_maximum_return_packet_size`` on virtual channel 3, made release 3.0.1 take the burst for a
  calibration burst.
- A memory read that arrives while the previous read's response still crosses into the escape
  clock, up to about 250 ns after that response was complete, starts its fetch that much later.

Release 3.0.1 differs from release 3.0 only in the following:

- Lanes 1 to 3 take a burst for a calibration burst only when lane 0 finds a calibration preamble
  too, so a burst whose first bits on those lanes look like a preamble (a generic short write of
  0xFF, a word count with 0xFF in its low byte) is received as data. A calibration burst whose
  preamble on lane 0 has two wrong bits calibrates no lane.
- After ``IMAGE_ROW`` moves from past the active lines into view, the next frame shows each row
  on its own panel line.
- A frame restart that meets a free-running panel shows its frame whole from panel line 0.
- Merged HS register writes reach the registers in the order in which you sent them, ``MODE``
  among them.
- A byte soft reset changes no SRAM word but the one written in the clock before it asserts, and
  no calibrated delay code.
- ``STATUS[4]`` is set by every calibration that finds no passing code, and never by a byte
  soft reset.
- A maximum return size set by HS reads back from ``MAX_RETURN`` and survives a byte soft reset.

Release 3.0 differs from release 2.2.1 only in the following:

- The pixel clock can run at up to 77.0 MHz, so you can drive a 1920 x 1200 panel at 60 Hz
  (WUXGA) with the timing of section Panel timings. The timing registers still reset to 1080p.
- For 1920 x 1200 the HS rate must be at least 924 Mbps per lane.
- ``pix_clk`` must be high for 45% to 55% of its period.
- A switch to command mode that takes effect just before vertical blanking no longer costs a
  frame of background (section Mode changes).
- The host must send at least three bytes of HS-zero, one more than before, because each lane
  now waits for two raw bytes of zeros before it searches for sync.
- After a byte clock that was stopped with the display on, which the host must not do, a line
  start that arrives late is no longer shown as the next line.

The pins, the registers and their reset values, and the latency from the link to the pins are
unchanged.

Release 2.2.1 differs from release 2.2 only in the following, given in section Mode changes:

- A write of ``MODE[0]`` takes effect at the end of the active line in progress, and the packet
  layer follows the mode that the pixel domain has applied. Packets of the new mode can therefore
  be refused with error bit 15 for up to one panel line after the write.
- A VSS in command mode is refused with error bit 15. Release 2.2 accepted it and ignored it.
- Memory writes and read-back are refused with error bit 15, even with ``MODE[0]`` = 1, during a
  pixel soft reset and until the pixel domain's image has arrived after it, and before
  ``pix_clk`` first runs after ``rst_n``.
- A write of ``MODE[0]`` made while ``pix_clk`` is stopped takes effect in neither domain until
  the clock runs.

Pins
----

Every signal goes through an sg13g2 pad cell. The pad order is in ``flow/pad_list.csv``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 20 46

   * - Port
     - Dir
     - Pad cell
     - Use
   * - ``dsi_clk_p``, ``dsi_clk_n``
     - inout
     - sg13g2_IOPadAnalog
     - D-PHY clock lane, to the front end
   * - ``dsi_d0_p`` .. ``dsi_d3_n``
     - inout
     - sg13g2_IOPadAnalog
     - D-PHY data lanes 0 to 3, to the front end
   * - ``dphy_avdd``, ``dphy_avss``
     - inout
     - sg13g2_IOPadAnalog
     - front-end analog supply
   * - ``esc_clk``
     - in
     - sg13g2_IOPadIn
     - escape clock, 20 MHz; scan clock (25 MHz) in the shift mode
   * - ``pix_clk``
     - in
     - sg13g2_IOPadIn
     - pixel clock, 69.25 MHz for 1080p or 77.0 MHz for 1920 x 1200, high for 45% to 55% of its
       period
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - chip reset, active low, asynchronous
   * - ``test_mode``, ``scan_en``
     - in
     - sg13g2_IOPadIn
     - both low in operation, both high to shift the scan chains
   * - ``scan_in[3:0]``
     - in
     - sg13g2_IOPadIn
     - scan chain inputs
   * - ``te``
     - out
     - sg13g2_IOPadOut16mA
     - tearing effect, always active high
   * - ``lcd_clk``
     - out
     - sg13g2_IOPadOut30mA
     - forwarded pixel clock; the panel samples on its falling edge
   * - ``lcd_de``, ``lcd_hsync``, ``lcd_vsync``
     - out
     - sg13g2_IOPadOut16mA
     - data enable and syncs, active high by default, each programmable active low by
       ``POLARITY``
   * - ``lcd_rgb[47:0]``
     - out
     - sg13g2_IOPadOut16mA
     - two pixels per clock: ``[23:0]`` the first pixel (R in 23:16, G in 15:8, B in 7:0),
       ``[47:24]`` the second; scan outputs on ``[3:0]`` while ``scan_en`` is high

Link
----

The bridge accepts DSI packets on virtual channel 0 in HS bursts and by LPDT on lane 0. HS bursts
can run at any rate from 831 Mbps to 1.0 Gbps per lane for 1080p, and from 924 Mbps to 1.0 Gbps
for 1920 x 1200. The byte clock therefore lies between 103.9 and 125.0 MHz, and from 115.5 MHz
for 1920 x 1200. At the lowest rate
an RGB888 video line takes nearly the whole panel line on the link, and at 1.0 Gbps the host has
time to return the data lanes to LP in every line. The figures and the
other host requirements are given in *Kathmandu-DSIRX specification*, sections Data flow and
rates and Host requirements.

The first bits after HS-zero of the four data lanes may lie up to 16 bit times (two byte clocks)
apart.

A sync with one wrong bit on any lane is accepted and sets error bit 0.

The header is the data identifier, the word count (low byte first) and the ECC. One header bit
error is corrected, two are detected and the packet is dropped. Long packets carry a CRC-16
(polynomial x^16 + x^12 + x^5 + 1, bits reflected, initial value 0xFFFF, no final inversion, low
byte first), and every CRC is checked.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Type
     - Packet
     - Action
   * - 0x01
     - vertical sync start
     - starts link line 0 of a frame (video mode)
   * - 0x11, 0x21
     - vertical sync end, horizontal sync start
     - start the next link line
   * - 0x31
     - horizontal sync end
     - ignored
   * - 0x08
     - end of transmission
     - ends parsing until the next burst
   * - 0x09, 0x19
     - null, blanking
     - skipped
   * - 0x3E
     - RGB888 pixel stream
     - one active line, bytes R, G, B per pixel (video mode)
   * - 0x2E
     - RGB666 loosely packed
     - bytes R, G, B with the 6 bits in bits 7:2 (video mode)
   * - 0x1E
     - RGB666 packed
     - 18-bit {R, G, B} values of successive pixels, least significant bit first, 4 pixels in
       9 bytes (video mode)
   * - 0x0E
     - RGB565
     - 16-bit {R, G, B} values, low byte first (video mode)
   * - 0x03, 0x13, 0x23
     - generic short write
     - 0x23: parameter 0 is a register address, parameter 1 its value. 0x03 and 0x13 set error
       bit 11
   * - 0x29
     - generic long write
     - byte 0 is the first register address, then (low, high) byte pairs for successive
       registers; an odd last byte writes the low byte and zero into the high byte
   * - 0x14
     - generic read, one parameter
     - register read; answered with a 2-byte generic short read response (0x12)
   * - 0x05, 0x15, 0x39
     - DCS short and long writes
     - DCS commands below
   * - 0x06
     - DCS read
     - DCS read commands below
   * - 0x37
     - set maximum return packet size
     - sets ``MAX_RETURN``

Pixel streams and VSS are accepted in video mode only, memory writes and reads in command mode
only; other cases set error bit 15 and are ignored. The mode is the one that the chip has
applied, which can lag a write of ``MODE[0]`` by up to a line (section Mode changes). Memory
writes and read-back need the HS clock: the same commands by LPDT are answered with error bit 11.
By LPDT, sync packets and pixel streams set error bit 11.

DCS commands
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Code
     - Command
     - Action
   * - 0x01
     - soft_reset
     - resets the byte and pixel domains and restores every register to its reset value,
       except ``POLARITY``, which keeps its value. The timing registers return to 1080p, so a
       host that drives a 1920 x 1200 panel must write them again
   * - 0x28, 0x29
     - set_display_off, set_display_on
     - ``DISPLAY[0]``
   * - 0x2A
     - set_column_address
     - start and end column, high byte first
   * - 0x2B
     - set_page_address
     - start and end row (0 to 10), high byte first
   * - 0x2C, 0x3C
     - write_memory_start, write_memory_continue
     - pixels into the window, in the format of ``PIXEL_FORMAT``
   * - 0x2E, 0x3E
     - read_memory_start, read_memory_continue (DCS read)
     - DCS long read response (0x1C) with min(``MAX_RETURN``, 64) bytes in the format of
       ``PIXEL_FORMAT``: R, G, B per pixel at 24 and 18 bits, the RGB565 value low byte first
       at 16 bits
   * - 0x34, 0x35
     - set_tear_off, set_tear_on
     - ``TE_CTRL``; the parameter of set_tear_on is the mode
   * - 0x3A
     - set_pixel_format
     - 0x77 24 bits, 0x66 18 bits (as RGB666 loosely packed), 0x55 16 bits (as RGB565)
   * - 0x44
     - set_tear_scanline
     - ``TE_LINE``, high byte first
   * - 0x0A
     - get_power_mode (DCS read)
     - 1-byte DCS short read response (0x21): 0x9C with the display on, 0x98 off
   * - 0x0C
     - get_pixel_format (DCS read)
     - 1-byte DCS short read response with ``PIXEL_FORMAT``
   * - 0x45
     - get_scanline (DCS read)
     - 2-byte DCS short read response (0x22) with ``SCANLINE``

Other DCS writes are ignored. Other DCS reads are answered with an acknowledge and error report
(0x02) with bit 11 set.

Command-mode windows
~~~~~~~~~~~~~~~~~~~~

In command mode the line store is a frame memory of 1920 x 11 pixels. ``write_memory_start`` starts
at (``COL_START``, ``PAGE_START``); pixels fill the window left to right and top to bottom and wrap
to its start; ``write_memory_continue`` goes on from where the last write stopped. Reads work the
same way with their own pointer. ``COL_START`` and the window width must be multiples of 8 pixels,
``COL_END`` below 1920 and ``PAGE_START`` at most ``PAGE_END``, at most 10. A window that breaks the
rule is rejected, the old window stays and ``STATUS[3]`` is set. A column or page command with
fewer than four parameters is rejected with ``STATUS[3]`` by HS and ignored without status by LPDT.

Pixel (x, y) is stored at line byte addresses 3x (blue), 3x + 1 (green) and 3x + 2 (red) of row y,
and line byte address ``a`` of row ``y`` is byte ``a mod 8`` of word ``720*y + floor(a/8)``. The panel
shows rows 0 to 10 at panel lines ``IMAGE_ROW`` to ``IMAGE_ROW`` + 10, on the background colour.

The chip reads each row from the store shortly before the panel shows it. Row 0 is read first at
the start of vertical blanking, when the first 32 pixels of row 0 are taken into the scan-out
FIFO, and every later pixel is read at most 32 pixels ahead of the panel. A row that you write
while it is being read shows old pixels and then new ones on that frame. To write a frame without
tearing, set ``TE_LINE`` to ``IMAGE_ROW`` + 11 or later (and below ``V_ACTIVE``), start writing
when ``te`` rises and finish before vertical blanking starts. Note that ``te`` with ``TE_LINE`` = 0
rises at the start of vertical blanking, when row 0 is already being read, so a write started on
it tears row 0.

Escape mode and turnaround
--------------------------

Lane 0 carries escape mode. Each LP state from the host must last at least 100 ns. Each state the
bridge drives lasts two escape clocks (100 ns), except in a turnaround: the LP-00 that follows the
host's release lasts 500 ns and the last LP-00 before the bridge releases lasts 400 ns, in the
ratios of the D-PHY turnaround. Between the turnaround and the escape entry, and between the
escape exit and the turnaround back, the bridge holds LP-11 for 200 ns, which serves as the
LP-11 of both sequences. The host must release lane 0 within 700 ns of the start of
its last LP-00.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Sequence
     - LP states
   * - Escape entry
     - LP-11, LP-10, LP-00, LP-01, LP-00, then an 8-bit entry command
   * - Spaced-one-hot bit
     - a 1 is LP-10 then LP-00, a 0 is LP-01 then LP-00; first bit first
   * - LPDT (0x87, sent 1110 0001)
     - then bytes, least significant bit first
   * - ULPS (0x78)
     - LP-00 held; exit by LP-10 then LP-11
   * - Reset trigger (0x46)
     - acts as DCS soft_reset
   * - Exit
     - LP-10, LP-11
   * - Turnaround from the host
     - LP-11, LP-10, LP-00, LP-10, LP-00, then the host releases; the bridge drives LP-00
       (500 ns), LP-10, LP-11 and owns the bus
   * - Turnaround back
     - the bridge sends LP-11, LP-10, LP-00, LP-10, LP-00 (400 ns) and releases

After a turnaround the bridge sends by LPDT the pending read response if there is one, else an
acknowledge and error report (0x02) with the ``ERROR`` bits if any is set (which clears them), else
the acknowledge trigger, and then turns the bus back.

Registers
---------

Registers are 16 bits wide. They are written by generic writes and by the DCS commands above,
over HS or LPDT, and read by generic reads. RC registers clear when read.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0xD51C
     -
   * - 0x01
     - MODE
     - RW
     - 0x0000
     - [0] command mode (1) or video mode (0), applied at the end of the active line in
       progress
   * - 0x02
     - DISPLAY
     - RW
     - 0x0001
     - [0] display on; off shows the background on every active pixel
   * - 0x03
     - SOFT_RESET
     - WO
     - 0x0000
     - [0] byte domain, [1] pixel domain; self-clearing, reads 0
   * - 0x04 .. 0x07
     - H_ACTIVE, H_FRONT, H_SYNC, H_BACK
     - RW
     - 1920, 48, 32, 80
     - pixels; every value even, H_ACTIVE a multiple of 8
   * - 0x08 .. 0x0B
     - V_ACTIVE, V_FRONT, V_SYNC, V_BACK
     - RW
     - 1080, 3, 5, 23
     - lines
   * - 0x0C
     - LINE_DELAY
     - RW
     - 4
     - link lines between an active line's arrival and its display, 2 to 8
   * - 0x0D
     - BG_GB
     - RW
     - 0x0000
     - [15:8] green, [7:0] blue of the background colour
   * - 0x0E
     - BG_R
     - RW
     - 0x0000
     - [7:0] red of the background colour
   * - 0x0F
     - IMAGE_ROW
     - RW
     - 0
     - panel line of command-mode row 0
   * - 0x10
     - TE_CTRL
     - RW
     - 0x0000
     - [0] enable, [1] mode: 0 vertical blanking, 1 vertical and horizontal blanking
   * - 0x11
     - TE_LINE
     - RW
     - 0
     - [11:0] panel line on which ``te`` is high, counted from the first active line; 0
       selects the mode in ``TE_CTRL[1]``
   * - 0x12
     - CAL_CTRL
     - RW
     - 0x0001
     - [0] calibration enable
   * - 0x13
     - PIXEL_FORMAT
     - RW
     - 0x0077
     - command-mode pixel format
   * - 0x14, 0x15
     - COL_START, COL_END
     - RW
     - 0, 1919
     - command-mode window columns
   * - 0x16, 0x17
     - PAGE_START, PAGE_END
     - RW
     - 0, 10
     - command-mode window rows
   * - 0x18
     - MAX_RETURN
     - RW
     - 1
     - maximum return packet size in bytes, used up to 64
   * - 0x19
     - ERROR
     - RC
     - 0x0000
     - error report bits, below
   * - 0x1A
     - STATUS
     - RC
     - 0x0000
     - [0] underrun, [1] line dropped, [2] line replaced by background, [3] window rejected,
       [4] calibration failed, [5] ULPS entered
   * - 0x1B
     - CAL_STATUS
     - RO
     - 0x0000
     - [3:0] lane calibrated, [7:4] lane found no passing code. Each lane's two bits give the
       outcome of its last completed calibration.
   * - 0x1C
     - LANE_CODE01
     - RO
     - 0x1010
     - [4:0] lane 0 delay code, [12:8] lane 1
   * - 0x1D
     - LANE_CODE23
     - RO
     - 0x1010
     - [4:0] lane 2, [12:8] lane 3
   * - 0x1E
     - LS_LATENCY_LO
     - RO
     - 0x0000
     - 4 bits per bank, bank 0 in [3:0] to bank 3: byte clocks from the read-back port's
       registered request to its registered data, last read of that bank
   * - 0x1F
     - LS_LATENCY_HI
     - RO
     - 0x0000
     - banks 4 to 7
   * - 0x20
     - SCANLINE
     - RO
     - 0
     - current panel line
   * - 0x21
     - POWER_MODE
     - RO
     - 0x009C
     - 0x98, with bit 2 set while the display is on
   * - 0x22
     - POLARITY
     - RW
     - 0x0000
     - [0] HSYNC active low, [1] VSYNC active low, [2] DE active low. Only ``rst_n`` clears
       it. Unlike the other RW registers it keeps its value at DCS ``soft_reset`` and the reset
       trigger.

Panel timings
~~~~~~~~~~~~~

The timing registers reset to 1920 x 1080 at 60 Hz. For 1920 x 1200 at 60 Hz, write the values in
the last column and run ``pix_clk`` at 77.0 MHz. Each register holds the count itself, in pixels
or lines, not the count less one. Horizontal values must be even and ``H_ACTIVE`` a multiple of
8, and a value of ``H_ACTIVE`` above 1920 is taken as 1920.

.. list-table::
   :header-rows: 1
   :widths: 10 20 35 35

   * - Addr
     - Register
     - 1920 x 1080, reset value
     - 1920 x 1200
   * - 0x04
     - ``H_ACTIVE``
     - 1920
     - 1920
   * - 0x05
     - ``H_FRONT``
     - 48
     - 48
   * - 0x06
     - ``H_SYNC``
     - 32
     - 32
   * - 0x07
     - ``H_BACK``
     - 80
     - 80
   * - 0x08
     - ``V_ACTIVE``
     - 1080
     - 1200
   * - 0x09
     - ``V_FRONT``
     - 3
     - 3
   * - 0x0A
     - ``V_SYNC``
     - 5
     - 6
   * - 0x0B
     - ``V_BACK``
     - 23
     - 26
   * -
     - total
     - 2080 x 1111 at 69.25 MHz, 59.93 Hz
     - 2080 x 1235 at 77.0 MHz, 59.95 Hz

One generic long write (0x29) with the bytes 0x08, 0xB0, 0x04, 0x03, 0x00, 0x06, 0x00, 0x1A,
0x00 sets ``V_ACTIVE`` to ``V_BACK``. The pixel domain copies the timing at each frame start, so
write it before you start video or while the display is off. A set written while the panel runs
can straddle a frame start and give one frame of mixed timing. The link must carry the same
vertical timing, because the active lines of a video frame are counted from its VSS, ``V_SYNC`` +
``V_BACK`` link lines ahead of line 0. Panel lines, as ``TE_LINE``, ``IMAGE_ROW`` and
``SCANLINE`` count them, run from 0 to 1234 at 1920 x 1200.

Error report bits
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Bit
     - Meaning
   * - 0
     - SoT error: sync found with one bit wrong
   * - 1
     - SoT sync error: no sync found
   * - 3
     - escape mode entry command not recognized
   * - 4
     - LP transmission sync error
   * - 6
     - false control error (an LP sequence out of order)
   * - 7
     - contention during turnaround
   * - 8
     - header ECC error, one bit, corrected
   * - 9
     - header ECC error, more than one bit; packet dropped
   * - 10
     - payload CRC error
   * - 11
     - data type or command not recognized
   * - 12
     - virtual channel other than 0
   * - 13
     - packet cut by the end of its burst
   * - 15
     - protocol violation (lanes out of step, pixels or VSS in command mode, memory commands in
       video mode)

Mode changes
~~~~~~~~~~~~

A write of ``MODE[0]`` takes effect at the end of the active line that the panel shows when the
write reaches the pixel domain, so no line is cut. If it arrives while DE is deasserted, it takes
effect at once. The packet layer changes its mode check three to four byte clocks after the
pixel domain. Release 2.2 applied the change at once in each clock domain, which could cut the line
in progress into image and background.

Until the packet layer changes its check it keeps the old mode's rule. Pixel streams, memory
writes and read-back of the old mode are still accepted, and an old video line is shown if the
panel reaches it before the change. VSE, HSS, HSE, register and other DCS packets are accepted
in both modes. A packet of the new mode sent too early has this outcome:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Packet
     - Outcome
   * - memory write or read-back after a switch to command mode
     - ignored, error bit 15 (protocol violation)
   * - pixel stream after a switch to video mode
     - ignored, error bit 15
   * - VSS after a switch to video mode
     - ignored, error bit 15. That frame is not shown, and video starts with the next VSS.

To have every packet of the new mode accepted, wait one panel line plus 1 us from the end of the
write packet before you send the first packet of the new mode. The table derives the worst case for
a 1920-pixel line with a 20 MHz escape clock, at each timing's pixel clock and lowest byte clock
(103.9 MHz for 1080p, 115.5 MHz for 1920 x 1200), and the wait for each. An LPDT write takes no
longer than the first two rows. The figures hold whatever other register writes wait in the HS
register image, because the image drains ``MODE`` ahead of them and the pixel domain's image waits
for at most the one transfer in flight. They assume that ``pix_clk`` runs, that the pixel domain is
out of reset and that ``MODE`` is not written again within the wait.

.. list-table::
   :header-rows: 1
   :widths: 36 30 17 17

   * - Step
     - Worst case
     - 1080p
     - 1920 x 1200
   * - write command out of the packet parser, after the next packet's check
     - 3 byte clocks
     - 29 ns
     - 26 ns
   * - HS register image to ``MODE``, one entry ahead
     - 8 escape and 5 byte clocks
     - 448 ns
     - 443 ns
   * - ``MODE`` to the pixel domain's image, one transfer ahead
     - 4 escape and 7 pixel clocks
     - 301 ns
     - 291 ns
   * - rest of the active line, and the clock that applies the change
     - ``H_ACTIVE`` / 2 + 1 pixel clocks
     - 13.88 us
     - 12.48 us
   * - synchronizer into the byte domain
     - 3 byte clocks
     - 29 ns
     - 26 ns
   * - scan-out reader's copy, which the packet layer checks
     - 1 byte clock
     - 10 ns
     - 9 ns
   * - total
     - 12 escape, ``H_ACTIVE`` / 2 + 8 pixel and 12 byte clocks
     - 14.69 us
     - 13.28 us
   * - wait, one panel line plus 1 us
     - 1040 pixel clocks and 1 us
     - 16.02 us
     - 14.51 us

Video is shown again from the first frame whose VSS the packet layer accepts after the change,
whole from panel line 0. That frame's restart moves the panel timing to the first line of
vertical sync from wherever it is, so the panel sees one frame of irregular length before it,
and a line in progress at that moment ends early, DE included. The panel shows background
until the restart.

Command mode is shown from the frame after the next start of vertical blanking, whole and without
underruns, however close to that start the change takes effect. A change that takes effect in the
first clock of vertical blanking waits for the next one. In release 2.2.1 a change that took
effect within about three pixel clocks before vertical blanking could lose that vertical
blanking's frame event in the scan-out reader, and the image rows of the next frame showed
background and set ``STATUS[0]``.

The first command frame shows the store as it stands when that frame is read, which at first is
what the video path left. A row that you write while it is being read shows old and new pixels
on that frame (section Command-mode windows). For a clean first frame, use this sequence:

#. Switch the display off.
#. Write ``MODE[0]`` = 1 and wait one panel line plus 1 us.
#. Write the rows.
#. Switch the display on.

The panel shows background from the end of the line in which the display off takes effect. While
the display is off the chip reads no rows. The display-on write reaches the byte domain well
before the pixel domain can send the frame event of the next vertical blanking, so the rows are
read at that vertical blanking as you wrote them, and the frame after it is shown whole and
without underruns. Send no other register write in the microsecond before the display-on write,
so that the images of both domains leave together.

``te`` and ``SCANLINE`` run on unchanged across a change, because the panel timing does not
depend on the mode. After a switch to video they move with the panel timing at the first restart.

The change is made by the pixel domain, so it needs ``pix_clk``. A write while ``pix_clk`` is
stopped takes effect in neither domain until the clock runs again. While the pixel domain is in
reset, and until its image has arrived after the reset, the packet layer checks packets as in
video mode whatever ``MODE[0]`` holds, so memory writes and read-back are refused with error bit
15. This covers a pixel soft reset (``SOFT_RESET[1]``, 800 ns and one image transfer), and the
time before ``pix_clk`` first runs after ``rst_n``. The image that follows the reset carries the
value that ``MODE`` holds, and it is applied at once, because DE is low until the panel timing
runs. DCS ``soft_reset``, the reset trigger and ``rst_n`` also return ``MODE`` to 0. A byte soft
reset leaves the mode as the pixel domain has applied it.

Panel outputs in reset
----------------------

The table gives ``lcd_de``, ``lcd_hsync`` and ``lcd_vsync`` in each reset. The deasserted level of
an output is low when its ``POLARITY`` bit is 0 and high when it is 1. The panel timing generator
runs from three pixel clocks after the pixel domain's configuration image has arrived, and it
starts at panel line 0.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Reset
     - During the reset
     - First cycle after it ends
     - Until the generator runs
   * - Pixel soft reset (``SOFT_RESET[1]``)
     - deasserted level of the polarity in use from the first ``pix_clk`` edge after the reset
       asserts. A ``POLARITY`` value written but not yet taken applies from the third edge.
     - deasserted level of ``POLARITY``
     - deasserted level of ``POLARITY``
   * - DCS ``soft_reset``, reset trigger
     - as in a pixel soft reset, because ``POLARITY`` keeps its value
     - deasserted level of ``POLARITY``
     - deasserted level of ``POLARITY``
   * - ``rst_n``
     - low, from ``rst_n`` low on
     - low
     - deasserted level of ``POLARITY``, which is low until you write it

Once the generator runs, each output follows the rule in *Kathmandu-DSIRX specification*, section
Output polarity. Because ``rst_n`` clears ``POLARITY``, the outputs then run active high until you
write ``POLARITY`` and the pixel domain takes it in the last line of a frame. Until then a panel
input that is active low sees its asserted level. The soft resets keep ``POLARITY`` and show no
asserted sync or DE. Each reset in the table clears ``lcd_rgb`` and ``te`` at once. A byte soft
reset leaves the three outputs running and can set ``STATUS[0]`` if it lands in a shown line.

With ``POLARITY`` at 0 the pins differ from release 1.0 only in a pixel soft reset, a DCS
``soft_reset`` or a reset trigger. Release 1.0 cleared DE and the syncs at once, and releases 1.1
and later end them at the next ``pix_clk`` edge, up to one pixel clock later. ``lcd_rgb`` and
``te`` clear at once in every release.

Note that a DE or sync pulse under way when a pixel soft reset asserts ends at the first
``pix_clk`` edge after the assertion or at the edge after it. Which of the two is not defined,
because the reset clears the output register's input asynchronously and the register can sample
it while it changes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Video or command write (P0, P1) and a scan-out or read-back read (P2, P3) on one bank
     - the write goes first; P2 then P3 wait in their request registers. P0 and P1 never meet,
       because they come from one packet stream.
   * - Scan-out read and read-back read on one bank
     - the scan-out read goes first
   * - Read-back of a word being written
     - a read granted in a later byte clock than the write returns the new data; on one bank
       the write always goes first, so the read sees the new data
   * - One register written by HS and by LPDT close together
     - the later arrival at the register unit wins. An HS write arrives a few escape clocks
       after its packet, plus 200 ns for each entry that waits ahead of it in the HS register
       image. In the same escape clock the HS write is applied last.
   * - HS window or format command and the same setting by LPDT
     - the byte domain takes each in the order it arrives there: HS commands at once, LPDT
       settings with the next configuration image
   * - DCS or generic read while a response is pending
     - the newer request replaces the pending response; one response is sent at the next
       turnaround
   * - Read-back while memory writes are under way
     - the order is free between packets of one burst only in that the read starts after the
       read command's checks pass; writes of earlier packets are already in the store
   * - Soft reset during a transfer between clocks
     - the transfer is dropped; when the domain leaves reset it receives the full
       configuration image again
   * - A register write during a configuration transfer
     - it is merged into the next image
   * - ``MODE[0]`` written twice within one active line
     - only the value held when DE ends is applied. A write back to the old value within the
       line changes nothing in either domain.
   * - ``MODE[0]`` written and written back a few byte clocks apart
     - if the two values merge in the HS register image or in one transfer of the pixel
       domain's image, nothing changes. Otherwise each value is applied at the first pixel clock
       with DE low after it reaches the pixel domain, and a value replaced before then is never
       applied. Which of these happens is not defined, so you must not count on either. Both
       domains end in the last value. If the first value was applied, each path restarts as in
       section Mode changes, and packets of the last value sent in between can be refused with
       error bit 15.
   * - ``POLARITY`` written during a frame, once or several times
     - the pixel domain takes the value that it holds during the frame's last line, so the last
       write before that line is used. A write that lands within about 3 pixel clocks of the end
       of that line can take effect bit by bit over two frames, because each bit is
       synchronized alone. Each output still switches whole, by the rule in *Kathmandu-DSIRX
       specification*, section Output polarity.
   * - ``POLARITY`` written during a pixel-domain reset or before the pixel domain's image has
       arrived
     - the three outputs show the deasserted level of the new value within 5 pixel clocks of
       the write
   * - Any access in the first cycle after a reset ends
     - accepted, once that domain's first configuration image has arrived; until then packets
       are dropped and the panel shows blank. Register accesses by LPDT, ``POLARITY`` included,
       are taken from the first escape clock after the escape domain leaves reset, two escape
       clock edges after ``rst_n`` rises. HS register writes are taken once the byte domain's
       image has arrived. In command mode, memory writes and read-back after a pixel soft reset
       are refused with error bit 15 until the pixel domain's image has arrived and the packet
       layer has followed it, one pixel clock and up to 4 byte clocks later. After a byte soft
       reset they are taken once the byte domain's image has arrived.
