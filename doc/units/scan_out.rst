Scan-out
========

The scan-out takes finished lines out of the line store, carries them as pixel pairs
through an asynchronous FIFO into the pixel clock, and drives the panel. In video mode
it keeps the panel's frame locked to the incoming frame, so that every panel line shows
the link line that arrived ``LINE_DELAY`` lines earlier. In command mode it shows the
eleven rows of the frame memory at a programmed position on a background colour.

.. list-table:: Modules
   :header-rows: 1
   :widths: 18 14 68

   * - Module
     - Clock
     - Contents
   * - ``scan_out``
     - both
     - group top, the three panel event crossings, the mode synchronizer
   * - ``so_reader``
     - ``byte_clk``
     - link line counter, slot table, line reader on port P2, pixel-pair unpacker,
       background lines
   * - ``so_fifo``
     - both
     - ``SO_FIFO_DEPTH`` entries of 51 bits, Gray pointers, the link between the two
       resets
   * - ``so_timing``
     - ``pix_clk``
     - panel timing generator, two pixels a clock
   * - ``so_output``
     - ``pix_clk``
     - held mode, line alignment, underrun handling, output polarity, output registers,
       tearing effect, scan line

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``byte_clk``, ``byte_rst_n``
     - in
     - byte
     - byte clock and its reset
   * - ``pix_clk``, ``pix_rst_n``
     - in
     - pixel
     - pixel clock and its reset
   * - ``pix_por_rst_n``
     - in
     - pixel
     - chip reset of the pixel domain, from ``rst_n`` alone, for the polarity synchronizers and
       flops and the DE and sync output registers (``por_rst_n`` in ``so_output``)
   * - ``polarity[2:0]``
     - in
     - escape
     - ``POLARITY`` from the register unit, synchronized in ``so_output``
   * - ``scan_en``
     - in
     -
     - test enable of the clock gates
   * - ``cfg_byte``, ``cfg_byte_valid``
     - in
     - byte
     - byte-domain shadow, used once valid is high. Its ``cmd_mode`` is ``mode_byte``.
   * - ``cfg_pix``, ``cfg_pix_valid``
     - in
     - pixel
     - pixel-domain shadow, used once valid is high
   * - ``link_vss``
     - in
     - byte
     - VSS accepted
   * - ``link_line``
     - in
     - byte
     - VSS, VSE or HSS accepted
   * - ``vid_line_start``
     - in
     - byte
     - pixel-stream packet header accepted, at least one cycle after its ``link_line``
   * - ``vid_alloc_valid``, ``vid_alloc_ok``, ``vid_alloc_slot[3:0]``
     - out
     - byte
     - answer one cycle after ``vid_line_start``, with the slot to write or ``ok`` low
   * - ``vid_line_end``, ``vid_line_ok``
     - in
     - byte
     - last word of the packet written, ``ok`` high for a full-length packet
   * - ``p2_req``, ``p2_addr[12:0]``
     - out
     - byte
     - read request, held with its address until ``p2_gnt``
   * - ``p2_gnt``, ``p2_rvalid``, ``p2_rdata[63:0]``
     - in
     - byte
     - grant, and the read data in request order
   * - ``lcd_de``, ``lcd_hsync``, ``lcd_vsync``
     - out
     - pixel
     - panel timing, polarity from ``POLARITY``, registered
   * - ``lcd_rgb[47:0]``
     - out
     - pixel
     - ``[23:0]`` first pixel, ``[47:24]`` second, each R[23:16] G[15:8] B[7:0],
       registered, zero outside DE
   * - ``te``
     - out
     - pixel
     - tearing effect, active high, registered in step with the panel outputs
   * - ``underrun``
     - out
     - pixel
     - one-clock pulse, STATUS[0]
   * - ``line_dropped``
     - out
     - byte
     - one-clock pulse for each refused packet, STATUS[1]
   * - ``line_replaced``
     - out
     - byte
     - one-clock pulse for each background line sent in place of a line, STATUS[2]
   * - ``scanline[11:0]``
     - out
     - pixel
     - current panel line, 0 at the first active line
   * - ``mode_byte``
     - out
     - byte
     - mode applied by the pixel side, after ``u_mode_sync``
   * - ``mode_reader``
     - out
     - byte
     - the reader's registered copy of ``mode_byte``, one clock later, for the packet layer's
       mode check

Video mode
----------

Line numbers
~~~~~~~~~~~~

``link_vss`` sets the link line counter to 0 and every further ``link_line`` adds one.
A pixel-stream packet that starts in link line *n* carries active line
*k* = *n* − (``V_SYNC`` + ``V_BACK``). Lost, dropped and cut lines still count, because
the number comes from the link lines and not from the packets.

On ``vid_line_start`` the reader takes the lowest free of the eleven slots and answers
in the next cycle. Each slot holds a valid bit, a complete bit, a two-bit frame tag and
the line number. Slot *s* starts at word 720·\ *s*. The packet layer writes the slot,
and ``vid_line_end`` with ``vid_line_ok`` high marks it complete. The reader never reads
a slot before it is complete.

.. list-table:: Packets that are not shown
   :header-rows: 1
   :widths: 55 15 30

   * - Case
     - ``vid_alloc_ok``
     - Flag
   * - no VSS seen since reset, enable or a mode change
     - low
     - none
   * - display off, command mode, configuration not loaded, FIFO link down
     - low
     - none
   * - line number outside 0 to ``V_ACTIVE`` − 1
     - low
     - ``line_dropped``
   * - a second packet in the same link line
     - low
     - ``line_dropped``
   * - no free slot
     - low
     - ``line_dropped``
   * - cut packet (``vid_line_ok`` low), or a new ``vid_line_start`` before its end
     - high
     - slot freed at once, line replaced later
   * - complete after the reader has passed that line
     - high
     - slot freed at once

A cut line is replaced by background and not shown as far as it was written, because
the rest of its slot holds an older line's pixels.

Reading and pixel pairs
~~~~~~~~~~~~~~~~~~~~~~~

The reader takes the lines of one frame in order. It reads line *k* as soon as its slot
is complete and the FIFO has room, and it counts reads in flight as occupied. A line is
⌈``H_ACTIVE``/8⌉ groups of three words. Each group gives four pixel pairs.

.. list-table:: Pairs of one group (line bytes, pixel *x* at bytes 3\ *x* to 3\ *x* + 2, blue first)
   :header-rows: 1
   :widths: 14 36 50

   * - Pair
     - Pixels
     - Source
   * - 0
     - 8\ *g*, 8\ *g* + 1
     - word 0 bits 47:0
   * - 1
     - 8\ *g* + 2, 8\ *g* + 3
     - word 0 bits 63:48, word 1 bits 31:0
   * - 2
     - 8\ *g* + 4, 8\ *g* + 5
     - word 1 bits 63:32, word 2 bits 15:0
   * - 3
     - 8\ *g* + 6, 8\ *g* + 7
     - word 2 bits 63:16, one cycle after word 2

The FIFO takes one pair a cycle, so the reader leaves one cycle free after the grant of
each group's third word. It issues at most three words in four byte clocks, which is one
pair a byte clock, or 1.8 pairs a pixel clock at 125 MHz (1.5 at 103.9 MHz) against one
shown. Read data must return in
request order, and no two words may return in consecutive cycles after a group's third
word. This holds for the line store's fixed latency and is checked by an assertion.

.. list-table:: FIFO entry
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Contents
   * - 50
     - ``odd``
     - bit 0 of the line number, on the first pair of a line
   * - 49
     - ``sof``
     - first pair of line 0
   * - 48
     - ``sol``
     - first pair of every line
   * - 47:24
     - ``pixel1``
     - second pixel of the pair
   * - 23:0
     - ``pixel0``
     - first pixel of the pair

The line number is the reader's ``line_index``, which counts from 0 at the frame's first active
line (the row number in command mode). A background line carries the number of the line it
replaces, and after a skip the reader goes on from the panel's due line, so every line start
carries the number of the panel line that is meant to show it.

A slot is freed when the request for its last word is issued. That request may still
wait for its grant, but a new line is written from its first word on, so its writes
reach that address hundreds of cycles later.

Frame alignment
~~~~~~~~~~~~~~~

When the link line counter reaches ``LINE_DELAY`` the reader sends a frame restart to the
pixel side. The timing generator then jumps to the first line of vertical sync. VSYNC is
asserted from the first clock of that line, and DE is deasserted in that clock if the jump
cuts its pulse. Panel line 0
therefore begins ``V_SYNC`` + ``V_BACK`` panel lines later, and panel line *k* begins with
link line ``V_SYNC`` + ``V_BACK`` + ``LINE_DELAY`` + *k*. DE of panel line 0 is asserted at
the group's outputs 73 to 80 ns after the ``link_line`` of its link line at 125 MHz, and 75
to 82 ns at 103.9 MHz. That is one byte clock for the toggle, two to three pixel clocks of
synchronizer and two clocks of panel timing and output registers. With equal panel and link
line times the restart finds the panel already at that position, and the jump is at most a
few clocks.

The pixel side reports two events back to the reader. The frame event says that panel
line 0 is due and is sent at the start of horizontal blanking in the last line of the
frame. The line event says that line *k* ≥ 1 is due and is sent at the start of
horizontal blanking in line *k* − 1. Both are sent only in frames that a restart began.
The reader counts them to know the line that the panel shows next.

Background lines
~~~~~~~~~~~~~~~~

If line *k* is missing when a later line of the frame is complete, or when the panel
announces line *k*, the reader writes a background line (``cfg_byte.background``, read
as {R, G, B}) into the FIFO in its place and pulses ``line_replaced``. A background
line waits until every read in flight has returned, so the FIFO keeps line order.

If the panel has already passed a line that the reader is still sending, the reader cuts
that line short and goes on with the line that the panel shows next. Lines that the panel
has passed before the reader reached them are skipped. This keeps a long stall on port P2
from costing more than the lines it falls into.

Decision timing
~~~~~~~~~~~~~~~

The reader decides at each line boundary whether to start the next line, skip, send a
background line or switch frames. The loop from ``line_index`` through its compares and the
decision back to ``line_index`` failed by 1.126 ns over 26 logic levels at 8.0 ns in the
placed trial of release 1.1's RTL (run record *Trial of release 1.1's RTL at the 8.0 ns byte
clock*). The compares that the decisions read are therefore registered. They are
``frame_done``, ``rows_done``, ``later_complete``, ``line_index`` ≠ 0 and the two compares
of the panel's due line (``due_at_line``, ``due_after_line``).

A registered compare lags the line it was made for by one clock, so ``settle`` holds every
decision off in the clock after ``line_index`` or ``reader_tag`` changes, and a job keeps
its line. A compare in use has therefore always seen the current line. The panel's due line
and the newest complete lines can still be one byte clock old, which moves a skip, a cut or
a background line one byte clock later than in release 1.x. The current ``due_valid`` is
applied on top of the registered panel compares, so that a restart stops a skip or a cut at
once.

Two compares stay combinational. ``writing_passed`` uses the current ``line_index``, because
a line end is not held back by ``settle``, and an answer one clock old could mark a line
complete that the reader has just passed. Its slot would then stay taken until the frame
changes. ``frame_started`` also stays as it was. The restart compares the link line count
with ``LINE_DELAY`` − 1 before its increment, which keeps the adder out of the restart's
path and sends the restart in the same clock as in release 1.x.

Frame change
~~~~~~~~~~~~

``link_vss`` advances the frame tag, and new lines get the new tag. The reader keeps its
own frame's tag, slots and position until the frame's last line (``V_ACTIVE`` − 1) has
been read or replaced. It then moves to the newest frame, line 0, and frees every slot
of other frames. A frame restart while the reader is still on an older frame makes it
abandon that frame at the end of the line it is reading.

The tag counts frames modulo four. A frame that is cut short by an early VSS can leave
the reader two frames behind, and the reader then moves straight to the newest frame.

The reader holds line 0 of a frame back until that frame's restart has been sent. A
frame cut short before its restart is never shown, and its first line would otherwise
wait in the FIFO with ``sof`` set, where the pixel side would take it for the next
frame's start.

Pixel side
~~~~~~~~~~

The pixel side shows FIFO entries only in data lines. In video mode these are the
active lines of a frame that a restart began. At the first pixel clock of a data line
the FIFO head must be a line start. Each clock of the line then shows one pair.

.. list-table:: Alignment rules
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Action
   * - end of DE
     - discard entries up to the next ``sol``, in video mode up to the next ``sol`` of the
       following panel line
   * - frame restart, and in command mode the start of vertical blanking
     - discard entries up to the next ``sof`` that no earlier seek has stopped on
   * - not in step with the reader
     - discard every entry
   * - data line starts and no line start is at the head
     - underrun
   * - FIFO empty during a data line
     - underrun

An underrun pulses ``underrun`` once, shows background for the rest of the line and
discards every entry that arrives until DE ends. The next line then starts from its own
``sol``. Entries that arrive during horizontal blanking are discarded one a clock, so a line
that arrived late by less than the horizontal blanking costs only itself.

In video mode the seek after DE takes only a ``sol`` whose ``odd`` bit differs from bit 0 of
``line_number``, the panel line that has just ended, and discards any other ``sol`` as it
discards data. In a frame that a restart began, panel line *k* shows the reader's line *k*, so
the two counts agree on every path. The seek for ``sof`` after a restart ignores ``odd``.

The check matters when the byte clock stops while the display is on, which the host must not
do. The event of a line can then reach the reader when that line is nearly over, and the reader
starts the line, cuts it when the next event arrives, and still writes its ``sol`` and the words
in flight after the panel has ended it. The seek discards them, and the next line starts from its
own ``sol`` if that arrives within the horizontal blanking, or is shown as background. A stop
across two line events loses both in the toggle synchronizer, and the reader falls behind the
panel. Until the next restart its lines are then shown as background where their parity does not
match, and whole but on the wrong panel line where a line two lines behind matches it. The single
parity bit guards against the one-line error of a late event, not against any length of stop.

In command mode the seek takes any ``sol``. The pixel side places the rows by ``IMAGE_ROW``,
which it reads from the pixel image at any time rather than counting rows from the ``sof``, so
after a write of ``IMAGE_ROW`` during the image its row numbers and the reader's would differ.
A row that starts late after a stopped byte clock moves the rows below it down a line until the
next vertical blanking.

A panel frame that no restart began, for example after the host has stopped sending
video, shows background without underruns.

The pixel side is in step with the reader from a restart in video mode, or from the start
of vertical blanking in command mode, until the display is switched off, the mode changes,
the configuration is unloaded or the FIFO link drops. While it is out of step it discards
every entry, a frame start included, so nothing left from the old path is shown as the
first line of the new one. The reader starts line 0 only after it has sent the restart,
and its first pair enters the FIFO eight byte clocks later at the earliest, while the
restart and the write pointer cross through synchronizers of the same depth. The restart
therefore always arrives first, also for a line 0 that was complete before it.

Panel timing
------------

The generator counts pixel pairs, so ``H_ACTIVE``, ``H_FRONT``, ``H_SYNC`` and
``H_BACK`` are taken as half their values, and an odd value is rounded down. A line is
active, front porch, sync, back porch. A frame is active lines, front porch, sync, back
porch, so panel line 0 is the first active line and VSYNC lies in the blanking after the
active lines. HSYNC runs on every line. VSYNC changes at the start of a line.

The timing registers are copied at each frame start (the start of line 0). A new timing
therefore takes effect with the next frame and never within one. A restart moves the
position but does not take a new copy. In the clock after a restart the output registers
still hold the old position. The pins show that clock as it is, but ``line_de`` and the
starts of the frame, of horizontal blanking and of vertical blanking are low in it, so the
line logic and the frame and line events never take the old position for the new one. The generator starts at line 0 three clocks after
``cfg_pix_valid`` rises, once the sums of the copied values have settled.

.. list-table:: Output pipeline
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Pixel clocks
   * - position counter to ``lcd_de``, ``lcd_hsync``, ``lcd_vsync``, ``te``
     - 2
   * - FIFO head to ``lcd_rgb``
     - 1, in step with DE
   * - panel line to ``scanline``
     - 2

Output polarity
~~~~~~~~~~~~~~~

The generator's DE, HSYNC and VSYNC are active high. Ahead of its output register each
of them is XORed with its bit of the polarity in use, and the register drives the pad
directly. No gate stands between register and pad, so the clock-to-pad timing and the
skew between ``lcd_rgb``, ``lcd_de`` and the syncs do not depend on the polarity.

Each bit of ``polarity`` crosses through its own two-flop synchronizer
(``g_polarity[i].u_sync``), so a write reaches ``so_output`` within 3 pixel clocks.
``so_output`` takes the synchronized value in every clock of the last line of each frame,
which is the last line of the vertical back porch, and in every clock while
``cfg_pix_valid`` is low. It takes it at no other time, so a write is used from the
next last line on, and of several writes the last one before the end of that line is
used. An output changes to the taken polarity only in a clock in
which it is deasserted and was deasserted in the clock before. A pulse under way
therefore finishes in the old polarity and is followed by at least one clock at the old
deasserted level. The pin then moves once to the new deasserted level, and the next pulse
is whole in the new polarity. No pulse is shortened, split or doubled.

Because each bit is synchronized alone, a write that lands within about 3 pixel clocks
of the end of a last line can reach the outputs bit by bit over two frames. Each output
still switches whole.

.. list-table:: Switch at the pins, for a value taken in the first clock of the last line
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - First clock in the new polarity
   * - ``lcd_de``, ``lcd_vsync``
     - the second clock of the frame's last line, because both are deasserted through the
       vertical back porch. With ``V_BACK`` = 0 the last line is a VSYNC line, and
       ``lcd_vsync`` switches in the second clock of the next frame's line 0.
   * - ``lcd_hsync``
     - the second clock of the frame's last line, because its pulse starts
       ``H_ACTIVE`` / 2 + ``H_FRONT`` / 2 clocks into the line
   * - all three, configuration not loaded
     - the second clock after the take, because the generator holds all three deasserted

The clocks in the table are those of the pins, which lag the position counter by two
pixel clocks. The line logic (the rising edge of DE and the search for the next line
start) reads ``lcd_de``, the registered ``line_de`` in its active-high sense, which keeps
its release 1.0 register and is cleared by ``pix_rst_n``. The pin has its own register,
``panel_de``. Nothing else reads the pin registers. ``te`` is always active high, and
``POLARITY`` does not change it.

Command mode
------------

The store is a frame memory of 11 rows, row *y* at word 720·\ *y*. The panel shows rows 0
to 10 on panel lines ``IMAGE_ROW`` to ``IMAGE_ROW`` + 10 and background on the other
active lines. Rows past the last active line are not shown. The generator runs freely,
and there are no restarts.

When the panel's active lines end (the first line of vertical front porch) the pixel side
sends the frame event to the reader and starts discarding up to the next ``sof``. The
reader cuts short the row that it is reading, starts again at row 0 and reads the rows in
order. Row 0 therefore waits in the FIFO from the vertical blanking on. If no panel line
takes it, because ``IMAGE_ROW`` is at or past ``V_ACTIVE``, it still waits there at the next
vertical blanking, and the discard passes over it to the new row 0. After any reset
the first frame that follows this event is placed correctly. If you switch the display off
or change the mode while row 0 waits, the pixel side discards it with everything else in
the FIFO.

Tearing effect and scan line
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Setting
     - ``te``
   * - ``TE_CTRL[0]`` = 0 or configuration not loaded
     - low
   * - ``TE_LINE`` ≠ 0
     - high for the whole of panel line ``TE_LINE``, from its first clock to the first
       clock of the next line, its DE included, and never high if ``TE_LINE`` is not
       below the total line count
   * - ``TE_LINE`` = 0, ``TE_CTRL[1]`` = 0
     - high on every line from ``V_ACTIVE`` to the last line of the frame
   * - ``TE_LINE`` = 0, ``TE_CTRL[1]`` = 1
     - high whenever DE is deasserted
   * - configuration loaded, until the generator starts
     - as on a blanking line, so high for the four clocks before line 0 if ``TE_LINE`` = 0 and
       low otherwise

``TE_LINE`` takes precedence over the mode. Panel lines are numbered from the first active
line (0) to the last line of the vertical back porch. A line starts in the clock in which
DE is asserted, and on a blanking line in the same position, ``H_SYNC`` / 2 + ``H_BACK`` /
2 clocks after HSYNC is asserted. VSYNC is asserted at the start of line ``V_ACTIVE`` +
``V_FRONT``. ``te`` is registered in step with DE, so it changes in the same clock as DE
at the start of a line. ``scanline`` is the panel line counter, 0 while the configuration
is not loaded.

Display off and unloaded configuration
--------------------------------------

With ``DISPLAY[0]`` = 0 the reader is idle and port P2 sees no request, the slot table is
held empty, and every active pixel shows the background colour. A display off takes effect at the
end of the panel line in progress, so no line is cut: the pixel side keeps the display on while
DE is high and reports its state to the byte side through a two-flop synchronizer
(``panel_on``), and the reader goes on filling the FIFO until that state falls, about three byte
clocks after the line ends. Release 1.x switched the display off at once, which cut the line in
progress into image and background wherever the switch fell inside a line. When the display is
switched on, the video path starts with the next VSS and the command path with the next
vertical blanking. Until ``cfg_byte_valid`` is high the reader is idle and refuses every
packet without a flag. Until ``cfg_pix_valid`` is high DE, HSYNC and VSYNC stay at the
deasserted level of ``POLARITY``, and ``te`` and RGB stay low. A change of ``MODE[0]`` is
held to the end of the line in the same way, as given in section Mode changes.

Mode changes
------------

From release 2.2.1 a change of ``MODE[0]`` waits for the end of the active line in progress,
as a display off does, and both domains take it from the pixel side. Release 2.2 applied it
at once in each domain, each from its own copy of the register, which cut the line in
progress into image and background.

``so_output`` keeps the applied mode in ``mode_reg``, cleared by ``pix_rst_n``. In every
pixel clock it takes ``mode_applied``, which is ``mode_reg`` while DE is high and
``cfg_pix.cmd_mode`` while DE is low. A change that arrives during DE therefore waits, and
one that arrives with DE low is applied in the clock in which it arrives. DE here is the
timing generator's, one pixel clock ahead of the ``lcd_de`` pin. The byte side follows
``mode_reg`` as a level. ``u_mode_sync``, a two-flop synchronizer on ``byte_clk`` cleared by
``byte_rst_n``, drives ``mode_byte``, which ``dsirx_core`` puts in place of
``cfg_byte.cmd_mode`` in the reader's configuration. The reader registers it in its own
``mode_reg``, which leaves ``so_reader`` as ``mode_held`` and the group as ``mode_reader``, and
the packet layer's configuration carries that copy, one byte clock behind ``mode_byte``. The byte-domain copy of ``MODE[0]`` still travels in
the byte image, but nothing reads it.

.. list-table:: Loads that decide the path
   :header-rows: 1
   :widths: 22 12 40 26

   * - Module
     - Clock
     - Load
     - Mode read
   * - ``so_output``
     - pixel
     - mode compare (``mode_applied`` = ``mode_reg``), video and command decodes
     - ``mode_applied``
   * - ``so_reader``
     - byte
     - mode compare (``reinit``, ``mode_byte`` against its ``mode_reg``), video and command
       decodes
     - ``mode_byte``
   * - ``pkt_parse``
     - byte
     - which packets the mode allows (``violation``)
     - ``mode_reader``

The compare fails in exactly one pixel clock, the one in which the new value is applied. That
clock drops ``enabled``, so the pixel side leaves step and restarts its path as in release
2.2. The reader sees ``mode_byte`` change two to three byte clocks later, runs one clock of
``reinit`` and restarts its own path. The packet layer changes its check at the end of that
clock. The table follows a change that arrives during a line, with *m* the last pixel clock of
DE and *b* the first byte clock in which ``mode_byte`` holds the new value.

.. list-table:: Change during a line
   :header-rows: 1
   :widths: 26 74

   * - Clock
     - Action
   * - pixel clocks up to *m*
     - ``cfg_pix.cmd_mode`` holds the new value, ``mode_applied`` the old one. The line is shown
       whole in the old mode, and the packet layer checks the old mode.
   * - pixel *m* + 1
     - DE is low, so ``mode_applied`` takes the new value and ``enabled`` is low. At the end of
       the clock ``mode_reg`` takes the new value and ``synced``, ``restart_pending`` and
       ``frame_restarted`` clear. The pin shows the line's last pair in this clock.
   * - pixel *m* + 2 on
     - the pixel side runs in the new mode, out of step, and discards every FIFO entry
   * - byte *b*, 2 to 3 clocks after the end of *m* + 1
     - the reader's ``reinit`` is high for one clock. It frees every slot, clears the frame
       tags, returns the line index to its idle value and sets ``drain``, so reads still in
       flight are discarded. The packet layer still checks the old mode. At the end of the
       clock ``mode_reader`` takes the new value.
   * - byte *b* + 1 on
     - the reader runs in the new mode and the packet layer checks it

When ``mode_reg`` changes the FIFO still holds entries of the old path, up to its depth, and the
reader writes a few more until ``mode_byte`` changes. The pixel side discards all of them, one
a pixel clock, because it is out of step, and the reader discards every word that returns after
its ``reinit``. Nothing of the old path is shown, and the new path starts as follows.

- Video mode. The packet layer refuses a VSS that it checks in clock *b* or earlier with error
  bit 15, so that frame is not shown. It accepts one checked from *b* + 1 on, and ``link_vss``
  leaves it at least three byte clocks after the check, so the reader, already in video mode,
  takes that VSS and sends the frame restart at link line ``LINE_DELAY``. That frame is the
  first shown, whole from panel line 0. The restart moves the timing generator from wherever it
  ran in command mode to the first line of vertical sync, so the panel sees one frame of
  irregular length before it, and a line in progress at the restart ends early, DE included.
  Until the restart the panel shows background without underruns.
- Command mode. The pixel side starts its path at the next start of vertical blanking (the first
  line of the vertical front porch) and sends the frame event, and the reader then reads rows 0
  to 10. The frame after that vertical blanking is the first shown, whole. Until then the active
  lines show background without underruns. The reader takes the first 2 × ``SO_FIFO_DEPTH``
  pixels of row 0 at that vertical blanking, from the store as it stands, which at first holds
  what the video path left. A row written after the reader has begun it shows old and then new
  pixels on that frame.

A change applied in the very clock in which vertical blanking starts waits for the next one,
because ``enabled`` is low in that clock and no frame event is sent. The panel shows background
without underruns until then.

The mode and the frame event cross into ``byte_clk`` through separate synchronizers, and the
mode's path may take up to the 8.0 ns bound of the crossing and resolve a byte clock late. The
reader is in command mode only from *b* + 1 and clears ``command_restart`` while it is not, so an
event that arrives in clock *b* or earlier would be lost, and the image rows of the next frame
would underrun. To avoid this the pixel side holds the command path's frame event until
``mode_reg`` has kept its value for four pixel clocks (``mode_age``). A vertical blanking that
starts sooner sets ``frame_waiting``, and the event leaves in the fourth clock, still in the
first line of the front porch. The event's toggle therefore flips at least four pixel clocks
(51.9 ns at 77.0 MHz) after ``mode_reg``. The byte side has captured the mode 8.0 ns plus at
most two byte clocks after ``mode_reg`` changed (27.2 ns at 103.9 MHz), and a toggle that flips
after that capture reaches the reader at least one byte clock after ``mode_byte``, when the
reader has left its ``reinit`` clock. Every change applied one clock or more before vertical
blanking starts is therefore shown from the frame after that vertical blanking, whole and
without underruns. The pixel side still starts its own path, the search for ``sof``, in the
first clock of vertical blanking.

A frame restart that reaches the pixel side after it has applied command mode is ignored,
because ``restart`` is ``restart_in`` gated by ``video``, so the timing generator does not
move. ``te`` and ``scanline`` come from the timing generator and the pixel image alone, so they
run on unchanged across a change. After a switch to video they move with the generator at the
first restart.

After a switch to video a ``link_vss`` never meets the reader's ``reinit`` clock, because the
packet layer refuses every VSS that it checks up to clock *b*. After a switch to command mode a
VSS accepted before the check changed can reach the reader in that clock or later, and it is
ignored there as in command mode. In a ``reinit`` clock for another reason (display on, the FIFO
link coming up, the first image) ``link_vss`` finds ``video`` low, so it clears the link line
count but leaves ``frame_sync`` clear, and video starts with the next VSS.

``reinit`` clears ``writing_valid``, so the ``vid_line_end`` of a packet whose slot it freed
neither completes nor frees a slot. The packet layer still writes the rest of that packet into
the slot. A later line can take the slot only after this packet has ended, because a line start
is held until the previous line has ended, and it is written from its first word. After a
switch to command mode the slot's words are a row of the frame memory, and the rest of the line
lands in that row ahead of any memory write that follows it on the link.

.. list-table:: Cases
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - write that arrives in the last clock of DE
     - as in the table above, with *m* the arrival clock. The last pair is shown in the old mode.
       A write that arrives one clock later, with DE low, gives the same outcome in the same
       clocks.
   * - two writes within one line
     - only the value that ``cfg_pix`` holds in the first clock with DE low is applied, so two
       changes act as the last one
   * - write back to the old value within the line
     - ``mode_reg`` keeps its value and ``enabled`` stays high. Neither domain restarts, and the
       packet layer never changes its check.
   * - change with the display off
     - the timing generator runs, so the change still waits for the end of the line and the
       byte side and the packet layer follow it. Nothing changes on the panel. When the display
       is switched on, the new mode's path starts with the next VSS or the next vertical
       blanking.
   * - display off, change, rows written, display on
     - the reader reads nothing while the display is off. Both images leave the register unit
       in the same escape clock when no other transfer is in flight. The byte image arrives
       within 3 byte clocks, and a frame event needs at least 2 pixel clocks for the pixel
       image, one for the toggle and 2 byte clocks for the synchronizer. The reader is therefore
       running in command mode when the event of the next vertical blanking arrives, and the
       frame after it is whole, from the rows as written.
   * - change before ``cfg_pix_valid``
     - ``cfg_pix`` and ``mode_reg`` hold 0 and DE is low, so the byte side works in video mode
       whatever the register holds. The first image is applied in the clock in which it
       arrives, one clock before ``cfg_pix_valid`` rises, and ``mode_byte`` follows two to three
       byte clocks later and ``mode_reader`` one clock after it. Before ``cfg_byte_valid`` the
       packet layer drops every packet without a flag, whatever its mode.
   * - byte soft reset, change pending
     - the pixel side is not reset and applies the change at the end of the line. ``mode_byte``
       and ``mode_reader`` are 0 during the reset and take ``mode_reg`` two and three byte clocks
       after the reset ends, before the byte image arrives. The byte side then starts in the mode
       applied at that time and follows a later change as usual. The FIFO link drop restarts
       both paths as for any byte reset.
   * - pixel soft reset, change pending
     - ``mode_reg`` and ``cfg_pix`` clear at once, and ``mode_byte`` goes to 0 two to three byte
       clocks later. The reader reinitializes, and the packet layer checks video mode for the
       length of the reset and until the byte side has followed the new image. ``MODE`` keeps
       the written value, so the full image that follows the reset carries it. That image is
       applied in the clock in which it arrives, because DE is low until the generator runs, and
       the byte side follows it two to three byte clocks later. The pending change therefore
       takes effect when the image arrives.
   * - chip reset, DCS ``soft_reset`` or reset trigger, change pending
     - ``MODE`` returns to 0 and the change is lost. Both sides start in video mode.
   * - byte soft reset in command mode, display on
     - ``mode_byte`` returns to 1 two byte clocks after the reset ends and ``mode_reader`` one
       clock later, before ``cfg_byte_valid`` rises, so memory writes are taken from the first
       cycle after the image has arrived. The reader is in command mode once it runs again, and
       the rows return with the next vertical blanking, as after any byte reset.
   * - pixel soft reset in command mode
     - ``mode_byte`` falls to 0 for the reset and returns to 1 after the image has arrived, and
       the reader reinitializes at each change. Memory writes and read-back in between are
       refused with error bit 15. The rows return with the vertical blanking of the first frame
       after the reset.
   * - ULPS with ``byte_clk`` stopped, change pending
     - the pixel side applies the change at the end of the line. ``mode_byte`` keeps the old
       value while the clock is stopped and takes the applied mode two to three byte clocks after
       the clock restarts. The reader then reinitializes and the packet layer checks the new
       mode from the next clock.
   * - ``MODE[0]`` set to 0 by LPDT in ULPS, then HS video
     - the pixel image needs no byte clock, so the pixel side switches to video at the end of
       its line and shows background. The packet layer follows within four byte clocks of the HS
       clock's start, the reader takes the first VSS of the HS video, and that frame is shown
       whole.
   * - write and its reverse a few byte clocks apart
     - if the two values merge in the HS register image or in one pixel image transfer, nothing
       changes, as for the write back above. Otherwise each value is applied at the first pixel
       clock with DE low after it arrives, and one replaced before then is never applied. Which
       of these happens is not defined. Each application restarts the pixel side, and
       ``mode_byte`` follows the level, so the reader restarts with it and both domains end in
       the last value.

FIFO
----

The FIFO holds ``SO_FIFO_DEPTH`` entries (16, or 32 after the size decision) in
registers written by ``byte_clk``, one clock gate per entry. Its pointers cross in Gray
code through ``sync_ff``. The write side exports the synchronized read pointer, and the
reader counts its free room against the entries that it has reserved for reads in flight.

Refill loop
~~~~~~~~~~~

An entry that the pixel side takes is replaced after the loop below. The FIFO must
hold at least as many entries as the panel takes during one loop.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Byte clocks
     - Pixel clocks
   * - read pointer synchronizer, with the phase between the clocks
     - 3
     -
   * - Gray to binary register
     - 1
     -
   * - room check and request register
     - 1
     -
   * - cycle lost to port P0
     - 1
     -
   * - line store read
     - 5
     -
   * - unpacker and FIFO write, one more for a group's last pair
     - 2
     -
   * - write pointer synchronizer, with the phase
     -
     - 3
   * - total
     - 13 (125 ns at 103.9 MHz)
     - 8.7 + 3 = 11.7

The loop is longest at the slowest byte clock, 12 pixel clocks at 103.9 MHz against 10.2 at
125 MHz. A group's third word reserves two entries at once, so 13 entries must be in the loop
while the panel takes one each clock. A depth of 16 leaves 3 entries. In the unit testbench
with a 9.624 ns byte clock, the lowest fill during shown lines of 1920 pixels was 7 of 16 with
every cycle granted and 6 of 16 with port P2 granted only every other cycle (22 and 23 of 32
at depth 32). With every other cycle at 103.9 MHz the reader delivers exactly one pair a pixel
clock, so the FIFO holds its level during DE and refills in horizontal blanking. With an
8.0 ns byte clock the same cases gave 8 and 7 of 16.

Resets
------

``byte_rst_n`` and ``pix_rst_n`` reset their own domains. ``pix_por_rst_n`` clears only
the polarity synchronizers and flops and the output registers of DE and the syncs. The
FIFO links the two domains. Its write side opens only after it has seen the read side
running, and the read side only after it has seen the write side open. A reset of either side therefore clears
both pointers and closes both sides until both are out of reset. Until the link is up
again the pixel side keeps the panel timing running and drives zero RGB on active pixels.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - byte domain
     - slot table, reader and link line counter cleared. The pixel side loses the link,
       stops showing and waits for the next restart. Video returns with the first frame
       whose VSS follows the reset, command mode with the next vertical blanking.
   * - pixel domain
     - panel timing restarts at line 0. ``lcd_rgb`` and ``te`` clear at once. ``lcd_de``,
       ``lcd_hsync`` and ``lcd_vsync`` go to their deasserted level at the next pixel clock
       edge, because the generator's outputs clear and the output registers do not.
       ``cfg_pix_valid`` falls, so ``POLARITY`` is taken in every clock until the image has
       arrived again. The reader sees the link drop, lets its reads in flight return and
       discards them, clears its slot table and waits for the next VSS or frame event. Video
       returns with the next frame.
   * - both
     - as both rows above
   * - chip reset (``pix_por_rst_n`` with both domain resets)
     - as for both domains, and the polarity synchronizers and flops and the output registers
       of DE and the syncs clear at once, so the three outputs are low and then active high
       until ``POLARITY`` is written and taken

A reset of either domain must last at least 60 ns with both clocks running (four pixel
clocks, which covers three cycles of the other clock plus its synchronizer). Every reset
source of the chip is longer. A packet in the first cycle after a byte reset is answered
in the next cycle and refused without a flag. Each side acts on the other side's events
only while the link is up. A pulse that a reset leaves in a crossing arrives together
with the link drop, and at worst moves the panel timing once before it waits for the
next restart.

The output registers of DE and the syncs are not reset by ``pix_rst_n``, whose assertion
is asynchronous to ``pix_clk``. At a pixel soft reset they can sample the generator's
outputs while these clear, so a pulse under way ends at the first pixel clock edge after
the reset asserts or at the next. The polarity flops cannot load a reset value there,
because their synchronizers are cleared by ``rst_n`` alone.

If ``byte_clk`` is stopped while only the pixel domain is reset, the byte side does not
see the reset. The pixel side then reads out the old entries and discards them while it
is out of step, and the pointers agree again.

Limits on register values
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Value
     - Rule
   * - ``H_ACTIVE``
     - 8 to 1920. An even value that is no multiple of 8 works, and the few pairs past
       the line end are discarded.
   * - horizontal blanking
     - at least 40 pixels, which gives a background line for a missing line time to
       reach the FIFO after the panel announces it
   * - link frame
     - longer than ``LINE_DELAY`` link lines, or it sends no restart and is not shown
   * - ``LINE_DELAY``
     - 2 to 8. The store then holds up to ``LINE_DELAY`` + 2 lines of a frame.

Assertions
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Name
     - Rule
   * - ``request_held``
     - a request that was not granted stays with its address
   * - ``one_pair_per_cycle``
     - no read data returns while a group's last pair is written
   * - ``data_was_requested``
     - read data comes only for an outstanding request
   * - ``answer_next_cycle``
     - every ``vid_line_start`` is answered in the next cycle
   * - ``slot_given_free``
     - a slot is given only while it is free
   * - ``compare_sees_line``
     - ``line_index`` and ``reader_tag`` hold their value of the clock before while a decision
       is taken or a job runs
   * - ``write_within_depth``, ``pointers_gray``
     - no write overruns the FIFO, and the write pointer changes one bit at a time
   * - ``pop_only_valid``, ``underrun_only_in_data``
     - the pixel side takes only valid entries, and underruns only while DE is asserted

Unit test
---------

``tests/unit/scan_out_tb.sv`` (``make unit``) runs the scan-out group with a model of port P2
that returns each word 5 byte clocks after its grant, and checks every panel line against the
lines it sent. The reader takes ``mode_byte`` in place of the byte copy of ``MODE[0]``, as in
``dsirx_core``. ``make unit`` runs it with a 9.624 ns byte clock and a 14.44 ns pixel clock.
``+byte_period_ns`` and ``+pix_period_ns`` set either period, for example 8.0 and 12.987 for the
77.0 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test or check
     - What it shows
   * - video alignment
     - panel lines locked to the link lines ``LINE_DELAY`` earlier
   * - background replacement
     - missing and cut lines replaced by background, and refused packets
   * - frame change, last line shown
     - the reader moves to the next frame after its last line
   * - frame cut short by the next VSS
     - a short frame, and frames cut before their restart at several front porches
   * - underrun recovery
     - an underrun costs only its own line
   * - byte clock stopped
     - the byte clock stopped from panel line 2 and restarted at 15 points, from 24 pixel clocks
       before line 3 ends to 4 clocks after. Lines 4 and 5 must be whole for a restart before
       the end. A later restart loses two line events, and both lines must then be blank. The run fails unless the
       seek met a late ``sol`` of line 3 after its DE at least once.
   * - read stall across a frame start
     - port P2 held from frame 2's last line until panel line 1 of frame 3 has ended, so the
       reader reaches frame 3 late. Lines 0 and 1 must be blank after exactly one skip, and the
       rest of frame 3 and the next two frames must be whole. This is the first test that makes
       the reader skip lines.
   * - read port contention
     - port P2 granted every cycle, every other cycle and three cycles in four, with the lowest
       FIFO fill
   * - full store
     - lines sent eight times faster than the panel shows them, dropped lines and recovery
   * - full-width lines
     - 1920-pixel lines at the panel's own horizontal timing
   * - command mode placement
     - the eleven rows at ``IMAGE_ROW`` on the background
   * - resets of each side
     - byte, pixel and both resets in video mode, and a pixel reset at each byte clock phase
       of a transfer
   * - display off, mode changes
     - the display switched off and on, also while row 0 waits in the FIFO and across a line,
       and mode changes while a frame start waits
   * - tearing effect
     - ``te`` in each mode and on ``TE_LINE``
   * - timing change at the next frame start
     - a new panel timing taken at the next frame start and never within a frame
   * - rows moved into view
     - ``IMAGE_ROW`` held at 14, past the 12 active lines, for two to four frames, then set to 0
       in the last active line, in the front porch and in the vertical sync. The frame after
       that blanking must show row *k* on line *k*.
   * - restart in a line of the free panel
     - with 8.119 ns and 12.988 ns clocks, a pause of 25 to 40 us, then a frame without line 0
       whose restart meets an active line of the free panel, at line delays 6 to 8 and four
       points of the line. Line 0 must be background with one ``line_replaced`` and no
       underrun, and line *k* must show line *k*.
   * - restart at the frame start
     - with 8.451 ns and 14.44 ns clocks, the first frames after bring-up and after a pause of
       20 to 40 us, with the restart moved over every pixel clock of a line around the free
       panel's frame start. Every frame must be whole without underruns. The run fails unless
       a restart met the generator at h 0, v 0.
   * - restart with the reader ahead
     - 16-pixel lines, so that the FIFO holds two whole lines, and frame 3 sent eight times
       faster, so that frame 4's restart meets panel line 2 of frame 3 while the line starts of
       later lines wait in the FIFO. A pause of the pixel clock moves the restart to four points
       of the line. Frame 4 must show line *k* on line *k* with no underrun, and the run fails
       unless the seek for ``sof`` discarded a line start of another line at every point.
   * - compare check
     - in every byte clock of a decision or a job, ``line_index`` and ``reader_tag`` equal those
       of the clock before, and ``panel_past``, ``panel_here`` and ``later_complete`` agree
       with the reader's current state or with that of the clock before. ``frame_done``,
       ``rows_done`` and ``line_allowed`` must agree with the current line. The run fails
       unless skips, background lines, frame switches and cuts were all checked.

The testbench drives the ports that release 1.1 added to ``scan_out`` (``pix_por_rst_n``,
and ``polarity`` tied to 0). The read stall, the compare check and the 8.0 ns run came with
release 2.0's change to the reader, and each new check was seen failing once on a copy of the
RTL with a fault planted by hand.

Size
----

Trial synthesis for the slow corner gives about 5,300 cells, of which 1,623 are
registers (800 of them FIFO entries). The reader is about 2,300 cells, the FIFO 1,700, the
timing generator 1,050 and the output stage 230. The byte clock met its 9.624 ns period in that
trial with 0.9 ns to spare by the synthesis estimate of layout. Release 2.0 adds six registers
for the compares. The ``odd`` bit adds 25 registers, one in each FIFO entry and tag queue entry
and ``job_odd``.
