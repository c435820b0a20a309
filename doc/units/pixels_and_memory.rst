Pixels and memory
-----------------

The packet layer turns the payload of pixel packets into line store words and carries out
the command-mode memory commands. Its top, ``packet_layer``, contains the parser
``pkt_parse`` (described in its own section), ``pixel_unpack`` and ``mem_cmd``. Everything
runs on the byte clock and is reset by the byte-domain reset.

``pixel_unpack`` unpacks payload bytes into 24-bit pixels, packs the pixels into 64-bit
line store words and writes video lines through P0. It also orders the line events that go
to scan-out. ``mem_cmd`` holds the command-mode window, the pixel format, the maximum
return size and the memory pointers. It addresses the memory-write words that
``pixel_unpack`` sends through P1, reads memory back through P3 and sends accepted window
and format changes to the registers.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Module
     - Instance
     - Contents
   * - ``packet_layer``
     - ``u_packet_layer``
     - Group top. P0 and P1 share one data register, because they never write together.
   * - ``pkt_parse``
     - ``u_pkt_parse``
     - Header ECC, payload CRC, packet decoding, register commands.
   * - ``pixel_unpack``
     - ``u_pixel_unpack``
     - Payload register, unpacker, packer, video line sequencer, header event queue, P0 and
       P1 request and data registers.
   * - ``mem_cmd``
     - ``u_mem_cmd``
     - Command register, window and format registers, write and read pointers, P1 address,
       read-back engine with its 64-byte response buffer, copy stream.

Ports
~~~~~

All ports are on the byte clock. The group's outputs come from registers, except the
register command stream and ``error_pulse``, which come straight from ``pkt_parse``.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 55

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Byte clock and byte-domain reset.
   * - ``scan_en``
     - in
     - 1
     - Test enable of every clock gate.
   * - ``cfg``, ``cfg_valid``, ``cfg_load``
     - in
     - struct, 1, 1
     - Byte-domain configuration image, valid from the first image after reset, load pulse
       for each image.
   * - ``word_valid``, ``word_data``, ``burst_start``, ``burst_end``
     - in
     - 1, 32, 1, 1
     - Merged lane stream, to ``pkt_parse``.
   * - ``p0_req``, ``p0_addr``, ``p0_data``, ``p0_be``
     - out
     - 1, 13, 64, 8
     - Video write.
   * - ``p1_req``, ``p1_addr``, ``p1_data``, ``p1_be``
     - out
     - 1, 13, 64, 8
     - Command write. Never in the same cycle as ``p0_req``.
   * - ``p3_req``, ``p3_addr``, ``p3_gnt``, ``p3_rvalid``, ``p3_rdata``
     - out, out, in, in, in
     - 1, 13, 1, 1, 64
     - Read-back. The request and address are held until granted.
   * - ``link_vss``, ``link_line``, ``vid_line_start``
     - out
     - 1
     - Line events for scan-out, in packet order.
   * - ``vid_alloc_valid``, ``vid_alloc_ok``, ``vid_alloc_slot``
     - in
     - 1, 1, 4
     - Slot answer from scan-out, one cycle after ``vid_line_start``.
   * - ``vid_line_end``, ``vid_line_ok``
     - out
     - 1
     - End of a video line that had a slot, and whether it is complete.
   * - ``cmd_valid``, ``cmd_kind``, ``cmd_addr``, ``cmd_data``, ``cmd_double``
     - out
     - 1, 2, 8, 32, 1
     - Register writes, read requests and soft reset from ``pkt_parse``.
   * - ``copy_valid``, ``copy_addr``, ``copy_data``, ``copy_double``
     - out
     - 1, 8, 32, 1
     - Accepted HS window and format changes, in register write form.
   * - ``rd_valid``, ``rd_count``, ``rd_bytes``, ``rd_ready``
     - out, out, out, in
     - 1, 7, 512, 1
     - Memory read response, byte 0 in bits 7:0, held until taken and then until ``rd_ready``
       is high again.
   * - ``error_pulse``
     - out
     - 16
     - ERROR bit pulses from ``pkt_parse``.
   * - ``window_reject``
     - out
     - 1
     - A window was rejected (STATUS[3]).

Unpacking
~~~~~~~~~

A payload word enters with up to four bytes. The unpacker appends them to the bits left
over from the previous word and takes as many whole pixels as it can, at most two per
cycle. It keeps the rest, at most 16 bits, for the next word. At the last word of a packet
the leftover bits are dropped, so a packet that ends inside a pixel loses that pixel and
nothing else. Video packets take the format from the parser. Memory writes take it from
PIXEL_FORMAT, sampled at the packet's first word.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Format
     - Bytes per pixel
     - Layout and expansion to 8 bits
   * - RGB888 (0x3E, PIXEL_FORMAT 0x77)
     - 3
     - R, G, B bytes.
   * - RGB666 loose (0x2E, 0x66)
     - 3
     - R, G, B bytes with the 6 bits in bits 7:2. ``v`` becomes ``{v, v[5:4]}``.
   * - RGB666 packed (0x1E)
     - 9 per 4 pixels
     - 18-bit ``{R6, G6, B6}`` values concatenated from bit 0 of the first byte.
   * - RGB565 (0x0E, 0x55)
     - 2
     - 16-bit ``{R5, G6, B5}``, low byte first. ``v5`` becomes ``{v5, v5[4:2]}``.

Four payload bytes per clock give at most 1.5 pixels per clock for the 3-byte formats,
1.8 for RGB666 packed and 2 for RGB565, so the unpacker never stalls.

Line packing
~~~~~~~~~~~~

Pixel ``x`` of a line is the 24-bit value ``{R, G, B}`` at line bytes ``3x`` (B),
``3x+1`` (G) and ``3x+2`` (R). Line byte ``a`` is byte ``a mod 8`` of word ``a/8``, byte 0
in bits 7:0. The packer appends the bytes of each cycle's pixels after the open lanes of
its accumulator and sends a word as soon as lane 7 is filled. Since at most 6 bytes arrive
per cycle, it sends at most one word per cycle, and on average 0.75 for RGB565 and 0.5 for
RGB888. The last word of a packet is sent in the cycle after its last pixels, with byte
enables on the written lanes only.

.. table:: Latency through ``pixel_unpack``

   ===========================================================  =======================
   Event                                                         Cycles after the input
   ===========================================================  =======================
   write request for a word filled by a payload word             3
   write request for the last, partial word of a packet          4 after the last word
   ``vid_line_end``                                              4 after the last word
   ``link_vss``, ``link_line``, ``vid_line_start`` (not held)    2
   ===========================================================  =======================

Video lines
~~~~~~~~~~~

When ``pkt_parse`` accepts a pixel-stream header, ``pixel_unpack`` passes
``vid_line_start`` on and uses the slot that ``so_reader`` answers with. It writes word
``k`` of the line to ``720*slot + k``, from word 0 on. It writes at most
``min(H_ACTIVE, 1920)`` pixels and drops the rest of the packet, so a line never writes
into the next slot. ``vid_line_end`` is given together with the line's last write, or one
cycle after it when the last word was full. ``vid_line_ok`` is high when the packet held at
least H_ACTIVE pixels, H_ACTIVE is at most 1920, and the burst did not end inside it. A
line answered with ``vid_alloc_ok`` low writes nothing and gets no ``vid_line_end``.

``so_reader`` applies ``vid_line_end`` to the line it allocated last. A line start is
therefore held in a queue of four header events until the previous line has ended, and
``link_vss`` and ``link_line`` queue behind it to keep the packet order. Scan-out sees
every line end at least one cycle before the next line start.

The group relies on two properties of the parser's timing. It reports a header at least two
cycles before that packet's first payload word, and at most one cycle before the last
payload word of an older packet. A payload word that comes in the cycle of a header, or in
the cycle after it, therefore belongs to an older packet.

For a line to lose no words, its first payload word must come at least 3 cycles after the
last payload word of the previous pixel-stream packet. The HSS packet (4 bytes), the CRC
(2 bytes) and the header (4 bytes) between two lines of burst-mode video always give that
spacing. If a line's first word is ready before its slot answer, the whole line is dropped
and ends with ``vid_line_ok`` low.

.. table:: Special video lines

   ==========================================  ==============================================
   Case                                         Outcome
   ==========================================  ==============================================
   more pixels than H_ACTIVE                    the extra pixels are dropped, the line is ok
   fewer pixels than H_ACTIVE                   written as far as it goes, not ok
   burst ends inside the payload (pay_cut)      written as far as it goes, not ok
   header without payload                       closed one cycle after the next header, not ok
   H_ACTIVE above 1920                          1920 pixels written, never ok
   no free slot                                 nothing written, no ``vid_line_end``
   ==========================================  ==============================================

The parser ends every packet that has payload with ``pay_last`` or ``pay_cut``. If a first
payload word ever finds the previous packet still open, that packet is ended first with
``vid_line_ok`` low, and the new line is dropped, because its start waits for that end.

Command-mode registers
~~~~~~~~~~~~~~~~~~~~~~

``mem_cmd`` holds the byte-domain copies of the window, the pixel format and the maximum
return size. HS DCS commands write them in packet order as soon as the parser reports
them. LPDT and generic writes reach them through the configuration image.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Register
     - Reset
     - Written by
   * - PIXEL_FORMAT
     - 0x77
     - ``set_pixel_format`` (0x3A) and images with ``format_update``. Only 0x77, 0x66 and
       0x55 are taken, other values are ignored without status.
   * - COL_START, COL_END
     - 0, 1919
     - ``set_column_address`` (0x2A) and images with ``column_update``. Held as groups of
       eight pixels.
   * - PAGE_START, PAGE_END
     - 0, 10
     - ``set_page_address`` (0x2B) and images with ``page_update``.
   * - MAX_RETURN
     - 1
     - ``set_maximum_return_packet_size`` (0x37) and images, limited to 64.
   * - write pointer
     - window start
     - Memory writes, window changes.
   * - read pointer
     - window start
     - Memory reads, window changes.

A window is accepted when COL_START and COL_END+1 are multiples of 8, COL_END is below
1920, COL_START is at most COL_END and PAGE_START is at most PAGE_END, which is at most
10. A column or page command with fewer than four parameters, or outside this rule, is
rejected. Columns and pages are checked separately. A rejected command pulses
``window_reject`` and keeps the old values. Every accepted window change moves both
pointers to the window start, because a pointer outside the new window would never meet
its wrap point.

Each accepted HS change goes to the registers on the copy stream one cycle after the
command. Columns are sent as address 0x14 with ``copy_data`` = ``{COL_END, COL_START}``
and ``copy_double`` high, pages as 0x16 with ``{PAGE_END, PAGE_START}``, and the format as
0x13 with ``copy_double`` low. A maximum return size set in HS goes as 0x18 with the clamped
size, so that reading ``MAX_RETURN`` returns it. Values from an image are not copied back.

The first image after reset loads every field, whatever its update flags. Later images
load a field only when its update flag is set. The image has no flag for MAX_RETURN, so an
image loads it only when it differs from the previous image's value, which keeps a newer
HS value.

A window or format command applies to a memory write that follows it in the same burst
when the parser reports the write's first payload word at least one cycle after the
command's ``dcs_valid``. The parser leaves two. The format is taken when the first payload
word has been registered, and the window columns settle two cycles after ``dcs_valid``,
before the first word of the write reaches P1.

Memory writes
~~~~~~~~~~~~~

``write_memory_start`` (kind 1) starts at pixel (COL_START, PAGE_START).
``write_memory_continue`` (kind 2) starts at the pixel after the last one written. Pixels
fill the window left to right and top to bottom and wrap to the window start. Pixel
``(x, y)`` lies at word ``720*y + floor(3x/8)`` of the layout above, the same layout that
scan-out and video use.

Because the window starts and ends on 8-pixel groups, every row of the window is a whole
number of 3-word groups. The packer's word stream therefore maps one to one onto window
words, and ``mem_cmd`` only counts words and wraps at the row and window ends. A packet
that ends inside a word writes that word with byte enables, and the next continue packet
writes the rest of the same word.

Read-back
~~~~~~~~~

``read_memory_start`` reads from the window start and ``read_memory_continue`` from the
pixel after the last one returned. A read returns N = min(MAX_RETURN, 64) bytes, with N
sampled when the read starts.

.. table:: Read-back bytes per pixel

   ============  ===========================================
   PIXEL_FORMAT  Bytes
   ============  ===========================================
   0x77          R, G, B
   0x66          R, G, B with bits 1:0 zero
   0x55          ``{G[4:2], B[7:3]}``, ``{R[7:3], G[7:5]}``
   ============  ===========================================

The engine reads the window's 3-word groups through P3 into a group buffer, takes one pixel
per cycle, and shifts the response two bytes per cycle into the 64-byte buffer. If N is
not a multiple of the bytes per pixel, the last pixel is cut, and a continue read starts at
the pixel after it. The response is padded with zero bytes to 64, so ``rd_bytes`` above
``rd_count`` bytes is zero. ``rd_valid`` then stays high, with ``rd_bytes`` and ``rd_count``
unchanged, until a cycle in which ``rd_ready`` is high. A response of 0 bytes is sent for
N = 0.

The response is launched into the escape clock in that cycle. The crossing keeps no copy of
its own and samples ``rd_bytes`` and ``rd_count`` in place, so both stay unchanged until
``rd_ready`` is high again, 120 to 170 ns later at a 20 MHz escape clock (up to 230 ns where a
synchronizer resolves late). A read command that arrives in that time starts its fetch only
when ``rd_ready`` is high, and its response comes that much later.

Without contention, ``rd_valid`` rises 43 cycles after the read's ``dcs_valid`` for
64 bytes at 0x77 and 52 cycles at 0x55 (0.42 and 0.50 us). Contention on P3 adds to this.
The escape group picks its answer about 0.9 us after the host's turnaround, so the
response is ready in time.

.. table:: Order of memory commands

   ================================================  =====================================
   Case                                               Outcome
   ================================================  =====================================
   read after a write in the same burst               the read sees the write, because it
                                                      waits until no write word is in flight
   write after a read in the same burst               order free per word
   read command while a read is pending               the newer read replaces it, and
                                                      ``rd_valid`` drops
   read command while the last response crosses       both cross whole, and the newer one
                                                      replaces the older in the escape group
   window change while a response is assembled        the read starts again at the new
                                                      window start
   window change after the response is complete       the response stays
   ================================================  =====================================

A replaced read leaves the read pointer where it stopped. A new read starts only after the
words of the old one have returned.

Reset
~~~~~

Every flip-flop is cleared asynchronously by ``rst_n``, and no clock edge is needed while
it is low, so the group adds no minimum to the byte-domain reset. A reset drops a pending
read response and lines in flight. After reset, the group ignores payload, header events
and DCS commands until ``cfg_valid`` is high, and the registers above keep their reset
values until the first image loads them.

Choices
~~~~~~~

These rules were chosen where the interface specification is silent.

* No ``vid_line_end`` for a line without a slot, because ``so_reader`` holds nothing for it.
* Header events wait behind a held line start, so that line numbers in scan-out stay right.
* A line whose first word comes before its slot answer is dropped as a whole.
* PIXEL_FORMAT takes the same three values as the registers.
* A window change moves both pointers to the window start and restarts a read in progress.
* MAX_RETURN from an image is taken only when it changed.
* A ``write_memory_start`` without pixel bytes produces no payload word, so it does not
  move the write pointer.

Sizes and timing
~~~~~~~~~~~~~~~~

Synthesis of the group with the parser at the slow corner gives about 7,800 cells, 1,970
of them flip-flops and 11 clock gates. It meets the byte clock with at least 1.0 ns to spare
before layout. Mapped alone, ``pixel_unpack`` and ``mem_cmd`` take about 2,300 and 2,700
cells. The response buffer is 512 flip-flops under one clock gate with no
multiplexer, because it always shifts by two bytes. It is also the held word of the crossing
into the escape clock.

In ``pixel_unpack`` the payload fields load through a gate enabled by ``pay_take``, the unpack
state and pixel registers through one enabled by ``s1_valid``, and the packer and its output
word through one enabled by ``s2_valid`` or ``flush_pending``, which every load of the packer
implies. Each group keeps its own load condition behind the gate, so the loads are the same
as without it.

Unit tests
~~~~~~~~~~

``tests/unit/pixel_unpack_tb.sv`` drives payload and header events as the parser does,
answers slots like ``so_reader`` and checks every written byte against a reference
unpacker written from the format table. ``tests/unit/mem_cmd_tb.sv`` joins
``pixel_unpack`` and ``mem_cmd`` with a line store model that delays P3 grants at random
and keeps a reference frame of 1920 by 11 pixels. It takes each response as the crossing
does, and in one case holds ``rd_ready`` low for 60 cycles after the launch and checks the
response as sampled in the last of them.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Test
     - Cases
     - Result
   * - ``pixel_unpack_tb``
     - Each format, random lengths and gaps, cut lines, tightest legal spacing, headers
       reported before the previous line's last word, one-word lines, dropped slots, empty
       lines, lost ends, 1920 and 2000 pixels, byte enables of the last word, event order
       and counts.
     - 12,124 checks passed
   * - ``mem_cmd_tb``
     - Start and continue in each format, narrowest window and wrap, every window rejection,
       image updates and flags, read-back in each format with continue and contention,
       held and replaced responses, a second read while the first response crosses, write
       followed at once by a read, window and format commands followed at once by a write,
       latency.
     - 527 checks passed
