Kathmandu-DSIRX specification
=============================

Kathmandu-DSIRX receives MIPI DSI video and commands over a four-lane D-PHY link and drives a
parallel RGB panel of 1920 x 1080 or 1920 x 1200 pixels at 60 Hz. It is one IHP SG13G2 chip,
implemented flat as the level ``dsirx_chip``: a ring of 94 bonded pads, a black-box D-PHY front
end in the north-west corner of the core, eight 1024 x 64 single-port SRAMs and about 31,000
standard cells.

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

The register ``POLARITY`` (0x22) makes ``lcd_hsync``, ``lcd_vsync`` and ``lcd_de`` each
programmable active low, and ``te`` stays active high. With ``POLARITY`` at 0 the pins differ from
release 1.0 only in a reset of the pixel domain, as given in *Kathmandu-DSIRX interface*, section
Panel outputs in reset.

Release 3.0.2
-------------

Release 3.0.2 keeps release 3.0.1's clocks, pins, registers, floorplan and budgets, and mends
three faults that 3.0.1's ports showed. What you see differently is listed in *Kathmandu-DSIRX
interface*. Inside the chip, the merger counts no overflow in the clock that ends a burst, lane 0
takes a preamble match that a sync error can fake only once lane 3 has matched one too (section
Lane receivers and merger), and the HS register image drains ``MODE`` first (section
Configuration crossings). The memory read crossing samples the response that ``mem_cmd`` holds,
in place of a copy of its own, which takes 519 flip-flops out of the core. The layout is built
afresh from this RTL by the same scripts.

Release 3.0.1
-------------

Release 3.0.1 keeps release 3.0's clocks, pins, registers, floorplan and budgets, and mends seven
faults that 3.0's ports showed. What you see differently is listed in *Kathmandu-DSIRX interface*.
Inside the chip, lanes 1 to 3 take lane 0's preamble flag (section Lane receivers and merger), the byte soft
reset asserts on a byte clock edge and the SRAM pin registers have no reset (section Resets), the
HS register image drains in the order of the writes (section Configuration crossings), and the
pixel side masks the timing generator's events in the clock after a restart (section Scan-out).
The layout is built afresh from this RTL by the same scripts.

Release 3.0
-----------

Release 3.0 runs the pixel clock at up to 77.0 MHz (12.987 ns), so that the bridge drives a
1920 x 1200 panel at 60 Hz (WUXGA) as well as 1080p. Both panel timings are VESA reduced
blanking with the same horizontal timing, and both are sent two pixels per clock. The line is
still 1920 pixels, so the line store and its 11 lines stay as they are, and so do the byte clock
(8.0 ns), escape clock, scan shift, board timing, package, pads, die and the 6-cycle read bound.
The timing registers reset to 1080p, and you program WUXGA as given in *Kathmandu-DSIRX
interface*, section Panel timings. A part timed for 77.0 MHz runs 1080p at 69.25 MHz.

The change of ``MODE[0]`` that release 2.2.1 made from spare cells is now in the RTL, and its
flip-flops are ordinary registers in the scan chains. A build of release 3.0 places its spare
cells afresh by the rules of section Spare cells, and none of them is in use. Release 2.2.1 is
rebuilt from commit c3728f5 of its release run.

.. list-table:: Differences from release 2.2.1
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - Release 2.2.1
     - Release 3.0
   * - Pixel clock
     - 69.25 MHz (14.440 ns)
     - up to 77.0 MHz (12.987 ns)
   * - Panel timings
     - 1080p at 60 Hz
     - 1080p at the reset values, WUXGA at 60 Hz as programmed
   * - HS rate per lane
     - 831 Mbps to 1.0 Gbps
     - 831 Mbps to 1.0 Gbps for 1080p, 924 Mbps to 1.0 Gbps for WUXGA
   * - Duty cycle of ``pix_clk``
     - not stated
     - high for 45% to 55% of the period at the pad
   * - Panel window at the pins
     - plus and minus 4.22 ns
     - plus and minus 3.49 ns at 77.0 MHz
   * - Switch to command mode within about three pixel clocks before vertical blanking
     - the next frame's image rows show background and set ``STATUS[0]``
     - the command frame starts at that vertical blanking without underruns

The pins, the registers and their reset values, and the latency from the link to the pins are
those of release 2.2.1. The host requirements are in section Host requirements, and the budgets
at the new pixel clock in section Timing budgets at 12.987 ns.

Earlier releases
----------------

Release 2.0 runs the byte clock at up to 125.0 MHz (8.000 ns), which is 1.0 Gbps per lane.
Releases 1.0 and 1.1 were built for 103.9 MHz (9.624 ns, 831 Mbps per lane), where a 1080p60
RGB888 line nearly fills the four lanes and the host must run its link at exactly that rate. A host
can now run its lanes at any HS rate from 831 Mbps to 1.0 Gbps, and at 1.0 Gbps each line leaves
time for a return to LP. The pixel clock, escape clock, scan shift, panel window, package,
pads, die and the 6-cycle read bound are unchanged, and so are the pins and registers of release
1.1.

Three RTL changes make room for the shorter period. Each lane receiver registers the raw bytes of
the front end before any logic, which adds one byte clock of lane latency, and drives its delay
code from a register of its own. The scan-out reader registers its line compares, which can move
a skipped, cut or background line by one byte clock. The layout places the delay-code registers
beside the front end's pins on a clock branch of their own, and taps each SRAM clock for the DOUT
path's setup. The budgets are derived in section Timing budgets at 8.0 ns.

The ``POLARITY`` change of release 1.1 is part of the source. Releases 1.0 and 1.1 are rebuilt
from their release commit e470de2.

Release 2.1 adds clock gates and lowers the core's power with the same function. Release 2.2 adds
spare cells in the base layers for metal-only changes, as given in section Spare cells, with
release 2.1's RTL, clocks and floorplan. Release 2.2.1 is the first such change: a write of
``MODE[0]`` takes effect at the end of the active line in progress, and both domains follow the
mode that the pixel side has applied, as given in *Kathmandu-DSIRX interface*, Mode changes. It
is made from ten spares on release 2.2's routed database, and release 3.0 takes it into the RTL.

Data flow and rates
-------------------

All rates below follow from the link and the two panel timings. Figures that depend on the
byte clock are given at 125.0 MHz and, in parentheses, at the lowest rate accepted for that panel
timing, 103.9 MHz for 1080p and 115.5 MHz for WUXGA.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Figure
     - 1080p
     - WUXGA
     - Derivation
   * - Lane rate
     - 1.0 Gbps (831 Mbps)
     - 1.0 Gbps (924 Mbps)
     - 8 bits per byte clock. The WUXGA floor comes from the scan-out read share (section
       Scan-out read share).
   * - Link payload rate
     - 500 Mbyte/s (415.6)
     - 500 Mbyte/s (462.0)
     - four lanes, one byte each per byte clock
   * - Panel timing
     - 2080 x 1111 total, 1920 x 1080 active
     - 2080 x 1235 total, 1920 x 1200 active
     - VESA reduced blanking, the values in *Kathmandu-DSIRX interface*, section Panel timings
   * - Panel pixel rate
     - 138.5 Mpixel/s, 59.93 Hz
     - 154.0 Mpixel/s, 59.95 Hz
     - two pixels per clock at 69.25 or 77.0 MHz
   * - Panel line time
     - 15.02 us, 1877 byte clocks (1560)
     - 13.51 us, 1688 byte clocks (1560)
     - 1040 pixel clocks
   * - RGB888 line on the link
     - 1442 byte clocks, 435 left (118)
     - 1442 byte clocks, 246 left (118)
     - 4 + 5760 + 2 bytes at 4 bytes per clock. What is left of the panel line carries the sync
       packet, the EoT packet and the LP transitions.
   * - Line-store word
     - 64 bits, 8 pixels in 3 words
     - same
     - a 1920-pixel line is 720 words
   * - Line-store capacity
     - 11 lines
     - same
     - 7920 of 8192 words
   * - Write port load
     - 0.75 word per byte clock at most
     - same
     - RGB565 delivers two pixels (6 bytes) per byte clock
   * - Scan-out read load
     - 0.42 word per byte clock (0.5)
     - 0.46 word per byte clock (0.5)
     - pixel rate during DE x 3 bytes / 8 bytes / byte clock
   * - Scan-out FIFO refill
     - 1 entry per byte clock, against 0.55 pairs (0.67) drained
     - 1 entry per byte clock, against 0.62 pairs (0.67) drained
     - three words (eight pixels, four pairs) in four byte clocks, because the third word of a
       group gives two pairs

Video is burst mode. The host must keep the clock lane in continuous HS mode while the display is
on and during memory writes and read-back, because the lane receivers, the line store and the
scan-out reader run on the byte clock. The data lanes can return to LP between bursts. Escape
mode, LPDT and bus turnaround work with the HS clock stopped.

Host requirements
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Reason
   * - HS rate from 831 Mbps to 1.0 Gbps per lane for 1080p, and from 924 Mbps to 1.0 Gbps
       for WUXGA
     - a 1080p60 RGB888 line needs 831 Mbps. At WUXGA the scan-out's read port needs a byte
       clock of 115.5 MHz (section Scan-out read share). The layout is timed for a byte clock of
       8.000 ns.
   * - ``pix_clk`` at 69.25 MHz for 1080p or 77.0 MHz for WUXGA, high for 45% to 55% of its
       period at the pad
     - the layout is timed at 12.987 ns, and the falling edge of ``lcd_clk`` follows the duty
       cycle of ``pix_clk`` (section Duty cycle of the pixel clock)
   * - Link frames with the vertical timing programmed in ``V_SYNC`` and ``V_BACK``
     - the scan-out numbers the active lines of a frame from its VSS, counting ``V_SYNC`` +
       ``V_BACK`` link lines ahead of line 0
   * - Continuous HS clock while the display is on and during memory write and read-back
     - the byte domain holds the line store and the reader
   * - TLPX and every LP state at least 100 ns
     - the escape clock samples LP states through a two-flop synchronizer and needs two equal samples
   * - At least three bytes of HS-zero after LP-00, sync within 64 byte clocks of LP-00 (512 ns at
       1.0 Gbps, 616 ns at 831 Mbps)
     - the sync search starts after two raw bytes of zeros, because a lane that starts late can
       deliver two bytes from before HS entry, and gives up after 64 byte clocks. A D-PHY
       transmitter's HS-zero of at least 145 ns and 10 UI is about 19 bytes at 1.0 Gbps
   * - Every HS burst ends with an EoT packet
     - the packet layer ignores the trail bytes after it
   * - At least 1 us from the start of the HS clock to the first HS burst
     - the byte domain leaves reset two byte clocks (16 ns at 125 MHz) after the clock starts and
       then loads its configuration image (about 250 ns per transfer, at most two transfers)
   * - Command-mode windows start and end on multiples of 8 pixels
     - every 8 pixels are exactly 3 line-store words, so a window row never needs more than
       0.75 word write per byte clock
   * - A calibration pattern of at least 700 byte clocks after its preamble (5.6 us at 1.0 Gbps,
       6.7 us at 831 Mbps)
     - the delay sweep takes 32 codes of 20 byte clocks, and choosing the code 33 more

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
     - 8.000 ns
     - lane receivers, merger, packet layer, line store, scan-out reader, HS register image
   * - ``pix_clk``
     - pad ``pix_clk`` through the pixel clock mux
     - 12.987 ns
     - panel timing, FIFO read side, output registers
   * - ``esc_clk``
     - pad ``esc_clk``
     - 50.0 ns
     - escape, turnaround, registers; forwarded to the front end's ``ESC_CLK``
   * - ``lcd_clk``
     - generated on port ``lcd_clk`` from ``pix_clk``
     - 12.987 ns
     - forwarded panel clock
   * - ``scan_clk``
     - pad ``esc_clk`` in the shift mode
     - 40.0 ns
     - every flip-flop while shifting

The byte clock is the lanes' HS rate divided by 8, from 103.9 to 125.0 MHz, and from 115.5 MHz
for WUXGA. The constraints time it at 8.000 ns, the fastest accepted rate, so every slower rate is
covered. In the same way the pixel clock is timed at 12.987 ns (77.0 MHz), which covers 1080p at
69.25 MHz.

The three functional clocks are asynchronous to each other. Every crossing goes through a
two-flop synchronizer, a pulse synchronizer (toggle), a held-data handshake or the Gray pointers of
the scan-out FIFO, and is bounded to 8.0 ns, one byte-clock period, in the constraints. In the
shift mode (``test_mode`` and ``scan_en`` high) the clock muxes at the roots of the byte and pixel
trees select the ``esc_clk`` pad, so every flip-flop shifts at 25 MHz on four chains from
``scan_in[3:0]`` to ``lcd_rgb[3:0]``. Clock gates are integrated clock gates whose test enable is
``scan_en``, and lockup latches join chain segments of different trees. The flow stitches the
chains anew in every build, cut into four balanced chains at unit boundaries. Release 2.0 has
8,948 flip-flops, which are the 8,860 of release 1.0, 22 for ``POLARITY``, 15 in each lane
receiver and 6 in the scan-out reader, so each chain holds about 2,237.

Clock gating
------------

Registers that load on an enable sit behind an integrated clock gate (``clk_gate``) whose
enable is that load condition, or a register that every load implies, so that each enable is a
register or one or two gates of logic. Release 2.1 adds the gates below to those of release 2.0
in the line store, the memory command unit, the scan-out and the register image. A field that
the next unit reads only with its valid bit may hold a stale value while that bit is low.

.. list-table::
   :header-rows: 1
   :widths: 22 20 28 30

   * - Gate
     - Unit
     - Enable
     - Closed
   * - ``u_byte_gate``
     - each lane receiver
     - line state not LP-11 in any of its three registers
     - in LP-11 between bursts and after reset
   * - ``g_fifo[n].u_fifo_gate``
     - merger
     - byte valid of lane n
     - outside a burst
   * - ``u_word_gate``
     - merger
     - ``in_burst``
     - outside a burst
   * - ``u_in_gate``, ``u_hold_gate``, ``u_step_gate``
     - packet parser
     - merged word valid, ``in_valid``, ``step_valid``
     - outside a burst
   * - ``u_walk_gate``, ``u_record_gate``, ``u_word_gate``, ``u_feed_gate``
     - packet parser
     - ``b_step``, ``b_header``, ``data_emit``, a CRC step
     - outside a payload or header
   * - ``u_params_gate``, ``u_crc.u_feed_gate``
     - packet parser
     - ``c_feed_valid``
     - outside a payload
   * - ``u_delay_gate``, ``u_pay_gate``, ``u_decode_gate``, ``u_command_gate``
     - packet parser
     - ``c_record``, ``c_word_valid``, a decoded record, a register write or record
     - while no packet of that kind completes
   * - ``u_take_gate``, ``u_unpack_gate``, ``u_pack_gate``
     - pixel unpacker
     - ``pay_take``, ``s1_valid``, ``s2_valid`` or ``flush_pending``
     - outside a pixel or memory-write payload
   * - ``u_src_gate``
     - every held-data handshake but the register image's entry crossing and the memory read
       crossing, whose source holds its word
     - a launch
     - until the next transfer
   * - ``u_dst_gate``
     - every held-data handshake
     - the synchronized request
     - until the next transfer

Every new gate also opens while its domain's reset is asserted. The reset itself is
asynchronous and clears the flops with the gate closed, and the open gate only lets a
simulation that starts with the reset low clear them on a clock edge. The status words that
the handshakes ``u_byte_status`` and ``u_pix_status`` resend without pause open their gates once
per handshake round, and the check below leaves them out. The entry crossing of the HS
register image keeps its held entry on the plain clock.

A lane's byte registers stop while all three registers of its line state read LP-11. HS entry
passes LP-01 and LP-00, and the sync search begins at least four byte clocks after the line
left LP-11, so the raw byte and its three older copies are loaded again before the search reads
them. At the end of a burst the last valid byte is taken before the stop state is confirmed. In
ULPS the data lanes rest in LP-00, so the byte registers are not gated there. The byte clock
stops in ULPS, as given in section Front end.

The unit test ``gating_tb`` counts the edges of each of these gated clocks in LP-11 after reset,
in LP-11 between two bursts, in ULPS (except the lanes' own gates) and in LP-11 after ULPS, and
fails on any edge. ``make unit`` also runs it with each gate forced open (``+open=N``) and fails
unless every such run fails.

Resets
------

``rst_n`` resets every domain. It is asserted asynchronously and released through a reset
synchronizer in each domain, so the byte domain leaves reset only once the byte clock runs. The
byte soft reset passes through a two-flop synchronizer into the byte reset synchronizer and is
asserted on a byte clock edge, three edges after the register's soft-reset flop rises, so the
state that survives it (the SRAM contents and the calibrated delay codes) is never sampled while
the reset spreads. The synchronized request also reaches the lane receivers and the SRAM enables
one edge before the reset asserts, so that no delay code and no SRAM access loads in that edge.
While the byte clock is stopped, the same request reaches the synchronizer's asynchronous clear
two escape clocks later and is released with the register's flop, and a running clock always
comes first (four byte clocks are under 40 ns). The pixel soft reset is asserted asynchronously.
The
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
       20 byte clocks (160 ns at 125 MHz, 193 ns at 103.9 MHz) and the escape side of a
       handshake clears within 3 escape clocks (150 ns), or 4 (200 ns) while the byte clock
       is stopped.
   * - Pixel soft reset (``SOFT_RESET[1]``)
     - panel timing, FIFO read side, RGB output registers, tearing effect, and the other side
       of the pixel domain's crossings. The FIFO's byte side is cleared with it. DE and the syncs
       go to their deasserted level at the next pixel clock edge. The applied mode clears too, so
       in command mode the byte side goes to video mode for the reset and returns when the pixel
       image has arrived, and the scan-out reader reinitializes at each change. Memory writes
       and read-back in between are refused with error bit 15.
     - Held for 16 escape clocks (800 ns), which is 61 pixel clocks at 77.0 MHz and 55 at
       69.25 MHz.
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
drained to the registers one at a time, ``MODE`` first and the others in the order in which each
register was first written since its last transfer, so repeated writes to one register merge and no
write is lost. A read request or a soft reset command is passed on only after every write before it has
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
these channels, within about 100 um of the pins, because the SRAM's clock-to-DOUT uses nearly all
of the 8.0 ns period (section Timing budgets at 8.0 ns).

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
at RTL freeze from the cell area of the first full pass. Release 2.0 keeps this floorplan.

Every unit has a placement region where this plan puts it. Each bank pair's registers stand in
their own channel, which holds nothing else. The crossbar and the line store's port registers
sit at the spine's centre with the reader and the FIFO's write side below them, at 45% fill,
because their buses cross the spine upright. The band above the
columns holds, from west to east, the front end and its guard band, the lane receivers under the
front end, the escape unit beside it, the merger and packet layer at the head of the spine, and the
pixel-side scan-out near the north-east panel pads and ``pix_clk``. The rest of the spine is kept
free for wires. The 60 um guard band around the front end holds no cells or SRAMs. Each register
that drives a ``LANEn_DLY`` pin of the front end is placed just outside the guard band, facing
its pin. On its north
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
setup and 3 ns hold into 10 pF. The window that this leaves between data and clock at the pins
is derived in section Timing budgets at 12.987 ns.

Spare cells
-----------

Release 2.2 adds spare cells in the base layers, so that a later fix can be made in metal and
vias alone. The spares are placed in clusters over the logic area, and every logic cell, and every point
of a row that can take one, lies within 150 um of a cluster's centre, measured as a straight
line from the cell's centre, so an ECO net stays short beside its fix. The spares change no function. Each input is tied, no spare
output drives a net, and no spare joins a scan chain, so the chains stay four of 2,245 in release 3.0 (2,238 in release 2.2).

.. list-table:: Mix of a full cluster
   :header-rows: 1
   :widths: 16 30 10 44

   * - Kind
     - Cell
     - Count
     - Inputs tied
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - D, SCD and SCE low, each flip-flop by a ``sg13g2_tielo`` of its own; CLK and RESET_B on
       the cluster's domain
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - low
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - high
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - low
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - high
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - low
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 1
     - low
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - low
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - high
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - low

The flip-flops are the design's own scan flip-flop. The delay cell is the slowest of the cells
that hold repair uses (``HOLD_DELAY_CELLS``), so a fix that shortens a path can pad its hold
without a new cell. The gates share two ``sg13g2_tielo`` and one ``sg13g2_tiehi``, because the
kit's Liberty sets a fanout limit of 8 on every output and the gates have 23 inputs. Both low
ties drive 8 inputs, the limit, and the high tie 7, so a low constant that a fix needs is taken
from the tie of an unused flip-flop, which drives 3, and a high one from ``tiehi_0``. A full
cluster is therefore 19 cells in two rows of one row pair, the flip-flops and their ties below
and the gates above, 37.44 x 7.56 um and 279 um2 of cells. Each cluster has a high and a low
tie, so an ECO that needs a constant takes it from the cluster.

The strips between the SRAM columns' outer edges and the core's west and east edges are 10.2 and
11.9 um wide outside the halos, narrower than a flip-flop (16.8 um). Where a logic cell in such a
strip has no full cluster within reach, a strip cluster is placed there instead: the gates and
their three ties of a full cluster, in rows of at most 10 um, 8.64 x 22.68 um and 138 um2. A fix
there that needs a flip-flop takes one from the nearest full cluster.

Placement
~~~~~~~~~

The stage ``spares`` runs after scan stitching and before detailed placement. It finds the
SRAMs, their halos, the front end with its guard band and the grid's Metal1 rails by query. A
cluster box lies only on rows with rails along both edges, which the grid does not draw between
the SRAM columns and the core's south edge, and never over an SRAM, a halo, the guard band or a
fixed cell, nor within 10 um of a delay-code register beside the front end's pins, whose place
sets its output budget. Clusters also keep 10 um (``SPARE_CONE_CLEARANCE``) from every cell of
the pixel decode tree, the combinational fan-in of the RGB output registers from ``de`` and the
FIFO's read data select. In release 2.2 clusters among those cells pushed them apart, and the
worst pixel path from ``u_timing.de`` to ``lcd_rgb`` lost about 0.9 ns to longer wires. The reach is kept over every logic cell and over the free rows, sampled
every 5 um, because repair, the clock tree and the ECO round later place buffers wherever there
is room. A full cluster is placed at the free box nearest to each point of a 200 um lattice over
the core that has a cell or free row within reach, if one lies within 40 um of the point. Points
over an SRAM, a halo or the guard band are dropped there. Clusters are then added, one at a time,
at the free box nearest to the centre of the points still out of reach near the first such
point, with that point within reach, until none is out of reach. The clusters fall in the north
band, in the spine and the crossbar's rows, in the four channels between the SRAM rows, beside
the panel pads and in the strips beside the columns.

Every spare is placed FIRM, so detailed placement, the clock tree and the ECO round never move
it and legalize the logic around it. The gates and ties are dont-touch, which keeps them out of
repair and resizing. The tie nets are dont-touch too. Filler cells fill the rows around the
clusters as elsewhere.

Names follow kind and cluster: ``spare_c07_nand2_1`` is the second NAND2 of cluster 7,
``spare_c07_tielo_flop_0`` the tie of its first flip-flop, and ``spare_c07_tielo_0`` and
``spare_c07_tiehi_0`` the gates' ties, each on a net of its own name. Clusters are numbered from
the south-west, row by row of the lattice. ``make views`` writes the spare list from the final
layout, with each spare's kind, place and cluster.

Clock and reset of the spare flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flip-flop is on the clock tree and the synchronized reset of a domain (byte, escape
or pixel) from the start. The stage connects the clock pin to the root of the domain's tree, the
net on the clock pin of its reset synchronizer, before the tree is built, and the reset pin to
that synchronizer's output after its test bypass (``byte_rst_n``, ``esc_rst_n``, ``pix_rst_n``),
the reset of the domain's registers. A fix then moves only the D and Q wires. A register that
must survive a soft reset or take ``byte_por_rst_n`` or ``pix_por_rst_n`` needs its reset pin
moved too.

Every flip-flop has a spare flip-flop of its own domain within 150 um. The stage gives the
spare flip-flops their domains one at a time, each to the place and domain that bring the most
flip-flops into reach of a spare of their domain, and gives any flip-flop left over its
cluster's largest domain. It then moves a spare to another domain wherever that covers more
flip-flops than it leaves bare. Where three domains meet, as in the north band beside the
escape unit's register image, two spares a cluster cannot serve them all, and a full cluster is
added at the centre of the flip-flops still bare. The domains are chosen for 145 um, which
leaves ``SPARE_FLOP_MARGIN`` (5 um) for detailed placement.

The other choice, clock pins tied and a leaf of each domain left within reach, was not taken for
two reasons. A flip-flop with a tied clock pin is an unclocked register, which the timing checks
list, so every timing run would carry some 140 of them. And an ECO would have to branch a routed
leaf net, whose buffer drives 8 sinks, the fanout limit, which would move that leaf's arrival and
break the limit. The cost of the choice taken is the spare flip-flops' clock pins on the trees,
ungated: clock power, given in the power table, and the clock buffers that reach them, many of
which drive spare flip-flops alone. No hold cell is needed, because D is tied, and the reset pins
add only removal and recovery checks.

Cost
~~~~

Release 2.2 holds 80 clusters, 70 full and 10 strip, of 1,400 cells. The figures below come from
its final layout, with sign-off's power on the workload and ``make power-states`` for ULPS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cost
     - Release 2.2
     - Against release 2.1
   * - Spare cell area
     - 19,632 um2, 1.17% of the free core
     - utilization 51.2% to 52.4%
   * - Spare cells' power on the workload
     - 0.605 mW, of which 0.23 uW leakage
     - the spare flip-flops' clock pins
   * - Clock trees on the workload
     - 6.968 mW
     - 6.411 mW, so 0.56 mW for the branches to the spare flip-flops
   * - Core power on the workload
     - 29.87 mW
     - 28.73 mW
   * - Spare cells' power, display off in ULPS
     - 0.086 mW
     - pixel and escape spare flip-flops, whose clocks run

Spare cells are counted apart from the logic cells, whose count stays the function's.

Release 2.2.1 used ten spares: a multiplexer and a buffer of cluster 52, two flip-flops, two
inverters, a NAND2, a multiplexer and a buffer of cluster 49, and a buffer of cluster 22. The
other 67 full clusters were left whole. Its change list and the reasons for each connection are
kept at the release's commit.


Front end
---------

The front end is a black box of 300 x 300 um whose views and pin order are given in
*Kathmandu-DSIRX front end*. It delivers raw, unaligned bytes of each lane on ``BYTE_CLK``, valid
4.3 ns after its rising edge, and the LP line state of each of the five lanes, which is
asynchronous. It takes a 5-bit sampling delay code per lane, valid 4.8 ns before the next
``BYTE_CLK`` edge, and the lane-0 LP transmitter inputs, valid 4.8 ns before the next ``ESC_CLK``
edge. ``BYTE_CLK`` runs while the clock lane is in HS, with a period of 8.000 ns at 1.0 Gbps, and
stops in LP and ULPS. The front end is qualified to 1.0 Gbps with the same delays in nanoseconds,
so they take a larger share of the 8.0 ns period than of release 1.x's 9.624 ns.

Timing budgets at 8.0 ns
------------------------

The budgets are taken at the slow corner with 5% OCV and 0.24 ns of setup uncertainty, which is
3% of the 8.0 ns byte clock. Hold is checked at the fast corner with 50 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 24 28 22

   * - Path
     - Budget at 8.0 ns
     - Derivation
     - Release 1.x at 9.624 ns
   * - SRAM ``A_DOUT`` to the bank's DOUT register
     - SRAM clock at least about 0.4 ns ahead of its DOUT registers, plus margin
     - SRAM arc of about 8.0 ns with its load, against 8.0 - 0.24 ns less the register's setup
     - SRAM clock 0.72 to 1.6 ns ahead
   * - Delay-code register to ``LANEn_DLY``
     - 2.96 ns from ``BYTE_CLK`` at the front end's pin, tree included
     - 8.0 - 0.24 - 4.8
     - 4.54 ns, of which 3.85 ns used
   * - ``LANEn_DATA`` to ``raw_reg``
     - 3.46 ns plus the capture clock's latency
     - 8.0 - 0.24 - 4.3
     - 5.04 ns plus latency, through the sync search and offset multiplexer
   * - ``rst_n`` to every reset synchronizer and its bypass
     - 8.0 ns
     - one byte-clock period
     - 8.84 ns used of 9.624 ns
   * - Clock crossings, LP line states, ``scan_in``
     - 8.0 ns
     - one byte-clock period
     - 9.624 ns
   * - Line-store read, request register to data register
     - 6 byte clocks
     - the read bound of the requirements
     - 5 used, unchanged

SRAM read
~~~~~~~~~

The SRAM's clock-to-DOUT is 7.3 ns in the slow Liberty and 7.7 ns with the 5% derate, and the flow
reports the arc with its real load at about 8.0 ns. That leaves no room within one period of a
common clock, so the SRAM's clock pin is tapped higher in the byte tree than its DOUT registers.
The lead must be at least about 0.4 ns, plus a margin for the routed wires. An earlier SRAM clock
by itself eases the hold of ``A_ADDR``, ``A_DIN`` and ``A_BM``, which need up to 1.05 ns at the
slow corner and 0.41 ns at the fast one. A high tap reaches a far bank over a long wire, though,
and the tap that suits DOUT is not always the one that leaves the least hold to mend. The clock
tree stage therefore takes, for each bank, the tap with the least hold work among the taps that leave the
DOUT path 0.5 ns of setup at the tree, and the tap with the most DOUT setup where none does. The
margin is 0.5 ns because the first routed pass at 8.0 ns read this path up to 0.38 ns worse than
the placement estimate (run record *Release 2.0 RTL changes and closure at 8.0 ns*).

Delay codes
~~~~~~~~~~~

The front end samples each delay code 4.8 ns before the next ``BYTE_CLK`` edge. That leaves
2.96 ns from ``BYTE_CLK`` at its pin for the clock tree, the register and the wire, while a leaf of
the byte tree is about 2.8 ns after ``BYTE_CLK`` at the slow corner. Each lane's five delay-code
registers therefore hang on a clock buffer of their own on the root net of the byte tree, after
``BYTE_CLK``, one buffer and the byte clock mux, about 1.45 ns after ``BYTE_CLK``. They are placed
just outside the guard band, facing their pins. Each lane takes the tap that leaves its code
outputs the most setup. The early clock takes about 1.35 ns from the paths into these registers,
which come from the register unit over about 1.2 mm of wire, and timing repair buffers that wire.
Nothing can shorten the wire from the registers to the pins, so the tap is not traded against
their inputs.
``dly_code`` is loaded with the code that the next state applies, so the pin still changes in the
same clock as in release 1.x.

Lane bytes and resets
~~~~~~~~~~~~~~~~~~~~~

A lane byte arrives 4.3 ns after ``BYTE_CLK``, which leaves 3.46 ns plus the capture clock's
latency. ``raw_reg`` takes it with no logic in front, and the sync search and offset multiplexer
work from the registered byte in the next clock.

``rst_n`` has no clock and is bounded to 8.0 ns. Hold repair keeps 0.1 ns of setup margin, because
hold cells on the reset input in the shift mode would otherwise eat into this bound. In the shift
mode ``rst_n`` also reaches the reset term of every clock gate's enable through the bypassed
synchronizers. ``scan_en`` holds every gate open there, so the shift constraints leave out
``rst_n``'s hold at the gates' enable pins alone, and hold repair does not pad ``rst_n`` for them.
The reset synchronizers are placed with the lane receivers, the nearest rows to the ``rst_n`` pad
beyond the west SRAM column.

Hold
~~~~

The ECO round on the routed layout pads each clock group to its own hold floor, so that no group
keeps less hold than in release 1.1. A floor is release 1.1's worst hold in that group plus
10 ps, for the few ps between the flow's extraction and sign-off's and for the wires that the
round reroutes.

=========  ==================  =========
Clock      Release 1.1, ns     Floor, ns
=========  ==================  =========
byte_clk   +0.113              0.123
esc_clk    +0.119              0.129
pix_clk    +0.152              0.162
scan_clk   +0.113              0.123
=========  ==================  =========

Hold repair pads with the kit's delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``), which are
free to hold repair alone, and the plain buffers are barred while it runs
(``HOLD_PLAIN_BUFFERS``). Every other repair and the placer keep to buffers, because freed for
all of them the delay cells were taken as slow slew buffers. Release 2.0, without the delay
cells, built chains of up to 17 buffers of about 25 ps each at the fast corner, and with both
free a layout of release 3.0.2 strung up to 39 buffers on one scan hop (run record *Release 3.0.2
RTL mends and the core's area*). The repair still inserts buffers of its own to split a net's
loads.

The escape clock's floor covers the front end's ``LP_TX`` inputs, the thinnest hold of releases
1.0 (+0.083 ns) and 2.0 before the floors (+0.099 ns). One margin of 0.13 ns for every endpoint
cost 2,290 more hold cells in a trial, since thousands of scan data inputs lie within 0.2 ns of
their hold limit.

Measured figures
~~~~~~~~~~~~~~~~

The figures below come from the routed layout of commit 86d0ab8, timed with the flow's own
extraction, as recorded in the run record *Release 2.0 RTL changes and closure at 8.0 ns*. They
are not sign-off figures. Sign-off's figures of the release build are in the run record
*Release 2.0 sign-off run* and the README.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Path
     - Corner
     - Release 2.0
     - Release 1.x
   * - ``BYTE_CLK`` to a delay code at the front end
     - slow
     - 1.881 ns (+1.079 ns)
     - 3.85 ns (+0.687 ns)
   * - Delay-code hold at the front end
     - fast
     - +0.348 ns
     -
   * - Lane byte into ``raw_reg``, setup and hold
     - slow, fast
     - +5.074 ns, +0.897 ns
     -
   * - ``rst_n`` to the last reset synchronizer's bypass
     - slow
     - 7.500 ns (+0.500 ns)
     - 8.84 ns
   * - ``LP_TX_DN`` hold (release 1.x: ``LP_TX_DP``)
     - fast
     - +0.096 ns
     - +0.083 ns
   * - SRAM DOUT setup
     - slow
     - +0.535 ns (bank 0) to +0.913 ns (bank 7)
     -
   * - SRAM input hold
     - fast
     - at least +0.170 ns
     -
   * - Worst setup, byte clock
     - slow
     - +0.535 ns
     -
   * - Worst setup, pixel clock
     - slow
     - +2.198 ns
     -
   * - Worst setup, panel outputs
     - slow
     - +1.856 ns
     -
   * - Worst setup, escape clock
     - slow
     - +37.793 ns
     -

The SRAM clock leads were taken at the clock tree stage of the same run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bank
     - Lead at slow (ns)
     - Lead at fast (ns)
   * - 0
     - 0.922
     - 0.333
   * - 1
     - 0.940
     - 0.349
   * - 2
     - 1.124
     - 0.425
   * - 3
     - 1.292
     - 0.492
   * - 4
     - 1.047
     - 0.339
   * - 5
     - 0.926
     - 0.341
   * - 6
     - 1.371
     - 0.562
   * - 7
     - 1.403
     - 0.584

The layout holds 3,051 hold cells, of which 1,273 sit in chains that end at SRAM pins. Release 1.x's
final layout held 1,358, of which 891 were on SRAM inputs.

Timing budgets at 12.987 ns
---------------------------

The pixel and panel clocks are timed at 12.987 ns at the slow corner with 5% OCV and 0.3896 ns of
setup uncertainty, which is 3% of the period. Hold is checked at the fast corner with 50 ps of
uncertainty. The byte clock keeps the budgets of section Timing budgets at 8.0 ns. The last column
gives the worst figure of each group in release 3.0's release run, timed by sign-off's static
timing.

.. list-table::
   :header-rows: 1
   :widths: 20 20 18 21 21

   * - Path
     - Budget at 12.987 ns
     - Derivation
     - Earlier, at 14.440 ns
     - Release 3.0
   * - Pixel-domain registers
     - 12.597 ns for clock to output, logic and setup
     - 12.987 - 0.3896
     - +0.944 ns (release 2.2.1)
     - +1.461 ns
   * - Panel outputs at the pins, against the falling edge of ``lcd_clk``
     - plus and minus 3.49 ns
     - 12.987 / 2 - 3.0, for the panel's 3 ns of setup and of hold
     - plus and minus 4.22 ns, setup +1.953 ns, hold +3.776 ns (release 2.2.1)
     - setup +1.550 ns, hold +2.527 ns at slow and +3.052 ns at fast
   * - Panel port skew
     - at most 0.5 ns
     - the panel port skew target
     - 0.075 ns (release 2.2.1)
     - 0.075 ns
   * - ``te`` at its pin
     - by 8.597 ns after the ``pix_clk`` edge
     - 12.987 - 0.3896 - 4.0 ns of output delay
     - 8.095 ns against 10.007 ns (release 2.2.1)
     - 7.220 ns, +1.377 ns
   * - Crossings into and out of the pixel domain
     - 8.0 ns
     - one byte-clock period, unchanged
     - 8.0 ns
     -

The worst register path of the pixel domain runs from the timing generator's DE
(``u_core.u_scan_out.u_timing.de``) through the enable and decode logic to the upper pixel's
output register (``u_core.u_scan_out.u_output.lcd_rgb[39]``). Release 2.2.1's figure was taken
on release 2.2's layout, whose spare cells lengthened this tree. ``te`` (+1.377 ns) is the pixel
clock's worst path in release 3.0.

``te`` is registered in the pixel-side scan-out near the north-east panel pads, and its pad is on
the west edge, about 2 mm away. The budget covers the clock tree, the register, the wire across
the core and the pad into 10 pF.

.. list-table:: Other clock groups in the release run
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Slack
     - Note
   * - Byte clock setup, slow
     - +0.557 ns
     - an SRAM's DOUT register. The lane delay codes' tap is chosen by the code outputs alone
       (section Delay codes), and the worst byte figure covers the code registers' inputs too.
       The first layout, which chose the tap against the unrepaired inputs as well, had +0.005 ns.
   * - Escape clock setup, slow
     - +37.13 ns
     -
   * - Hold at fast: byte, escape, pixel and scan clocks
     - +0.124, +0.130, +0.165, +0.124 ns
     - release 1.1's +0.113, +0.119, +0.152 and +0.113 ns (section Hold)

Duty cycle of the pixel clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints generate ``lcd_clk`` from ``pix_clk`` with the ideal waveform, so the timer puts
its falling edge at half the period. The real falling edge follows the high time of ``pix_clk`` at
its pad, and each 5% of duty cycle moves it by 0.65 ns at 77.0 MHz. A shorter high time moves
margin from setup to hold, and a longer one from hold to setup.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``pix_clk`` high time
     - Edge moves by
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - 50%, 6.494 ns
     - 0
     - +1.550 ns
     - +2.527 ns
     - +3.052 ns
   * - 45%, 5.844 ns
     - 0.649 ns earlier
     - +0.901 ns
     - +3.176 ns
     - +3.701 ns
   * - 55%, 7.143 ns
     - 0.649 ns later
     - +2.199 ns
     - +1.878 ns
     - +2.403 ns

At 45% the setup margin is about half that at 50%, so the host's clock must be high for 45% to
55% of its period. Over that range the window at the pins is plus and minus 2.84 ns, against 3.49
ns at 50%. The 45% and 55% rows are the 50% figures moved by the edge, not timed. At 69.25 MHz the same range gives high and low times of at least 6.50 ns, no
shorter than half of 12.987 ns, so 1080p is covered by the same timing.

Scan-out refill loop
~~~~~~~~~~~~~~~~~~~~

An entry that the pixel side takes is replaced after the loop of section Refill loop. The
reader counts every read in flight as an occupied entry, so an entry is lost to it from the pixel
side's pop until its replacement is visible to the pixel side. The FIFO must
therefore hold every entry that the panel takes during one loop, at one entry per pixel clock,
plus the extra entry that a group's third word reserves. The table gives the loop at 77.0 MHz
with the fastest and the slowest byte clock that WUXGA accepts.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Part of the loop
     - Clocks
     - Pixel clocks, byte clock 125.0 MHz
     - Pixel clocks, byte clock 115.5 MHz
   * - pop not yet seen by the reader: read pointer synchronizer 3, Gray to binary 1
     - 4 byte
     - 2.46
     - 2.67
   * - reads in flight: room check and request 1, cycle lost to port P0 1, line-store read 5,
       unpacker and FIFO write 2
     - 9 byte
     - 5.54
     - 6.00
   * - written but not yet seen by the pixel side: write pointer synchronizer
     - 3 pixel
     - 3
     - 3
   * - loop
     - 13 byte and 3 pixel
     - 11.01
     - 11.67
   * - entries needed, the loop rounded up and one for a group's third word
     -
     - 13
     - 13
   * - entries left at ``SO_FIFO_DEPTH`` = 16
     -
     - 3
     - 3

At 1080p the loop is 10.2 to 11.7 pixel clocks (section Refill loop), which the same depth covers.

Scan-out read share
~~~~~~~~~~~~~~~~~~~

During a video burst, port P0 writes a word every second byte clock, and because it has the
higher priority on a shared bank it can hold port P2 to one grant in two. The reader must still
deliver one pixel pair per pixel clock during DE.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Figure
     - Value
     - Derivation
   * - P0 writes during an RGB888 burst
     - 0.5 word per byte clock
     - 4 bytes per byte clock, 8 bytes per word
   * - P2 at one grant in two
     - 0.5 word, 0.667 pairs per byte clock
     - four pairs in three words
   * - Pairs taken during DE at WUXGA
     - 77.0 Mpairs/s
     - one pair per 77.0 MHz clock
   * - Least byte clock for WUXGA
     - 115.5 MHz, 924 Mbps per lane
     - 77.0 / 0.667
   * - Pairs delivered at 125.0 MHz
     - 83.3 Mpairs/s
     - 8% more than the panel takes
   * - Least byte clock for 1080p
     - 103.9 MHz, 831 Mbps per lane
     - 69.25 / 0.667, the link's own floor

Below the floor the reader falls behind during DE. At 900 Mbps (112.5 MHz) it delivers
75.0 Mpairs/s against 77.0. The entries that the refill loop holds in flight leave about 4.3
visible to the pixel side, so the FIFO runs empty about 2.2 us into every line.

Link per panel line
~~~~~~~~~~~~~~~~~~~

An RGB888 line is 1442 byte clocks on the link, and a WUXGA panel line is 13.51 us.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - HS rate per lane
     - RGB888 line
     - Left of a WUXGA line
     - Result
   * - 1.0 Gbps
     - 11.54 us
     - 1.97 us, 246 byte clocks
     - time for the sync packet, EoT and a return to LP
   * - 924 Mbps
     - 12.48 us
     - 1.02 us, 118 byte clocks
     - as 1080p at 831 Mbps
   * - 831 Mbps
     - 13.88 us
     - none
     - longer than the panel line

WUXGA therefore needs the byte clock of release 2.0 and later, and the read share above sets its
floor at 924 Mbps.
