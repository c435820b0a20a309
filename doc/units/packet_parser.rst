Packet parser
=============

The packet parser turns the merged HS byte stream into payload words, commands and
events. It sits in the packet layer between ``lane_merge`` and ``pixel_unpack`` and
``mem_cmd``. It consists of ``pkt_parse`` with two submodules. ``pkt_ecc`` checks and
corrects the header ECC and ``pkt_crc`` checks the payload CRC-16. The parser takes one
32-bit word on every byte clock and has no way to refuse one, so it is built to keep up
at any packet alignment. This includes a short packet in every word, and a long packet
that ends in the same word in which the next header begins.

Every output is registered and appears a fixed number of clocks after the word that
carries it. Commands leave in packet order. Pixels are passed on before their CRC is
known, while a DCS long write acts only after its CRC has passed.

Ports
-----

All ports are in the byte clock domain.

================== ===== =====================================================================
Port               Dir   Description
================== ===== =====================================================================
``clk``            in    Byte clock
``rst_n``          in    Asynchronous reset, active low
``scan_en``        in    Test enable of the clock gates
``cfg``            in    Byte-domain configuration. Only ``cfg.cmd_mode`` is used. It is the
                         mode that the scan-out reader has applied (``mode_reader``), not the
                         register's copy in the byte image.
``cfg_valid``      in    Configuration loaded. Every packet whose header is decoded while it
                         is low is dropped without any output or error pulse.
``word_valid``     in    Word on ``word_data``. Stream byte 0 is in bits 7:0.
``word_data``      in    Four stream bytes
``burst_start``    in    Start of an HS burst, with the first word or in a cycle before it
``burst_end``      in    End of an HS burst, with the last word or in a later cycle
``pay_valid``      out   Payload word of a pixel packet
``pay_data``       out   Payload bytes in stream order from bit 0. Bytes past ``pay_count``
                         are undefined.
``pay_count``      out   Valid bytes, 1 to 4. Only the last word of a packet can be partial.
``pay_first``      out   First payload word of the packet
``pay_last``       out   Last payload word of the packet
``pay_cut``        out   The burst ended before the packet's last payload byte
``pay_kind``       out   0 video pixel stream, 1 ``write_memory_start``, 2
                         ``write_memory_continue``. The DCS command byte is removed.
``pay_format``     out   Video only: 0 RGB888 (0x3E), 1 RGB666 loose (0x2E), 2 RGB666 packed
                         (0x1E), 3 RGB565 (0x0E). Zero for memory writes.
``link_vss``       out   Pulse when a VSS is accepted
``link_line``      out   Pulse when a VSS, VSE or HSS is accepted
``vid_line_start`` out   Pulse when the header of a pixel stream is accepted in video mode
``dcs_valid``      out   DCS command for ``mem_cmd``
``dcs_cmd``        out   DCS command byte
``dcs_param``      out   Up to four parameters, the first in bits 7:0, zero past the count
``dcs_count``      out   Number of parameters, 0 to 4
``maxret_valid``   out   Set maximum return packet size accepted
``maxret_value``   out   The 16-bit size from the packet
``cmd_valid``      out   Register command in the form of the register interface
``cmd_kind``       out   0 write, 1 read request, 2 DCS soft reset
``cmd_addr``       out   Register address
``cmd_data``       out   Write data, or the read response form in bits 1:0
``cmd_double``     out   A second write of ``cmd_data[31:16]`` to ``cmd_addr`` + 1
``error_pulse``    out   One-cycle pulses on ERROR bits 8 to 13 and 15
================== ===== =====================================================================

Bursts and words
----------------

A burst starts at byte 0 of its first word with a packet header. You may give
``burst_start`` together with the first word or in any cycle before it, and ``burst_end``
together with the last word or in any later cycle before the next burst. The parser looks
at a word only once the following cycle shows whether the burst continues, so each word
is parsed one clock after it is registered. The last word waits for ``burst_end``, and so
do the outputs that depend on it. If a burst is closed by the next ``burst_start`` without
a ``burst_end``, its last word waits for that burst. The last word may hold bytes that
belong to no packet. They are ignored after an EoT packet and are parsed as a new header
otherwise.

If ``word_valid`` drops inside a burst, the parser waits without losing state, and the
outputs of later words are delayed by the gap. The merger gives no such gaps, but the
parser does not depend on it.

Finding headers
---------------

The parser keeps the offset of the next header inside a word and the number of words up
to it. In each word where a header is due, it picks the four header bytes from that word
and the next one and corrects them with ``pkt_ecc``. A short packet puts the next header
in the next word at the same offset. A long packet of word count WC that starts at offset
o puts the next header o + WC + 6 bytes further on.

The ECC follows the DSI Hamming code of the MIPI Alliance Specification for Display
Serial Interface (DSI), section Error-Correcting Code. P0 to P5 are in bits 5:0 of the
fourth header byte. Bits 7:6 are not checked. A single-bit error in the 24 header bits or
the six parity bits is corrected and reported on ERROR[8]. An uncorrectable syndrome is
reported on ERROR[9], and because the packet length is then unknown, the rest of the
burst is discarded.

A data type with a low nibble of 9 to F is treated as a long packet and one of 0 to 8 as
a short packet. Every data type the DSI specification defines follows this rule, so a
packet of an unknown type can still be skipped by its word count.

Payload and CRC
---------------

The payload starts at the same byte offset as its header. Payload words are realigned so
that the first payload byte of a packet lands in bits 7:0 of its first ``pay_data`` word.
For memory writes the DCS command byte is removed first, so the first pixel byte lands in
bits 7:0.

``pkt_crc`` runs the CRC-16 of the DSI specification (polynomial x^16 + x^12 + x^5 + 1,
reflected, start value 0xFFFF, no final XOR) over four bytes per clock, with one to four
bytes in the last word. It takes the two CRC bytes as well, so a packet is clean when the
register ends at zero. The CRC is checked for every accepted long packet, including null
and blanking packets. A host CRC of 0x0000 is checked like any other value.

Packet handling
---------------

A packet is accepted when ``cfg_valid`` is high, its VC is 0, its data type is one of the
table below and the mode allows it. In command mode (``cfg.cmd_mode`` = 1) pixel streams
and VSS are refused. In video mode every DCS packet that carries ``write_memory_start`` (0x2C),
``write_memory_continue`` (0x3C), ``read_memory_start`` (0x2E) or
``read_memory_continue`` (0x3E) is refused. A refused packet sets ERROR[15] and is
skipped by its length. A packet with a VC other than 0 sets ERROR[12], and one with any
other data type sets ERROR[11]. Both are skipped, and their CRC is not checked.

A VSS is refused in command mode so that one sent before the chip has followed a switch to
video is reported rather than lost. ``cfg.cmd_mode`` changes at the end of the scan-out
reader's one-clock reinitialization for the new mode, so every VSS that the parser accepts after
a switch to video reaches the reader after its restart.

========= ========================= =========================================================
DT        Packet                    Action
========= ========================= =========================================================
0x01      VSS                       Video mode: ``link_vss`` and ``link_line``
0x11 0x21 VSE, HSS                  ``link_line``
0x31      HSE                       None
0x08      EoT                       The rest of the burst is ignored, whatever the VC.
0x23      Generic short write       Write of register data 0 with data 1, zero-extended
0x14      Generic read, 1 param     Read request of register data 0, form 0
0x05 0x15 DCS short write           DCS command data 0, parameter data 1 for 0x15
0x06      DCS read                  DCS read command data 0
0x37      Set max return size       ``maxret_value`` = {data 1, data 0}
0x09 0x19 Null, blanking            CRC check only
0x29      Generic long write        Register writes from payload byte 0 as the address
0x39      DCS long write            DCS command from payload byte 0
0x0E 0x1E Pixel streams             Video mode: ``vid_line_start`` and payload words
0x2E 0x3E
========= ========================= =========================================================

A generic long write puts the address in its first payload byte and (low, high) pairs for
successive registers after it. Each payload word then gives two register writes, so they
leave as one command with ``cmd_double`` set. An odd last byte writes the low byte with
zero in the high byte. The writes leave as the words arrive, so a CRC error can only be
reported, like a pixel error.

A DCS long write whose command is a memory write and which carries pixel bytes sends them
as payload words. Any other DCS long write keeps its first four parameters and acts only
after its CRC has passed. Further parameters are ignored.

DCS commands
------------

The same table applies to DCS short writes and DCS long writes. A command that is not
listed is ignored without an error, which covers ``nop``, ``enter_sleep_mode``,
``exit_sleep_mode`` and similar commands.

============================ ====== ==============================================================
Command                      Code   Output
============================ ====== ==============================================================
``soft_reset``               0x01   ``cmd_kind`` 2
``set_display_off``          0x28   Write DISPLAY (0x02) = 0
``set_display_on``           0x29   Write DISPLAY = 1
``set_tear_off``             0x34   Write TE_CTRL (0x10) = 0
``set_tear_on``              0x35   Write TE_CTRL = {bit 0 of the parameter, 1}
``set_tear_scanline``        0x44   Write TE_LINE (0x11) = {first parameter, second parameter},
                                    missing bytes as zero
``set_column_address``       0x2A   ``dcs_valid`` with the parameters
``set_page_address``         0x2B   ``dcs_valid`` with the parameters
``set_pixel_format``         0x3A   ``dcs_valid`` with the parameter
``read_memory_start``        0x2E   ``dcs_valid``, command mode only
``read_memory_continue``     0x3E   ``dcs_valid``, command mode only
``write_memory_start``       0x2C   Payload words of kind 1, or ``dcs_valid`` with no parameters
                                    when the packet carries no pixel bytes
``write_memory_continue``    0x3C   Payload words of kind 2, or ``dcs_valid`` as for 0x2C
============================ ====== ==============================================================

A DCS read (0x06) of ``get_power_mode`` (0x0A) or ``get_pixel_format`` (0x0C) gives a read
request of POWER_MODE (0x21) or PIXEL_FORMAT (0x13) with form 1. ``get_scanline`` (0x45)
gives a read of SCANLINE (0x20) with form 2. ``read_memory_start`` and
``read_memory_continue`` go to ``mem_cmd`` on ``dcs_valid``. Any other DCS read gives a
read request with form 3 and address 0.

Order and latency
-----------------

The table gives the number of clock edges from the edge that registers a word from
``word_data`` to the edge that sets the output, in a burst without gaps.

================================================= ===== ============================================
Output                                            Edges Counted from the word that holds
================================================= ===== ============================================
``link_vss``, ``link_line``, ``vid_line_start``   3     The first header byte
``pay_*`` and generic long write commands         4     The first byte of that payload word
DCS long write commands and ERROR[10]             4     The first byte of the last four-byte group
                                                        of the body, counted from the header offset
Commands of short packets                         5     The first header byte
Other error pulses                                4     The first header byte, or for a cut packet
                                                        the last byte of the burst
================================================= ===== ============================================

Short packets wait one clock longer than long ones. With these latencies the
``cmd_*``, ``dcs_*``, ``maxret_*`` and ``pay_*`` outputs of one packet never overlap those
of the next, and every command and payload word leaves in packet order. A
``set_column_address`` that is followed at once by a ``write_memory_start`` therefore
reaches ``mem_cmd`` before the first pixel word. The ``cmd_*`` port carries at most one
command per clock. ``vid_line_start`` leads the packet's first payload word by at least two
clocks, so the slot allocation, which comes one clock after ``vid_line_start``, arrives
before the first pixel.

Errors
------

===== ===================================================================================
Bit   Pulsed when
===== ===================================================================================
8     A header had a single-bit error and was corrected
9     A header had an uncorrectable error. The rest of the burst is discarded.
10    An accepted long packet ended with a wrong CRC
11    A VC 0 packet had a data type that the parser does not use
12    A packet had a VC other than 0
13    The burst ended inside a header, inside a body or right after a long header
15    A pixel stream or VSS arrived in command mode, or a memory command in video mode
===== ===================================================================================

Cut packets
-----------

A burst that ends inside a packet sets ERROR[13] once for that packet. If pixel bytes of
the packet are missing, the last payload word that was sent carries ``pay_last`` and
``pay_cut``. If only CRC bytes are missing, the pixels are complete, so the last word has
``pay_last`` without ``pay_cut``. A long packet whose header ends exactly at the end of the
burst is dropped with ERROR[13] and gives no ``vid_line_start``. A cut DCS long write is
not applied. A cut generic long write keeps the writes it has sent and drops an unpaired
last byte, because that byte's high byte never arrived. A memory write cut before its first
pixel byte sends nothing.

A pixel stream with a word count of 0 is accepted and its CRC is checked, but it gives no
``vid_line_start`` and no payload word.

Reset
-----

Every flop is reset asynchronously by ``rst_n``, and the unit has no reset sequence, so any
assertion of ``rst_n`` is long enough. While ``rst_n`` is low, every output is low and the
words at the inputs are ignored. The first word after reset is taken as byte 0 of a burst.

Size and timing
---------------

Synthesized for the slow corner (1.08 V, 125 C) at the 9.624 ns byte clock, the parser has
about 2,550 cells, of which 601 are flops. The loop from one header to the next runs
through the header select, the ECC correction and the length decode in one clock.
``pkt_ecc`` takes the parity trees out of this loop. It registers the syndromes of all four
header positions of the next word pair one clock ahead, so the loop only selects a 6-bit
syndrome. Synthesized against a 6.6 ns clock at the same corner, with the byte clock's
0.29 ns uncertainty and a 5% derate, every path of the parser has about 6.1 ns of logic or
less, within the 6.5 ns that a byte clock path may use.

The stages load through clock gates. The input and held words are gated by their valid bits,
the header fields and the step word by ``step_valid``, the two walkers by ``b_step``, the
stage C fields by ``b_header``, ``data_emit`` and a CRC step, and the CRC state and long-write
parameters by ``c_feed_valid``. The output fields are gated by ``c_word_valid``, by a record
or long-write end, or by a register write, so they hold between packets and are defined only
with their valid bits. Every enable is a register or one or two gates of logic. Synthesized in
the chip, 556 of the parser's 636 flops are behind a gate.

Verification
------------

The unit test ``tests/unit/pkt_parse_tb.sv`` contains its own reference parser. It builds
random bursts of every packet type, predicts every output, drives the bursts and compares
each output as it appears. It checks packet order across the command and payload ports,
the latencies of the table above, that ``vid_line_start`` comes before the first pixel, and
the number of pulses on each error bit. Its phases cover the following cases:

* every body length from 0 to 13 at every header offset, each followed at once by a short
  packet
* runs of 64 short packets, one per clock
* every single-bit header error and random double-bit errors
* a burst cut at every byte, from every start offset
* random bursts with ECC and CRC errors, VC errors, unknown types and cuts, in both modes
* gaps in ``word_valid``, ``burst_end`` up to five cycles after the last word, early
  ``burst_start`` and bursts closed only by the next burst
* bursts while ``cfg_valid`` is low

Run it from the repository root with ``tests/unit/run_unit.sh parser``, or with the other unit
tests by ``make unit``.

The build takes about 20 seconds and the run less than one. The run ends with
``pkt_parse_tb PASS`` or ``pkt_parse_tb FAIL``, and an assertion of the parser itself stops
it with an error. Use another ``+seed`` for other random bursts.
