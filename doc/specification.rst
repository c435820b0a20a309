Kathmandu-DSIRX specification
=============================

Kathmandu-DSIRX receives MIPI DSI video and commands over a four-lane D-PHY link and drives a
1920 x 1080 parallel RGB panel at 60 Hz. It is one IHP SG13G2 chip, implemented flat as the level
``dsirx_chip``: a ring of 94 bonded pads, a black-box D-PHY front end in the north-west corner of
the core, eight 1024 x 64 single-port SRAMs and about 31,000 standard cells.

The front end deserializes the clock lane and four data lanes. Four lane receivers find HS sync,
align their bytes and calibrate their sampling delay. The merger lines the lanes up into 32-bit
words, the packet layer checks headers and payloads, unpacks pixels and writes them into the line
store. The scan-out reads lines back, passes pixel pairs through an asynchronous FIFO into the
pixel clock and drives the panel two pixels per clock. Escape-mode traffic, low-power data
transmission (LPDT), ULPS and bus turnaround use lane 0 and the escape clock, and the
configuration registers live in that domain, so the chip can be configured and read with the HS
clock stopped.

The ports and registers, with every ordering rule, are given in *Kathmandu-DSIRX interface*. The
units are described in the sections at the end of this document.

Release 1.1 adds the register ``POLARITY`` (0x22), which makes ``lcd_hsync``, ``lcd_vsync`` and
``lcd_de`` each programmable active low. It is built as a functional ECO on the layout of release
1.0, which drives the three outputs active high only, reads 0 at address 0x22 and ignores writes
there. With ``POLARITY`` at 0 the pins differ from release 1.0 only in a reset of the pixel
domain, as given in *Kathmandu-DSIRX interface*, section Panel outputs in reset. ``te`` stays
active high.

Data flow and rates
-------------------

All rates below follow from the link and panel timing of the customer requirements.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Figure
     - Value
     - Derivation
   * - Lane rate
     - 831 Mbps
     - 8 bits per byte clock at 103.9 MHz
   * - Link payload rate
     - 4 bytes per byte clock
     - four lanes, one byte each, 415.6 Mbyte/s
   * - Panel pixel rate
     - 138.5 Mpixel/s
     - 2080 x 1111 total at 59.93 Hz, two pixels per 69.25 MHz clock
   * - Panel line time
     - 15.02 us
     - 1040 pixel clocks, or 1560 byte clocks
   * - RGB888 line on the link
     - 1442 byte clocks
     - 4 + 5760 + 2 bytes at 4 bytes per clock, which leaves 118 byte clocks for the sync packet,
       the EoT packet and the LP transitions of one line
   * - Line-store word
     - 64 bits, 8 pixels in 3 words
     - a 1920-pixel line is 720 words
   * - Line-store capacity
     - 11 lines
     - 7920 of 8192 words
   * - Write port load
     - 0.75 word per byte clock at most
     - RGB565 delivers two pixels (6 bytes) per byte clock
   * - Scan-out read load
     - 0.5 word per byte clock on average
     - 138.5 Mpixel/s x 3 bytes / 8 bytes / 103.9 MHz
   * - Scan-out FIFO refill
     - 1 entry per byte clock
     - three words (eight pixels, four pairs) in four byte clocks, because the third word of a
       group gives two pairs, against 0.67 pairs drained per byte clock

Video is burst mode. The host must keep the clock lane in continuous HS mode while the display is
on and during memory writes and read-back, because the lane receivers, the line store and the
scan-out reader run on the byte clock. Escape mode, LPDT and bus turnaround work with the HS clock
stopped.

Host requirements
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Reason
   * - Continuous HS clock while the display is on and during memory write and read-back
     - the byte domain holds the line store and the reader
   * - TLPX and every LP state at least 100 ns
     - the escape clock samples LP states through a two-flop synchronizer and needs two equal samples
   * - At least two bytes of HS-zero after LP-00, sync within 64 byte clocks of LP-00
     - the sync search starts on HS-zero and gives up after 64 byte clocks
   * - Every HS burst ends with an EoT packet
     - the packet layer ignores the trail bytes after it
   * - At least 1 us from the start of the HS clock to the first HS burst
     - the byte domain leaves reset two byte clocks after the clock starts and then loads its
       configuration image (about 250 ns per transfer, at most two transfers)
   * - Command-mode windows start and end on multiples of 8 pixels
     - every 8 pixels are exactly 3 line-store words, so a window row never needs more than
       0.75 word write per byte clock
   * - A calibration pattern of at least 700 byte clocks after its preamble
     - the delay sweep takes 32 codes of 20 byte clocks

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source
     - Period
     - Domain
   * - ``byte_clk``
     - front-end pin ``u_dphy/BYTE_CLK`` through the byte clock mux
     - 9.624 ns
     - lane receivers, merger, packet layer, line store, scan-out reader, HS register image
   * - ``pix_clk``
     - pad ``pix_clk`` through the pixel clock mux
     - 14.440 ns
     - panel timing, FIFO read side, output registers
   * - ``esc_clk``
     - pad ``esc_clk``
     - 50.0 ns
     - escape, turnaround, registers; forwarded to the front end's ``ESC_CLK``
   * - ``lcd_clk``
     - generated on port ``lcd_clk`` from ``pix_clk``
     - 14.440 ns
     - forwarded panel clock
   * - ``scan_clk``
     - pad ``esc_clk`` in the shift mode
     - 40.0 ns
     - every flip-flop while shifting

The three functional clocks are asynchronous to each other. Every crossing goes through a
two-flop synchronizer, a pulse synchronizer (toggle), a held-data handshake or the Gray pointers of
the scan-out FIFO, and is bounded to one byte-clock period in the constraints. In the shift mode
(``test_mode`` and ``scan_en`` high) the clock muxes at the roots of the byte and pixel trees select
the ``esc_clk`` pad, so every flip-flop shifts at 25 MHz on four chains from ``scan_in[3:0]`` to
``lcd_rgb[3:0]``. Clock gates are integrated clock gates whose test enable is ``scan_en``, and
lockup latches join chain segments of different trees. Each chain holds 2215 flip-flops in
release 1.0. The ECO of release 1.1 adds 22, and its layout has chains of 2215, 2215, 2219 and
2233 flip-flops.

Resets
------

``rst_n`` resets every domain. It is asserted asynchronously and released through a reset
synchronizer in each domain, so the byte domain leaves reset only once the byte clock runs. The
pixel domain has a second synchronizer, whose reset (``pix_por_rst_n``) follows ``rst_n`` alone.
The byte and pixel domains can each be reset alone through the ``SOFT_RESET`` register. DCS
``soft_reset`` and the LP reset trigger reset both domains and restore every register except
``POLARITY`` to its reset value. In ``test_mode`` every reset synchronizer, that of
``pix_por_rst_n`` included, is bypassed and ``rst_n`` drives every flop.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_n``
     - every flop and register, ``POLARITY`` included, and the calibrated delay codes
     - 200 ns low. Each domain leaves reset two of its own clock edges after release.
   * - Byte soft reset (``SOFT_RESET[0]``)
     - lane receivers (not their codes), merger, packet layer, line-store pipeline, scan-out
       reader and FIFO write side, HS register image, and the escape side of the byte
       domain's crossings. The FIFO's pixel side is cleared with it.
     - Held for 16 escape clocks (800 ns) by the register. The deepest byte pipeline is under
       20 byte clocks (200 ns) and the escape side of a handshake clears within 3 escape
       clocks (150 ns).
   * - Pixel soft reset (``SOFT_RESET[1]``)
     - panel timing, FIFO read side, RGB output registers, tearing effect, and the other side
       of the pixel domain's crossings. The FIFO's byte side is cleared with it. DE and the syncs
       go to their deasserted level at the next pixel clock edge.
     - Held for 16 escape clocks (800 ns), which is 55 pixel clocks.
   * - DCS ``soft_reset``, reset trigger
     - both soft resets and every register except ``POLARITY`` back to its reset value
     - as the soft resets

The lanes' calibrated delay codes are cleared only by ``rst_n``, because a host sends its
calibration burst once, at PHY start. ``POLARITY`` too is cleared only by ``rst_n``, because
restoring active high at a soft reset would assert the syncs of an active-low panel for a frame
or more. A reset of either side of a crossing clears both sides, and
no port accepts a transfer while the logic behind it is in reset. When a domain leaves reset,
the register unit sends it its full configuration image, and that domain holds its
traffic-dependent logic idle until the image has arrived: the packet layer drops packets and the
panel shows blank. A transfer between clocks that a reset interrupts is dropped, and the next full
image replaces it.

``pix_por_rst_n`` clears the pixel domain's copy of ``POLARITY`` and the output registers of
``lcd_de``, ``lcd_hsync`` and ``lcd_vsync``. ``pix_rst_n`` does not, so a soft reset drives each of
the three outputs to its deasserted level instead of low and shows no asserted sync or DE to an
active-low panel. After ``rst_n`` the outputs run active high until ``POLARITY`` is written and
taken. The pins in each reset are given in *Kathmandu-DSIRX interface*, section Panel outputs in
reset.

Configuration crossings
-----------------------

The registers live in the escape domain. Each other domain reads them through its own shadow
copy, loaded from a held transfer copy over a request and acknowledge handshake, so a register
write never waits for a slow or stopped clock. Every transfer carries the full image of that
domain's fields, so settings made while a transfer is under way merge into the next one. The
pixel domain applies a timing change at its next frame start.

``POLARITY`` travels in no image. Each of its three bits crosses into the pixel domain through a
two-flop synchronizer of its own, which only ``rst_n`` clears, so the value survives every soft
reset and a reset never loads a stale value. The pixel domain takes it in the last line of each
frame and while its configuration is not loaded, as given in section Output polarity.

State that the byte domain acts on in packet order (pixel format, column and page window, the
memory write and read pointers, the maximum return size) is held in the byte domain and written
by the packet layer as soon as the packet's checks pass, so a ``write_memory_start`` that follows a
``set_column_address`` in the same burst already sees the new window. The register unit keeps a copy
of each for reads. The same settings made by LPDT or by a generic write reach the byte domain
through the next image, flagged as updates.

HS register writes can arrive at one or two per byte clock, far faster than the escape domain can
take them. They are merged into a byte-domain register image with a dirty bit per register and
drained to the registers one at a time, so repeated writes to one register merge and no write is
lost. A read request or a soft reset command is passed on only after every write before it has
been drained.

.. include:: units/lanes.rst

.. include:: units/packet_parser.rst

.. include:: units/pixels_and_memory.rst

.. include:: units/line_store.rst

.. include:: units/scan_out.rst

.. include:: units/escape.rst

Floorplan
---------

The floorplan follows the data flow. The SRAMs are 784.48 x 336.46 um with every pin on one long
edge, and they block Metal1 to Metal4. They stand in R0 or MX in two columns of four, banks 0 to 3
in the west column and 4 to 7 in the east, each column 20 um from the south side of the core and
20 um from its west or east side. In each column two pairs face each other across a horizontal pin
channel that opens onto the spine between the columns. The bank input and DOUT registers sit in
these channels, within about 100 um of the pins, because the SRAM's clock-to-DOUT of 7.2 to 7.6 ns
(7.9 ns with the 5% derate) leaves about 1.7 ns of a 9.624 ns period.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Size
     - Value
     - Derivation
   * - Cell area after the tree
     - 0.878 mm2
     - placed by the first full pass after the clock tree and repairs (``runs/signoff_full.rst``)
   * - Free core at 52%
     - 1.688 mm2
     - 0.878 mm2 / 0.52
   * - Core
     - 2026.08 um square
     - 1.688 mm2 plus 2.294 mm2 of SRAMs with their 10 um halos plus 0.130 mm2 of front end
       and guard band is 2027.9 um square, rounded to whole sites and rows
   * - Channel
     - 90 um
     - each mouth passes the 237 nets of its bank pair, which need 83 um of Metal3 and Metal5
       at 60% use
   * - Spine
     - 397 um between the halos
     - 2026.08 - 2 x 20 - 2 x 784.48 - 2 x 10
   * - Column height
     - 1566 um
     - 20 + 4 x 336.46 + 2 x 90 + 20 between the pairs
   * - Band above the columns
     - 450.24 um
     - what the core leaves above the columns, under the 360 um front end keep-out included
   * - Die
     - 2740 um square
     - 25 pad sites of 84 um an edge (an 80 um pad and 2 um of I/O filler on each side),
       corners, bond pads and the seal ring

The core was first sized at 2086.56 um from an estimate of the cell area, and fixed at 2026.08 um
at RTL freeze from the cell area of the first full pass.

Every unit has a placement region where this plan puts it. Each bank pair's registers stand in
their own channel, which holds nothing else. The crossbar and the line store's port registers
sit at the spine's centre with the reader and the FIFO's write side below them, at 45% fill,
because their buses cross the spine upright. The band above the
columns holds, from west to east, the front end and its guard band, the lane receivers under the
front end, the escape unit beside it, the merger and packet layer at the head of the spine, and the
pixel-side scan-out near the north-east panel pads and ``pix_clk``. The rest of the spine is kept
free for wires. The 60 um guard band around the front end holds no cells or SRAMs. On its north
and west sides it crosses the 35 and 37 um gap between the core and the pad ring and reaches
about 25 um into the ring, where only the front end's own pads, their I/O filler and the corner
cell stand. The front end's origin is placed on a Metal3 track, so that its pins lie on tracks.

The first global route must show the spine and the four channel mouths under 60% use before a
floorplan is kept. The trial floorplan (1.98 mm core, 110 um channels, no regions) failed at 124%,
mostly because of scan chains stitched out of order. The floorplan above passed at 49.7% in the
spine and 46.7 to 51.6% at the mouths with the first core (``runs/flow_floorplan_v2.rst``), and
at 52.9% and 48.6 to 57.4% with the frozen one (``runs/flow_core_freeze.rst``).

Signals route on Metal1 to Metal5, over the SRAMs only on Metal5. The grid uses TopMetal1 and
TopMetal2, fed from the core supply pads, with Metal5 straps over the SRAMs. The die has a seal
ring and fill.

Pads
~~~~

The package is a 100-pin LQFP with 94 pins bonded, in a ring of 25 sites per edge. The pad list
(``flow/pad_list.csv``) gives each pad's cell, edge and order, and the floorplan places the ring from
it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Group
     - Pads
     - Edge
   * - DSI lanes and front-end supply
     - 12 analog
     - west (clock lane, lanes 0 and 1, ``dphy_avdd``) and north (lanes 2 and 3, ``dphy_avss``)
   * - Clocks, reset, test
     - 8 inputs
     - west
   * - Pixel clock
     - 1 input
     - north, at the middle
   * - Tearing effect
     - 1 output
     - west
   * - Panel
     - 52 outputs
     - north east half (12), east (21), south (19), in the connector's order
   * - Supplies
     - 20
     - core pairs: north 1, south 1, west 2; IO pairs: north 1, east 2, south 2, west 1

The panel samples ``lcd_rgb``, ``lcd_de`` and the syncs on the falling edge of ``lcd_clk`` with 3 ns
setup and 3 ns hold into 10 pF, which leaves a window of plus and minus 4.2 ns between data and
clock at the pins.

Front end
---------

The front end is a black box of 300 x 300 um whose views and pin order are given in
*Kathmandu-DSIRX front end*. It delivers raw, unaligned bytes of each lane on ``BYTE_CLK``, valid
4.3 ns after its rising edge, and the LP line state of each of the five lanes, which is
asynchronous. It takes a 5-bit sampling delay code per lane, valid 4.8 ns before the next
``BYTE_CLK`` edge, and the lane-0 LP transmitter inputs, valid 4.8 ns before the next ``ESC_CLK``
edge. ``BYTE_CLK`` runs at 9.624 ns while the clock lane is in HS and stops in LP and ULPS.
