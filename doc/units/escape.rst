Escape, turnaround and registers
================================

The escape group handles everything that travels on lane 0 in low-power (LP) mode and
holds the configuration registers. It decodes escape mode, receives low-power data
transmission (LPDT) packets, answers bus turnarounds with LPDT responses, and keeps the
register map. The byte and pixel domains read the registers through shadow copies that
the group sends them as full images. The group also contains ``clk_rst``, which builds the
clock roots and the resets of every domain.

Everything except the HS register path runs on the escape clock (``esc_clk``, 20 MHz), so
register access by LPDT and bus turnaround work while the HS clock is stopped, as it is at
power-up and in ULPS. Memory writes and memory read-back need the HS clock and are handled
by the packet layer.

.. table:: Modules

   ================  ==============  =========================================================
   Module            Clock           Function
   ================  ==============  =========================================================
   ``escape``        all             group top, crossing of memory read responses
   ``esc_rx``        escape          LP line sampling, escape entry, LPDT receive, ULPS,
                                     triggers, turnaround detection
   ``esc_pkt``       escape          byte-serial packet decoder for LPDT
   ``esc_tx``        escape          LP transmitter on lane 0
   ``esc_bta``       escape          turnaround sequencing and response packets
   ``esc_regs``      all             register map, soft resets, shadows, status crossings
   ``reg_hs_image``  byte, escape    HS register writes and reads on their way to the registers
   ``clk_rst``       all             clock muxes, forwarded panel clock, reset synchronizers
   ================  ==============  =========================================================

Ports
-----

The ``escape`` ports are those of the core's wiring. Byte-domain inputs are sampled on
``byte_clk``, pixel-domain inputs on ``pix_clk``, and LP line inputs are asynchronous.

.. table:: Ports of ``escape``

   ===============================  ===  ======  ==================================================
   Port                             Dir  Clock   Use
   ===============================  ===  ======  ==================================================
   ``lp0_dp``, ``lp0_dn``           in   async   lane 0 LP line state
   ``lpclk_dp``, ``lpclk_dn``       in   async   clock lane LP state, for ULPS detection
   ``lp_tx_en``, ``lp_tx_dp/dn``    out  escape  lane 0 LP transmitter, driven from flops
   ``byte_soft_reset``              out  escape  byte-domain soft reset, 16 escape clocks
   ``pix_soft_reset``               out  escape  pixel-domain soft reset, 16 escape clocks
   ``cmd_*``                        in   byte    register commands from the packet layer
   ``copy_*``                       in   byte    accepted window, format and maximum return
                                                 size from ``mem_cmd``
   ``rd_valid``, ``rd_count``,      in   byte    memory read response, held until its launch
   ``rd_bytes``                                  and then until ``rd_ready`` is high again
   ``rd_ready``                     out  byte    crossing free, low while a response crosses
   ``byte_error[15:0]``             in   byte    error events for ERROR
   ``byte_status[3:0]``             in   byte    status events for STATUS[4:1]
   ``lane_codes``, ``cal_status``,  in   byte    quasi-static status
   ``ls_latency``
   ``pix_underrun``                 in   pixel   underrun event for STATUS[0]
   ``scanline[11:0]``               in   pixel   panel line counter
   ``cfg_byte``, ``cfg_byte_load``  out  byte    byte-domain shadow and its load pulse
   ``cfg_byte_valid``               out  byte    first image since reset has arrived
   ``cfg_pix``, ``cfg_pix_valid``   out  pixel   pixel-domain shadow and its valid flag
   ``polarity[2:0]``                out  escape  POLARITY, synchronized in the pixel domain
   ===============================  ===  ======  ==================================================

LP reception
------------

Each LP line passes through a two-flop synchronizer on the escape clock. A new line state
is accepted at its first synchronized sample when only one line changed, and after two
equal samples when both lines changed. Valid LP sequences change one line at a time, and a
state of exactly 100 ns can give only one clean sample at 20 MHz, so a two-sample filter on
every change would miss legal states. Both lines change together only at the end of an HS
burst, where the receiver waits for stop anyway.

From stop (LP-11) the receiver follows these sequences. LP-11, LP-01, LP-00 is an HS
request, and the receiver then ignores lane 0 until the next stop state.

.. table:: Sequences from stop

   =====================================  =========================================
   Host sequence                          Meaning
   =====================================  =========================================
   LP-10, LP-00, LP-01, LP-00, command    escape entry, then an 8-bit entry command
   LP-10, LP-00, LP-10, LP-00             bus turnaround request
   LP-01, LP-00                           HS request
   LP-10, LP-11                           false control error, ERROR[6]
   =====================================  =========================================

Entry commands and LPDT bytes use spaced-one-hot code. A one is LP-10 followed by LP-00, a
zero is LP-01 followed by LP-00, and the first bit received is bit 0 of the value. An
escape ends with LP-10 followed by LP-11.

.. table:: Entry commands (value with the first bit in bit 0)

   ======  =============  ===================================================
   Value   Bits sent      Action
   ======  =============  ===================================================
   0x87    11100001       LPDT, bytes follow until exit
   0x78    00011110       ULPS, sets STATUS[5]
   0x46    01100010       reset trigger, acts as DCS ``soft_reset``
   0xBA    01011101       tearing-effect trigger, ignored
   0x84    00100001       acknowledge trigger, ignored
   0x05    10100000       unknown-5 trigger, ignored
   other                  ERROR[3], the receiver waits for stop
   ======  =============  ===================================================

In LPDT, an exit that is not on a byte boundary, or a stop that does not follow a mark-1,
sets ERROR[4]. In ULPS the lane stays at LP-00 until the host sends LP-10 and then LP-11.
The wake-up time of the host's LP-10 is not checked. A clock-lane ULPS entry (LP-11,
LP-10, LP-00 on the clock lane) also sets STATUS[5].

LPDT packets
------------

``esc_pkt`` decodes packets byte by byte. One LPDT transmission can hold several packets.
The header ECC corrects one bit (ERROR[8]) and detects two (ERROR[9]). After a two-bit
error the rest of the transmission is ignored, because the packet length is unknown. A
packet on a virtual channel other than 0 sets ERROR[12] and is skipped. A transmission that
ends inside a packet sets ERROR[13], and a checksum mismatch sets ERROR[10]. Every checksum
is checked, including 0x0000.

.. table:: Data types accepted by LPDT

   =====  ==============================  ==================================================
   Type   Packet                          Action
   =====  ==============================  ==================================================
   0x23   generic short write, 2 params   register (param 1) = param 2
   0x29   generic long write              start address, then low and high byte per register
   0x14   generic read, 1 param           read request, answered with 0x12
   0x05   DCS short write, no param       DCS command
   0x15   DCS short write, 1 param        DCS command
   0x39   DCS long write                  DCS command, executed after its checksum passes
   0x06   DCS read                        read request, see below
   0x37   set maximum return packet size  MAX_RETURN = size
   0x08   end of transmission             ignored
   0x09   null packet                     ignored
   0x19   blanking packet                 ignored
   0x04   generic read, no param          ERROR[11], answered with an error report
   0x24   generic read, 2 params          ERROR[11], answered with an error report
   other                                  ERROR[11]
   =====  ==============================  ==================================================

A generic long write applies each register as soon as its two bytes are in, so a checksum
error leaves the registers already written. An odd last byte writes the low byte and zero
into the high byte. DCS commands in a long write run only after the checksum passes.

.. table:: DCS commands

   =========================  ====  ================================================
   Command                    Code  Action
   =========================  ====  ================================================
   ``soft_reset``             0x01  restores the registers, resets both domains
   ``set_display_off``        0x28  DISPLAY[0] = 0
   ``set_display_on``         0x29  DISPLAY[0] = 1
   ``set_column_address``     0x2A  COL_START, COL_END (4 params, high byte first)
   ``set_page_address``       0x2B  PAGE_START, PAGE_END (4 params, high byte first)
   ``write_memory_start``     0x2C  ERROR[11], memory access needs HS
   ``set_tear_off``           0x34  TE_CTRL = 0
   ``set_tear_on``            0x35  TE_CTRL = {param[0], 1}
   ``set_pixel_format``       0x3A  PIXEL_FORMAT = param
   ``write_memory_continue``  0x3C  ERROR[11], memory access needs HS
   ``set_tear_scanline``      0x44  TE_LINE (2 params, high byte first)
   other                            ignored
   =========================  ====  ================================================

A DCS command with fewer parameters than it needs is ignored, and extra parameters are
ignored.

.. table:: DCS reads (0x06)

   =====================  =====  =======================================
   Command                Code   Answer
   =====================  =====  =======================================
   ``get_power_mode``     0x0A   0x21 with POWER_MODE
   ``get_pixel_format``   0x0C   0x21 with PIXEL_FORMAT
   ``get_scanline``       0x45   0x22 with SCANLINE, high byte first
   other                         Ack and Error Report with ERROR[11]
   =====================  =====  =======================================

Bus turnaround and responses
----------------------------

When the host ends its turnaround request with LP-00, the bridge drives LP-00 for 5 TLPX,
then LP-10 and LP-11, and owns the bus. It sends its response as one LPDT escape (entry,
0x87, bytes, exit) or as an acknowledge trigger, and then turns the bus back with LP-10,
LP-00, LP-10 and LP-00 held for 4 TLPX, after which it releases the lane. The bridge's TLPX
is two escape clocks (100 ns). The turnaround holds follow the D-PHY ratios of 5 TLPX for
TTA-GET and 4 TLPX for TTA-GO. Once the bus is released, the receiver waits for the host's
LP-00, LP-10 and LP-11 before it decodes again.

.. table:: Response chosen when the bridge starts its escape

   ==================================  ==========================================================
   Condition                           Response
   ==================================  ==========================================================
   a read response is pending          that response (0x12, 0x21, 0x22 or 0x1C)
   no response, ERROR not zero         Ack and Error Report (0x02) with ERROR, then ERROR clears
   no response, ERROR zero             acknowledge trigger, entry command 0x84, no data
   ==================================  ==========================================================

A newer read request or memory read response replaces a pending response. A read request
whose form is 3, or a DCS read that is not supported, sets ERROR[11] and drops the pending
response, so the next turnaround sends the error report. A response is sent once. DCS
``soft_reset`` and a byte-domain reset drop a pending memory read response.

.. table:: Response packets

   ======  ============================  ==========================================
   Type    Packet                        Data bytes
   ======  ============================  ==========================================
   0x12    generic short read, 2 bytes   register low byte, high byte
   0x21    DCS short read, 1 byte        register low byte, 0
   0x22    DCS short read, 2 bytes       register high byte, low byte
   0x02    Ack and Error Report          ERROR[7:0], ERROR[15:8]
   0x1C    DCS long read                 ``rd_count`` bytes of ``rd_bytes``, byte 0 first
   ======  ============================  ==========================================

Headers carry virtual channel 0 and the DSI ECC. The long read carries the CRC-16 of its
payload, low byte first.

While it drives the lane, the bridge compares each synchronized line sample with the state
it drove two clocks earlier. Two mismatching samples in a row count as contention. The
bridge then releases the lane at once, sets ERROR[7] and waits for a stop state.

Registers
---------

The register map, reset values and access types are those of the interface specification.
This section gives the rules that the map leaves open.

* Fields are stored with the widths of the configuration structs. Higher bits read as zero.
* H_ACTIVE is rounded down to a multiple of 8 and limited to 8 to 1920. LINE_DELAY is
  limited to 2 to 8. MAX_RETURN is limited to 64.
* PIXEL_FORMAT takes only 0x77, 0x66 and 0x55 in its low byte. Other values are ignored.
* POLARITY (0x22) lies past the end of the contiguous map and is held beside it. It keeps
  bits 2:0, which go straight to the pixel domain's synchronizers and are in no image.
* The window rule applies to every write of COL_START, COL_END, PAGE_START and PAGE_END,
  not only to DCS commands. ``set_column_address`` and ``set_page_address`` are checked
  as pairs. A generic write of one window register is checked against the other's current
  value, so move a window by generic writes in an order that keeps it legal, or use the
  DCS commands. A rejected write keeps the old window and sets STATUS[3].
* Copies from the byte domain (``copy_*``) are stored without checks.
* Writes to read-only, read-clear and unused addresses are ignored. Reads of unused
  addresses return 0.
* Reading ERROR or STATUS clears the bits returned. An event in the same clock stays set.
* Writing SOFT_RESET[0] or [1] starts a 16-clock soft reset of the byte or pixel domain.
  The register reads 0.
* DCS ``soft_reset`` (from HS or LPDT) and the reset trigger restore every register to its
  reset value, clear ERROR, STATUS and the pending response, and reset both domains.
  LANE_CODE01, LANE_CODE23 and CAL_STATUS keep their values, because the calibrated codes
  live in the lanes. POLARITY keeps its value too, because only ``esc_rst_n`` clears it.

HS register path
----------------

HS register commands reach ``esc_regs`` through ``reg_hs_image``, because the packet layer
can deliver one or two register writes per byte clock and the escape domain takes one
entry about every 200 ns. Each writable register has an entry with a dirty bit. A write
sets the entry and its dirty bit, so repeated writes to one register merge into one
transfer. POLARITY, whose address lies past the other entries, has an entry of its own.
Dirty entries are sent one at a time. MODE goes ahead of every other entry, so that the
mode-change wait in the interface specification holds whatever writes wait before it. The
others are sent in the order in which their registers were first written after their last
transfer. A register written again while its entry waits keeps that place and sends its last
value. Of the writes that arrive in one byte clock, a copy goes before a generic write, and
each double write sends its lower address first, so an HS generic long write of both
registers of a window is checked one register at a time against the other's current value,
where the same write by LPDT is checked as a pair. Apart from MODE and such merges, HS
writes reach the registers in the order in which you sent them, so a window that you move by
generic writes within one burst is checked step by step. A read request or a soft-reset
command (DCS ``soft_reset`` or a SOFT_RESET write) waits until no entry is dirty and is then
sent, reads before resets.

Copies from ``mem_cmd`` go into the same entries, marked as copies, so that ``esc_regs``
updates its copy without raising an update flag. A generic write and a copy of the same
register in one clock keep the generic write. When an HS entry and an LPDT command reach the registers in
the same escape clock, the LPDT command is applied first and the HS entry one clock later.

.. table:: Limits of the HS register path

   ===================================================  =========================================
   Case                                                 Outcome
   ===================================================  =========================================
   two HS reads before the first is sent                the newer replaces the older, which
                                                        neither answers nor clears ERROR or STATUS
   write R, read R, write R in one burst                the read can return the second value
   window register written twice while its entry waits  checked with its last value at the place
                                                        of its first write
   anything after a soft reset of the byte domain       ignored, because the domain is about to
                                                        be reset
   ===================================================  =========================================

The answer to an HS read is chosen when the bridge starts its escape, about 0.9 us after
the host's last turnaround LP-00 starts. The read reaches the registers after every
dirty entry before it, at up to 200 ns per entry. After a burst that wrote more than four
registers, delay the turnaround by 200 ns for each further register.

Shadows
-------

``esc_regs`` sends the byte-domain image (``cfg_byte_t``) and the pixel-domain image
(``cfg_pix_t``) through one handshake each. An image is sent when a register in it is
written, and whenever its domain leaves reset. Writes during a transfer are merged into
the next image. The byte shadow changes in the clock in which ``cfg_byte_load`` is high.
In each domain the valid flag rises one clock after the first image since reset and stays
high until that domain's next reset.

``format_update``, ``column_update`` and ``page_update`` are set in a byte image when an
LPDT command or a generic write has changed that field since the previous image. The first
image after a byte-domain reset sets all three, so the byte domain takes the registers'
values. A copy from the byte domain clears the flag of its field, because the byte domain
already holds a newer value.

.. table:: Shadow transfer times

   ======================================================  ==============
   Step                                                    Time
   ======================================================  ==============
   byte clock start to end of byte reset                   2 byte clocks
   end of byte reset to escape side out of reset           up to 100 ns
   escape side out of reset to ``cfg_byte_load``           up to 80 ns
   one further image                                       up to 250 ns
   ======================================================  ==============

Status crossings
----------------

LANE_CODE01, LANE_CODE23, CAL_STATUS and LS_LATENCY come from the byte domain, and
SCANLINE from the pixel domain, each through a handshake that sends the current value again
as soon as the previous transfer completes, about every 200 ns. The registers keep the last
lane codes and calibration status while the byte domain is in reset. LS_LATENCY and SCANLINE
read 0 while their domain is in reset.

Error and status events are taken on the rising edge of each input and carried by one
toggle per bit. Once a bit has crossed, it stays blocked until 16 source clocks after the
last crossing of any bit, so that no two toggles of one bit fall within one escape clock.
Further events of a blocked bit are dropped, because the sticky bit is already being set.
Each ``byte_error`` bit sets the ERROR bit of the same number, except bits 5 and 14, which
are never set. ``byte_status`` bits 0 to 3 set STATUS[1] to STATUS[4].

Clocks and resets
-----------------

``clk_rst`` selects the clock roots with ``u_byte_clk_mux`` and ``u_pix_clk_mux``, which
pass the escape clock pad in test mode, and forwards ``lcd_clk`` from the muxed pixel clock
through ``u_lcd_clk_buf``. Every reset is released through a ``reset_sync`` in its own domain.
The chip reset and the pixel soft reset are asserted asynchronously. The byte soft reset passes
the two-flop synchronizer ``u_byte_soft_sync`` and asserts on the next byte clock edge through the
synchronizer's ``sync_clear``. Two escape clocks after the register's soft-reset flop rises, the
same request also reaches the synchronizer's asynchronous clear, for a stopped byte clock, and it
is released with that flop. ``byte_soft_pending``, the synchronized byte
request, holds the lanes' calibrated codes and the SRAM enables from the edge before the reset
asserts. In test mode the synchronizers are bypassed, the soft
resets are masked and the run flags are forced high, so every reset, ``pix_por_rst_n``
included, follows the ``rst_n`` pad.

.. table:: Resets

   ===================  =========================================  =========================
   Reset                Asserted by                                Clears
   ===================  =========================================  =========================
   ``esc_rst_n``        ``rst_n``                                  escape domain, registers
   ``byte_rst_n``       ``rst_n``, ``byte_soft_reset``             byte domain
   ``pix_rst_n``        ``rst_n``, ``pix_soft_reset``              pixel domain
   ``pix_por_rst_n``    ``rst_n``                                  polarity synchronizers and
                                                                   flops, DE and sync output
                                                                   registers
   ``byte_por_rst_n``   ``rst_n``                                  calibrated delay codes
   ===================  =========================================  =========================

``byte_run_esc`` and ``pix_run_esc`` report in the escape domain that the byte or pixel
domain is out of reset. The escape side of every crossing with a domain is held in reset
while that domain's run flag is low, and the domain side is reset by the domain's own
reset, so a reset of either side clears both.

A soft reset lasts 16 escape clocks (800 ns). A pixel soft reset clears its domain at once,
and a byte soft reset within three byte clock edges, or two escape clocks after the request
while the byte clock is stopped. The run flag falls within 3 escape clocks (4 for a byte soft
reset with the byte clock stopped), so the escape side of the crossings is cleared well within
the pulse. A byte-domain reset ends only after two byte clock edges, so with the HS
clock stopped the byte domain stays in reset until the clock runs. ``rst_n`` must be low
for at least 200 ns (4 escape clocks), and every running clock then leaves reset within
two of its own edges after ``rst_n`` rises.

Host requirements
-----------------

* Every LP state must last at least 100 ns (TLPX).
* In a turnaround request, release lane 0 within 700 ns of the start of your last LP-00.
  The bridge starts driving LP-00 250 to 300 ns after that LP-00 begins and drives LP-10
  500 ns later.
* Wait at least 1 us from the start of the HS clock to the first HS burst. The byte domain
  leaves reset within 2 byte clocks, its first image arrives within about 200 ns, and a
  setting made by LPDT during that transfer takes one more transfer of up to 250 ns.
* Wait for the HS register path, as given above, before a turnaround that reads a value
  written or requested in HS.
* After DCS ``soft_reset`` or the reset trigger, wait at least 2 us before the next command.
  The byte domain then also needs its HS clock to leave reset.

Sizes
-----

In the chip's synthesis at the slow corner the group holds 2,520 flip-flops, and its placement
region takes 9,255 cells (222,000 um2) before the clock tree. The table splits a generic mapping
of the group by part, made before the read handshake lost its held word, so it counts about 1,000
cells of that word and overstates the total.

Each handshake clocks its held word through a gate enabled by a launch and its copy through a
gate enabled by the synchronized request, so the two images load only when a transfer is made.
The entry crossing of ``reg_hs_image`` keeps its held entry on the plain clock. The memory
read handshake (``u_read_cdc``) keeps no held word, because ``mem_cmd`` keeps ``rd_bytes`` and
``rd_count`` unchanged from the launch until ``rd_ready`` is high again, and its gated copy
samples them in place. The table counts the hold multiplexers, which the gates replace, and
the read handshake's held word, so the handshakes map to fewer cells than it gives.

.. table:: Cell estimate

   ==========================  =====
   Part                        Cells
   ==========================  =====
   ``reg_hs_image``            1,820
   ``esc_regs``                1,600
   handshakes in ``esc_regs``  1,480
   memory read handshake       2,090
   ``esc_pkt``                 1,070
   ``esc_bta``                   970
   ``esc_rx`` and ``esc_tx``     370
   total                       9,610
   ==========================  =====

Verification
------------

The unit testbench ``tests/unit/escape_tb.sv`` drives lane 0 with 100 ns LP states, the HS
command and copy streams, memory read responses and status events. It decodes every bridge
escape, checks each driven state's length, the ECC and the CRC of every response, and prints
its progress and a final pass or fail line. It covers escape entry commands, LPDT writes and
reads with the byte clock stopped, turnaround responses of every kind, ULPS on lane 0 and
the clock lane, LPDT errors, 64 back-to-back HS writes, copies, the drain order of merged HS
writes with MODE ahead of them, the window rule, the reset trigger, DCS ``soft_reset``,
contention, and the shadow reload after each domain's reset.
