Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row gives
the failing case, its severity, the fix and the test or run that covers it. Rows R12 to R17 come
from a second reading of the plan against the requirements, and rows from R18 on were found
during the design. Rows from F1 on concern the release 1.1 change, which makes DE and the syncs
programmable active low. Rows from G1 on concern release 2.0, the 8.0 ns byte clock; they come
from working concrete cases through the requirements, the 1.x specification and the 2.0 change
alone. Rows from H1 on concern release 2.1, the clock gates, delay cells and lighter clock tree;
they come from working the cases below through the requirements, the specification and the 2.1
change alone, and from the first layout of the change. Rows from S1 on concern release 2.2, the
spare cells; they come from working the fixes in section Release 2.2 worked fixes through the
requirements, the specification with its spare plan and the spare list of the layout, twice (on
the first layout with spares and on the release layout), and from the first layouts of the
change. Rows from E1 on concern release 2.2.1, the metal-only change of
``MODE[0]``: E1 to E5 were found in the plan of the change, and E6 to E15 by working the cases of
section Release 2.2.1 cases through the requirements, the 2.2 specification and the change's own
specification alone. Rows from W1 on concern release 3.0, the 77.0 MHz pixel clock: W1 to W5 were
found in the plan of the release, W6 and W7 by the locked bench and the review of row E6 at the
grade's clocks, and the rows after them by working the cases of section Release 3.0 cases
through the requirements, the 2.2.1 specification and the 3.0 change alone. Rows from P1 on
concern release 3.0.1: P1 to P7 are release 3.0's faults found at its ports, and the rows after
them come from working the cases of section Release 3.0.1 cases through the requirements, the
specification and the 3.0.1 changes alone. Rows from Q1 on concern release 3.0.2: Q1 to Q3 are
release 3.0.1's faults found at its ports, and Q4 its area and one run's time.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - LP traffic needed the byte clock: at power-up the byte domain never leaves reset, so LPDT
       register writes and a read before turnaround got no answer.
     - serious
     - LPDT packets are parsed in the escape domain; shadows load from a held transfer copy;
       the front-end model stops ``BYTE_CLK`` in LP and ULPS.
     - bench run ``lpdt``
   * - R2
     - Window and format commands reached the byte domain late, so the first bytes of a
       following ``write_memory_start`` used the old window.
     - serious
     - pixel format, window and pointers live in the byte domain, written in packet order.
     - bench run ``command``
   * - R3
     - Command-mode pixels were packed relative to each window, so windows overwrote each other
       and read-back and scan-out disagreed.
     - serious
     - command mode uses the video slot layout, pixel (x, y) at word 720y + floor(3x/8).
     - bench run ``command``
   * - R4
     - P1 lost words when P2 took its bank, because P1 has one request register.
     - serious
     - P0 and P1 share the top priority; an assertion checks that P1 is never refused.
     - bench run ``command``, line-store unit test, assertion in ``ls_xbar``
   * - R5
     - A FIFO of 8 to 11 entries underruns; the refill loop is about 12 pixel clocks.
     - serious
     - minimum depth 12, so the depth is 16 or 32.
     - bench run ``workload`` (``underrun_cycles`` 0)
   * - R6
     - A line never written stalled the reader and blanked the display.
     - serious
     - slots carry their line number; a missing line is replaced by background.
     - bench run ``frame``
   * - R7
     - The FIFO stream was never realigned to the panel's line start after a reset or underrun.
     - serious
     - start-of-line and start-of-frame flags; the pixel side discards to the next start of
       line at each rise of DE.
     - bench run ``resets``
   * - R8
     - DCS soft_reset erased the calibrated delay codes.
     - serious
     - calibrated codes are cleared only by ``rst_n``.
     - bench run ``calibration``
   * - R9
     - The floorplan did not fit the core.
     - serious
     - the spine is what the columns leave; 300 um front end; the first global route must show
       the spine and channel mouths under 60%. The trial floorplan failed at 124%, so the core
       was sized for 52% (2086.56 um), the channels narrowed to 90 um and every unit fenced.
       At RTL freeze the core became 2026.08 um and the spine's units got a fill of their own.
     - flow stage ``groute``: spine 49.7%, mouths 46.7 to 51.6% (``runs/flow_floorplan_v2.rst``);
       with the frozen core 52.9% and 48.6 to 57.4% (``runs/flow_core_freeze.rst``)
   * - R10
     - The panel run did not fit the east half of the north edge.
     - serious
     - panel run split 12 north, 21 east, 19 south; ``pix_clk`` at the middle of the north edge.
     - pad list and the floorplan check
   * - R11
     - SRAM DIN and BM hold of 1.05 ns would cost about 2,000 delay cells.
     - minor
     - SRAM clock pins tapped early; the lead came out at 0.79 to 1.14 ns (slow) because the
       address pins need 1.48 ns of hold.
     - hold at both corners on the bank interface after the tree: 891 hold cells on the SRAM
       inputs, against 7,211 with the SRAMs on the balanced tree (``runs/backend_route.rst``)
   * - R12
     - The last panel line of each frame was lost: with reset values, line 1079 is shown from
       link line 1111, exactly when the next VSS arrives and the plan freed the old frame.
     - serious
     - slots carry a frame tag; the reader finishes the old frame before it switches.
     - bench run ``frame``
   * - R13
     - Back-to-back HS register writes (one per byte clock) overflow any FIFO into the 20 MHz
       escape domain.
     - serious
     - a byte-domain register image with a dirty bit per register merges the writes.
     - bench run ``registers`` (64 writes in one burst)
   * - R14
     - A window one pixel wide needs two word writes per pixel, more than P1 can make.
     - serious
     - window start and width must be multiples of 8 pixels; other windows are rejected.
     - bench run ``command``
   * - R15
     - A pixel-domain reset in command mode left the picture shifted vertically for good.
     - serious
     - in command mode each panel frame start restarts the reader at row 0, and the pixel side
       discards to the start-of-frame flag.
     - bench run ``resets``
   * - R16
     - After a reset of one domain nothing reloaded that domain's copy of the registers.
     - serious
     - a full configuration image is sent whenever a domain leaves reset; the domain waits for
       it.
     - bench run ``resets``
   * - R17
     - LPDT settings made before the HS clock starts could arrive after the first burst.
     - serious
     - every transfer carries the full image, so pending settings merge; the host waits 1 us
       from HS clock start to its first burst.
     - bench run ``lpdt``
   * - R18
     - The edge between HS-zero and the ones of a calibration preamble is one bit away from the
       sync byte, so a one-bit-tolerant search took a calibration burst for data.
     - serious
     - the search runs behind the newest raw bytes and checks them for the preamble first
       (R23 extends this to every bit offset).
     - lane unit test, bench run ``calibration``
   * - R19
     - Raw bytes left from before HS entry can match sync or the calibration preamble.
     - serious
     - the search starts only after a byte of HS-zero.
     - lane unit test
   * - R20
     - The LP-01, LP-00 inside an escape entry on lane 0 looks like an HS request, so every LPDT
       command set the SoT sync error bit.
     - minor
     - a lane enters HS only from LP-11, LP-01, LP-00 and waits for LP-11 after any other state.
     - lane unit test, bench run ``workload`` (error register clear)
   * - R21
     - The scan stitcher sorted its serpentine with the wrong key order, so the chains ran 3.4 to
       3.9 m of wire up and down the spine and filled it at the first global route.
     - serious
     - the chains are sorted by row first and carry 0.20 m.
     - ``runs/flow_floorplan_v2.rst``
   * - R22
     - The front end's view had no supply pins, so the grid could not reach it and its current
       could not be counted for the IR drop.
     - minor
     - VDD and VSS stripes on Metal5 in the view, crossed by the TopMetal1 straps.
     - sign-off ``macros``, ``grid`` and ``ir``
   * - R23
     - The bench's offset run showed that a calibration preamble was checked only in the two
       newest raw bytes. At bit offsets 1, 6 and 7 a preamble with one wrong bit, and at offsets
       2 to 5 even a clean one, was missed, and the edge after HS-zero was taken for a sync.
     - serious
     - the search runs two bytes behind, and the preamble is found at each of the eight offsets of
       the four newest raw bytes as a byte of zeros and sixteen bits with at most one zero. Each
       lane's data path gains one byte clock.
     - bench run ``calibration`` (bit offsets 0 to 7), lane unit test
   * - F1
     - A change was taken at the frame start and DE switched in its first deasserted clock, so
       the ``lcd_de`` pin did not move at the end of line 0's DE pulse and stayed at the old
       asserted level through blanking, 1040 clocks instead of 960. A restart that cut line 0's
       DE, and a pixel soft reset with a change pending, did the same.
     - serious
     - the value is taken in every clock of the frame's last line and while no configuration is
       loaded. An output switches only in a clock in which it is deasserted and was deasserted
       in the clock before, so an old pulse ends at the old deasserted level for at least one
       clock before the pin moves.
     - bench run ``registers``, pulse widths, periods and counts around each change
   * - F2
     - DCS ``soft_reset`` and the reset trigger restored ``POLARITY`` to 0, so an active-low
       panel saw its syncs and DE asserted for a frame or more, before the host could write the
       register again.
     - serious
     - only ``rst_n`` clears ``POLARITY``, as it alone clears the calibrated delay codes.
     - bench run ``resets``, DCS ``soft_reset`` with active low programmed
   * - F3
     - A host that never writes 0x22 does not see release 1.0 exactly. At a pixel soft reset DE
       and the syncs end at the next pixel clock edge instead of at once.
     - minor
     - none in the design, because the output registers must keep their value through a soft
       reset to show the deasserted level of active low. *Kathmandu-DSIRX interface*, section
       Panel outputs in reset, states the difference, up to 14.44 ns.
     - panel monitor rule of the bench for release 1.1, bench run ``resets``
   * - F4
     - The output registers and polarity flops are not reset by ``pix_rst_n``, whose assertion
       is asynchronous to ``pix_clk``, so their inputs change between edges at a pixel soft
       reset. A take at that instant could load the shadow's reset value 0.
     - minor
     - the value comes from the register unit through synchronizers that only ``rst_n`` clears,
       so a take at the reset instant loads the programmed value. A pulse under way when a pixel
       soft reset asserts can still end at that pixel clock edge or the next, which
       *Kathmandu-DSIRX interface*, section Panel outputs in reset, gives as a known limitation.
     - bench runs ``resets`` and ``reset_random``
   * - F5
     - The rules for ``te``, the line start, ``SCANLINE`` and the assertions were written against
       pin levels ("DE rises", "``te`` high whenever DE is low"), which turn around when a bit
       of ``POLARITY`` is set.
     - minor
     - the documents state them with the asserted and deasserted levels of the internal
       active-high signals. ``te`` is always active high and ``POLARITY`` does not change it.
     - bench run ``registers``, pixels and ``te`` checked with each value of ``POLARITY``
   * - F6
     - ``POLARITY`` could be written in the first escape clock after the release of ``rst_n``,
       against the rule of release 1.0, in which each domain leaves reset two of its own clock
       edges after release and HS writes are taken only once the byte image has arrived.
     - minor
     - the documents give the rule of release 1.0 for ``POLARITY`` as for every register.
     - bench run ``resets``, an access right after each reset
   * - F7
     - The scan chains were said to be unchanged, but the ECO adds 22 flip-flops to them, and
       the new reset synchronizer had no stated behaviour in ``test_mode``.
     - minor
     - the specification gives the chain lengths of the ECO layout (2215, 2215, 2219 and 2233)
       and the synchronizer's bypass, by which it follows the ``rst_n`` pad in ``test_mode``.
     - ``check-scan`` and the chain items of the floorplan check, on the ECO layout
   * - F8
     - The take at the generator's first start was not defined, and an image that loaded in the
       same clock as a take had no outcome.
     - minor
     - the value is taken in the last line of each frame and in every clock while no
       configuration is loaded, and ``POLARITY`` no longer travels in the image.
     - bench runs ``registers`` and ``resets``
   * - G1
     - ``set_display_off`` inside an active line showed that line as image followed by
       background. The bench's ``command`` run failed at pixel periods of 15.0, 17.37 (2.0's
       ratio) and 18.0 ns, and passed at 14.44 ns only because the switch fell in blanking.
     - serious
     - a display off takes effect at the end of the panel line in progress: the pixel side keeps
       the display on while DE is high and the reader keeps filling the FIFO until it sees that
       state fall (commit f9a2d90).
     - scan-out unit test, display switched at eight points of a line in both modes; bench run
       ``command`` at 14.44 and 17.37 ns
   * - G2
     - The runs at 17.37 ns keep 1.x's byte-to-escape ratio, so the escape-domain crossings,
       register transfers and soft-reset stretches were never simulated at 2.0's clocks.
     - serious
     - the front end's model takes ``+byte_period_ns``, and the targets check runs the bench at a
       byte clock of 8.0 ns with the 14.44 ns pixel and 50 ns escape clocks.
     - ``make check-targets``, runs at 2.0's clocks
   * - G3
     - Shift-mode hold on ``rst_n`` could be left unmet once hold repair keeps a setup margin
       on the 8.0 ns ``rst_n`` bound.
     - serious
     - none needed: hold repair pads the shift mode downstream of the bound, and the lock keeps
       ``rst_n``'s hold check in shift mode, so it is not declared static. The routed layout of
       commit 86d0ab8 meets shift hold (+0.096 ns fast) with ``rst_n`` at 7.500 ns.
     - sign-off's slack group in both modes; ``make check-scan``
   * - G4
     - The SRAM's Liberty gives ``A_DOUT`` a capacitance limit of 6.4e-14 pF, so repair puts two
       or three buffers (about 0.35 ns) into the read path.
     - minor
     - tried without buffers (read nets kept untouched): the byte clock's worst path moved into
       the packet parser at +0.054 ns and the hold cells did not fall, so the buffers stay. The
       DOUT path passes with them (+0.535 ns routed, commit 86d0ab8).
     - sign-off's slack and electrical groups (``A_DOUT`` under ``[[timing.macro_pin]]``)
   * - G5
     - The hold cells grew from 1,358 in 1.x to about 3,000, which raises utilization.
     - minor
     - the count is broken down in the run record: 1,273 in chains that end at SRAM pins, the
       rest mostly the shift mode's reset and chain inputs; utilization is held by its check.
     - ``make check-util``; run record *Release 2.0 RTL changes and closure at 8.0 ns*
   * - G6
     - Host rules counted in byte clocks get shorter in time: sync within 64 byte clocks of LP-00
       is 512 ns at 1.0 Gbps against 616 ns at 831 Mbps.
     - minor
     - the specification's host requirements give each such rule in ns at both rates.
     - lane unit test (sync time-out in byte clocks)
   * - G7
     - The delay-code registers run on an early branch, about 1.45 ns ahead of the leaves, which
       in scan shift puts them beside flops on late leaves, and the chain lengths of 2.0 were not
       stated.
     - minor
     - sign-off then failed the shift mode's port skew (1.451 ns against 1.2 ns), so the tap may
       lead the byte tree's mean by at most 1.0 ns (commit 69f515f); shift hold is repaired by
       the flow, and the specification gives the chain lengths as the flow builds them.
     - sign-off's clocks group; ``make check-scan``
   * - G8
     - The change gave no sign-off figures: slow-corner hold, shift-mode timing, IR drop and EM
       at 125 MHz.
     - minor
     - the release run signs off both corners and both modes with IR drop and EM.
     - run record *Release 2.0 sign-off run*
   * - H1
     - Shift mode times ``rst_n`` against the scan clock, and through the bypassed reset
       synchronizers it now reaches the reset term of 30 new gate enables. Hold repair padded
       ``rst_n`` for those pins, which pushed its functional 8.0 ns bound at the byte reset
       synchronizer to -0.224 ns (slow), with the synchronizer's first stage placed in the
       north-east and rst_n crossing the core twice.
     - serious
     - shift mode leaves out ``rst_n``'s hold at the gates' enables alone, because ``scan_en``
       holds every gate open there; the reset synchronizers are placed with the lanes, the
       nearest rows to the ``rst_n`` pad. The bound then reads +1.002 ns at slow.
     - unit test ``shift_gate_tb`` (the gate passes the clock for any enable while its test
       enable is high, and fails with it low); sign-off's slack and exceptions groups
   * - H2
     - The ECO round's hold repair keeps no setup margin, and one delay cell adds 0.33 to 0.71 ns
       at the slow corner, which could eat the ``rst_n`` bound or a byte path.
     - minor
     - none needed: sign-off reads +0.479 ns of setup at slow after the round, with the
       asynchronous group at +1.002 ns.
     - sign-off's slack group; ``make check-targets``
   * - H3
     - A clock gate (``sg13g2_slgcp_1``, drive 1) that drives its registers with no buffer gives
       0.163 ns of slew at 23 fF at slow, over the tree's 0.13 ns aim.
     - minor
     - none needed: the worst clock slew is 82 ps at the typical corner against 150 ps, and no
       pin is over its Liberty slew limit at any corner.
     - sign-off's clocks group
   * - H4
     - The lanes' raw byte register now clocks behind a gate, which takes 0.1 to 0.2 ns from its
       hold against the front end's bytes (+0.897 ns at fast in 2.0).
     - minor
     - none needed: the byte clock's worst hold at fast is +0.127 ns over every endpoint, these
       included.
     - sign-off's slack group
   * - S1
     - Every escape-domain spare flip-flop took the reset of most escape flip-flops, which is the
       read handshake's (``esc_rst_n`` held while the byte clock is stopped). A register bit built
       from one loses an LPDT write made with the HS clock stopped, and a byte soft reset clears
       it.
     - serious
     - each spare flip-flop takes its domain's synchronizer output after the test bypass
       (``byte_rst_n``, ``esc_rst_n``, ``pix_rst_n``), the reset of the domain's registers.
     - ``make check-floorplan`` (reset pins on a synchronizer's output) and its broken case
       ``spare_c14_flop_0``; second review pass, case (b)
   * - S2
     - Clusters took the domain of most flip-flops within reach, so no pixel spare flip-flop lay
       within 150 um of the scan-out's ``mode_reg`` (253 um), and 227 pixel and 225 escape
       flip-flops had no spare of their own domain within reach.
     - minor
     - a cluster's second flip-flop goes to the domain that then gains most flip-flops with a
       spare of their domain within reach: 12 byte, 4 escape and 1 pixel flip-flop are left,
       all beside the strips, the farthest 169.5 um away.
     - the spare stage's report; second review pass, cases (a) and (d)
   * - S3
     - The reach held for the cells placed before the spares only. Repair, the tree and the ECO
       round put 25 buffers in the strips beside the columns, up to 399 um from a cluster.
     - minor
     - the reach is kept over the free rows too, sampled every 5 um, with strip clusters where a
       full one does not fit: 0 of 40,036 logic cells beyond 150 um, the farthest 143.0 um.
     - ``make check-targets`` (spare reach) on the final layout; ``make spare-report``
   * - S4
     - Eight clusters in the rows between the SRAM columns and the core's south edge were cut
       off from VDD: the grid draws no Metal1 rails there.
     - serious
     - clusters lie only on rows with rails along both edges, found by query.
     - the flow's grid check before detailed routing; sign-off's grid group
   * - S5
     - A cluster over the lane 2 delay-code registers pushed them off their places beside the
       front end's pins, which took 0.25 ns from the codes' 2.96 ns output budget.
     - serious
     - clusters keep 10 um from the registers that drive the front end's code pins.
     - sign-off's slack group (byte clock +0.528 ns at slow on the development layout)
   * - S6
     - The tie nets had their tie cells' names, and the written netlist then held a net and an
       instance of one name, which the netlist reader of the power check refused.
     - serious
     - tie nets end in ``_net``.
     - sign-off's power and parasitics groups
   * - S7
     - A new register bit needs a flip-flop and a multiplexer in the escape domain and a copy in
       the byte register image, so it spans three or four clusters, because each has one MUX2.
     - minor
     - none: the clusters within reach of the register unit hold enough MUX2s together, and the
       integration notes give the count.
     - second review pass, case (b)
   * - S8
     - The mix has no delay cell, so a hold padding of 0.1 ns on an ECO path takes the BUF2s of
       about four clusters.
     - minor
     - none: none of the worked fixes needs hold padding, so the mix stays as planned.
     - second review pass, case (d)
   * - S9
     - A spare flip-flop cannot stand in for a delay-code register: its byte-tree leaf is about
       five buffers after the codes' own branch (0.27 ns over their budget), and code bit 4
       resets to 1.
     - minor
     - none: the integration notes say so, and a fix there keeps the existing registers.
     - second review pass, case (e)
   * - S10
     - The first low tie of each cluster drives 8 inputs, the fanout limit, so a constant taken
       from it breaks the limit.
     - minor
     - the specification and integration notes name the ties with room.
     - ``make check-floorplan`` (tie fanout); sign-off's electrical group
   * - S11
     - About 140 spare flip-flops hang on the clock trees, ungated, and 48 clock buffers drive
       spare flip-flops alone.
     - minor
     - none: the cost is measured, 0.605 mW of sign-off's power for every spare cell together,
       with core power 29.87 mW against the bound of 34.98 mW.
     - ``make check-targets`` (spare cells' power, core power)
   * - S12
     - 987 escape-clock flip-flops of the crossings' held words are on handshake resets, which no
       spare flip-flop shares, so a bit added there from a spare is not cleared with its
       neighbours.
     - minor
     - none in the layout: the integration notes tell a fix to move the spare's reset pin to a
       leaf of that reset net with room (46 of 126 leaf nets drive fewer than 8 pins).
     - second review pass, case (d)
   * - E1
     - The byte side was released by a one-clock drop of the pixel side's display state, sent
       once. A byte soft reset in command mode clears the reader's mode, the byte copy of
       ``MODE[0]`` lands about 175 ns later and no drop follows, so the reader stays in video:
       background and an underrun every frame. The same happens for a ``MODE[0]`` write by LPDT
       with the byte clock stopped in ULPS.
     - serious
     - the byte side follows the pixel side's applied mode as a level, through a two-flop
       synchronizer of byte-domain spare flip-flops on the byte reset (``u_mode_sync``, spares
       ``spare_c49_flop_0`` and ``_1``), sampled again after a byte reset and when the clock
       restarts.
     - ``+test=mode_change``, group resets: a byte soft reset in command mode with the display
       on; ULPS, a ``MODE[0]`` write by LPDT, then HS video
   * - E2
     - The packet parser's mode check read the raw bit. After a switch to command mode in
       mid-line a memory write overwrote the words of the line still shown; after a switch to
       video a VSS sent within the held line was dropped and its frame lost without an error.
     - serious
     - the parser's check takes the applied mode, and a VSS is refused in command mode with error
       bit 15, so an early packet of the new mode is refused and reported.
     - ``+test=mode_change``, group packets: a memory write at once after a switch to command
       mode, a VSS at once after a switch to video
   * - E3
     - A multiplexer ahead of each mode register, as release 2.2's worked fix planned, holds
       nothing: the compare and the decodes read the raw bit, so the line is cut as in 2.2, and
       equivalence against RTL patched the same way still passes.
     - serious
     - the held mode replaces the raw bit at every load that decides the path, and the change
       list moves every functional load of the two register copies, pin by pin.
     - the whole-line check of ``+test=mode_change`` on the patched RTL and the change level's
       final netlist; every group fails on release 2.2's RTL (``make eco-bench-2.2`` at commit c3728f5)
   * - E4
     - Two writes that straddle a line end reach the byte and pixel copies on either side of it,
       so the pixel side switches twice and the reader never restarts.
     - minor
     - covered by E1's level: the reader follows whatever mode the pixel side applies.
     - ``+test=mode_change``, group switches: a write and its reverse a few byte clocks apart at a
       line end
   * - E5
     - ``[frozen] layers`` names the layers whose wires, vias and fill must stay, so listing the
       layers that the change uses fails on the change's own wires.
     - minor
     - the table lists TopMetal1, TopMetal2 and their vias. Metal1 is left out, because each new
       connection lands a Via1 on a cell's Metal1 pin (12 such shapes), which the check counts.
     - sign-off's frozen check on the change level (seen failing with Metal1 listed)
   * - E6
     - A switch to command applied within about three pixel clocks before vertical blanking can
       bring the frame event to the reader in or before its reinit clock. The event is lost, the
       command path starts a frame later and that frame's image rows underrun.
     - minor
     - in 2.2.1 stated in the interface and the scan-out's unit document, because the layout had
       no spare margin for a longer wait. Release 3.0 holds the command path's frame event until
       ``mode_reg`` has kept its value for four pixel clocks (row W7).
     - in 2.2.1 not tested. In 3.0 the grade testbench's run ``mode_before_vb``, with the mode's
       crossing delayed by its 8.0 ns bound and a byte clock, and the scan-out unit test's sweep
   * - E7
     - A VSS accepted in the first clock of video mode could reach the reader in its reinit clock.
     - minor
     - the parser's check takes the reader's registered copy, one byte clock later
       (``spare_c22_buf_0``). A later reading found that ``link_vss`` already lags the check by
       three byte clocks, so the case could not occur; the change costs one byte clock of the
       host's wait.
     - ``+test=mode_change``, group packets
   * - E8
     - The first command frame after a switch shows row 0 mixed when the host writes it after the
       next vertical blanking, because the reader reads the first 32 pixels of row 0 there.
     - serious
     - the interface states the outcome and gives the sequence for a clean first frame: display
       off, the mode change, the rows, display on.
     - ``+test=mode_change``, groups switches and resets, which follow the sequence
   * - E9
     - The interface said a write and its reverse a few byte clocks apart are both applied; they
       can also merge in the register image and change nothing.
     - minor
     - the interface gives both outcomes and tells the host to count on neither.
     - ``+test=mode_change``, group switches, which accepts either
   * - E10
     - The packet parser's unit document and the interface's link table still let a VSS through
       in command mode.
     - minor
     - both documents now refuse it with bit 15.
     - ``+test=mode_change``, group packets
   * - E11
     - The host's wait after a ``MODE[0]`` write left out the parser's own lag.
     - minor
     - the wait table adds it, and the interface gives the host one panel line plus 1 us.
     - the bench's host waits in ``+test=mode_change``
   * - E12
     - The release notes named only the line-end hold. A VSS in command mode is now refused, and
       memory commands are refused until the pixel image has arrived after a pixel soft reset or
       the first ``pix_clk``, which release 2.2 accepted.
     - minor
     - the interface lists every difference from 2.2, and the specification's resets table gives
       the pixel soft reset's byte-side effect.
     - ``+test=mode_change``, group resets (pixel soft reset with a change pending)
   * - E13
     - The first restart of the new video path makes the timing generator jump to vertical sync,
       so the panel sees one frame of irregular length.
     - note
     - stated in the interface, as for a display on or a reset in 2.2.
     - none
   * - E14
     - With ``TE_LINE`` at 0, ``te`` rises at the vertical blanking in which the reader starts row
       0, so a host that writes on ``te`` tears row 0.
     - note
     - the interface tells the host to set ``TE_LINE`` to ``IMAGE_ROW`` + 11 or later.
     - none
   * - E15
     - The scan-out document was silent on a frame restart after command mode is applied, on
       ``te`` and ``scanline`` across a change, on the depth of the event crossings and on a video
       line still being written when the reader restarts.
     - note
     - each outcome is stated in the scan-out's unit document.
     - none
   * - W1
     - During a burst P0 writes a word every second byte clock and can hold P2 to one grant in two,
       0.667 pixel pairs per byte clock. At 900 Mbps P2 delivers 75.0 Mpairs/s against the 77.0
       that WUXGA takes in DE, so the FIFO empties about 8 us into every line.
     - serious
     - WUXGA needs at least 924 Mbps per lane (a 115.5 MHz byte clock), a host requirement stated
       in the specification and derived from P2's share.
     - grade testbench run ``wuxga_p2_half``: P2 forced to one grant in two at 8.0 ns, no
       underrun; fails on a reader that idles after each group's third read
   * - W2
     - A register stage that delays DE, the syncs and RGB but not ``te`` makes ``te`` rise a clock
       before DE on ``TE_LINE``; a stage after the polarity inversion or outside the pixel reset
       changes the deasserted level at a pixel soft reset.
     - serious
     - no stage was added: the trial met the pixel clock with +1.404 ns on the decode tree, and
       +2.265 ns once the spares kept off it, so the outputs keep release 2.2.1's registers.
     - the locked bench's ``te`` and reset checks at 12.987 ns (``latency``, ``resets``,
       ``reset_sweep``)
   * - W3
     - The FIFO refill loop was given as 10 byte clocks; the specification's own table gives 13,
       so 11 pixel clocks and 12 entries at 77.0 MHz.
     - minor
     - the specification works the loop again with reads in flight counted: 12 entries at
       125 MHz and 13 at the 115.5 MHz floor, so the depth of 16 keeps 3 to 4 to spare.
     - the specification's refill table; the workload and ``wuxga_video`` at the grade's clocks
   * - W4
     - ``te`` had no budget: its required arrival falls from 10.007 to 8.597 ns, with its pad about
       2 mm from the pixel side on the west edge.
     - minor
     - budget row in the specification.
     - sign-off's port slack on ``te``
   * - W5
     - The panel window assumes a 50% duty cycle at the ``pix_clk`` pad; a 45/55 clock moves the
       falling edge of ``lcd_clk`` by 0.65 ns, half the setup margin.
     - minor
     - the specification requires 45% to 55% and gives the margins at each end.
     - the panel window table in the specification
   * - W6
     - The locked bench at 12.987 and 8.0 ns failed ``link`` and ``frame`` on 2.2.1's RTL and on
       2.2's. ``link``: a lane took a byte left from before HS entry for HS-zero and a near match
       behind it for sync (row R19's guard of one zero byte). ``frame``: after a stopped byte
       clock the reader started a line as the panel ended it, and the pixel side took that late
       line start for the next line's.
     - serious
     - both are design faults. The sync search starts after two raw bytes of zeros, and the host
       sends at least three bytes of HS-zero. Each line start carries its line's parity, and in
       video mode the pixel side takes only the next panel line's start.
     - the locked bench's ``link`` and ``frame`` at 12.987 ns; the scan-out unit test's stopped
       byte clock case
   * - W7
     - Row E6's lost frame event needs the mode's crossing to take its 8.0 ns bound and resolve a
       byte clock late, so no simulation without delays shows it.
     - serious
     - the pixel side holds the command path's frame event until ``mode_reg`` has kept its value
       for four pixel clocks, at least 51.9 ns, against at most 27.2 ns for the byte side to take
       the mode.
     - grade testbench run ``mode_before_vb`` with the crossing delayed by 8.0 ns and a byte clock,
       which fails on 2.2.1's scan-out; the scan-out unit test's sweep
   * - W8
     - The window was given as plus and minus 3.49 ns, which holds only at a 50% duty cycle. At the
       45% to 55% that the specification allows it is plus and minus 2.84 ns, and the margins at
       45% and 55% are the 50% figures moved by the edge, not timed.
     - minor
     - the specification gives both windows and says that the duty-cycle rows are derived. Sign-off
       keeps its two modes, whose names are fixed, so no mode times the skewed waveforms.
     - the panel window table in the specification; not timed
   * - W9
     - The documents quoted the best figures of the first layout, while the worst output of a
       later layout was about 0.4 ns lower, so the duty-cycle table was optimistic.
     - minor
     - the budget and duty-cycle tables give the release run's worst figure of each group.
     - the release run's timing reports
   * - W10
     - At 125 MHz the refill loop is 11.01 pixel clocks, so it needs 13 entries and leaves 3, not
       4. At 900 Mbps the FIFO runs empty about 2.2 us into a line, not 8 us, because the entries
       in flight leave about 4.3 visible. The scan-out read load is the rate during DE, not an
       average over the frame.
     - minor
     - the three figures are corrected in the specification.
     - the specification's refill and read-share tables
   * - W11
     - A byte clock stopped with the display on across two line events loses both, and the line
       parity cannot tell a line two lines behind from the right one, so lines can be shown whole
       on the wrong panel line until the next restart. The scan-out document said they show as
       background.
     - minor
     - stated in the scan-out's unit document. The host requirements forbid the stop, and the
       single bit guards against the one-line error of a late event.
     - the scan-out unit test's stopped byte clock case covers one late event; two lost events
       are not tested
   * - W12
     - The release notes left out two behaviour changes: three bytes of HS-zero and the late line
       start no longer shown. The lanes' unit document still said one byte of zeros.
     - minor
     - both changes are in the interface's release notes, and the lanes' document gives the
       two-byte guard and its reason.
     - the locked bench's ``link`` run at 12.987 ns with seed 1, which fails without the guard; no
       unit case reproduces the late lane
   * - W13
     - DCS ``soft_reset`` and the reset trigger return the timing registers to their 1080p values,
       so a WUXGA panel gets 1080p frames until the host writes them again.
     - minor
     - stated at DCS ``soft_reset`` in the interface: the host must write the timing registers
       again, as after power-up.
     - not tested at WUXGA timing
   * - W14
     - The delay-code registers' input paths lose about 1.35 ns to the earlier tap, and no figure
       was given for them.
     - note
     - the byte clock's worst setup covers those inputs, and the clock tree step reports both
       figures for each lane.
     - sign-off's setup at slow for the byte clock
   * - P1
     - A burst whose lane 1, 2 or 3 carries sync, 0xFF and a byte starting with three ones (a
       generic short write of 0xFF, a word count with 0xFF in its low byte) matched a calibration
       preamble with its fourth bit wrong. The lane swept its code, the packets were lost and
       error bit 15 followed.
     - serious
     - lanes 1 to 3 take a match for a preamble only when lane 0, whose first byte is never 0xFF
       in legal traffic, has found one too, and otherwise take the sync they held.
     - grade run ``hs_short_ff``; the lane unit test's phases 0xFF after sync and pattern after 0xFF
   * - P2
     - After ``IMAGE_ROW`` moved from past the active lines into view, the next frame showed row 0
       twice, because row 0's stale first pairs stayed in the FIFO and the reader finished the row
       it was reading before it began again.
     - serious
     - the sof seek passes over a head that an earlier seek stopped on, and the reader cuts the
       row in progress at the frame event.
     - scan-out unit test, rows moved into view from past the active lines
   * - P3
     - In the clock after a restart, the pixel side took the timing generator's registered DE fall
       and frame start of the position before the jump for the new frame's, so a restart that met
       a free-running panel lost or shifted lines.
     - serious
     - the generator masks its frame, line and blanking events and a line DE for the clock after
       a restart, and the pixel side's line logic reads them.
     - scan-out unit test, restart in a line of the free panel and restart near its frame start
   * - P4
     - Merged HS register writes drained lowest address first, so with a transfer in flight a
       legal window move by generic writes was checked in the wrong order and rejected.
     - serious
     - the image drains in the order of each register's first write since its last transfer.
     - escape unit test, window moves in the host's order and drain order of merged HS writes
   * - P5
     - A byte soft reset cleared the SRAM pin registers asynchronously at an escape clock edge while
       the SRAM ran, and the calibrated codes loaded from state that the reset cleared.
     - serious
     - the byte soft reset asserts on a byte clock edge, the synchronized request turns the SRAM
       enables off and holds the code loads one edge earlier, and the other SRAM pin registers
       have no reset. The pixel soft reset stays asynchronous: it does not clear the inputs of the
       polarity synchronizers, the interface states the panel outputs' one-clock uncertainty,
       and the locked bench expects RGB and ``te`` to clear as it asserts.
     - grade run ``soft_reset_sram``; the line-store unit test's resets inside a cycle
   * - P6
     - ``STATUS[4]`` came from the level of the lanes' failed bits through an edge detector, so a
       second failure set nothing and a byte soft reset set it.
     - minor
     - each lane pulses once for each calibration without a passing code.
     - grade run ``cal_fail_status``; the lane unit test's failure events
   * - P7
     - The register image's copy range ended below ``MAX_RETURN``, so a size set by HS never
       reached the register, and the first image after a byte reset brought the old size back.
     - serious
     - the copy range takes ``MAX_RETURN``.
     - grade run ``max_return_hs``; escape unit test, copies of every byte-domain setting
   * - P8
     - A lane that waits for lane 0 delivers its first byte a clock after lane 0's. With another
       lane more than two byte clocks (17 to 23 bits) ahead, the merger's four-deep FIFO
       overflowed, a byte was lost and error bit 15 set.
     - minor
     - none: the spread lies beyond the 16 bit times that the interface allows. The lanes'
       document states the limit.
     - lane unit test, widest spread with a waiting lane (two byte clocks at every common bit
       offset); beyond that the case was simulated only in the review
   * - P9
     - Lane 0 takes a sync with one wrong bit, followed by a data identifier with one zero bit (such
       as virtual channel 3 with RGB888) and a byte starting with three ones, for a preamble with
       one wrong bit, and the burst is lost.
     - serious
     - lane 0 takes a match whose zero lies in bits 5 to 12 only once lane 3 has matched a
       preamble of its own, which lane 3's first byte, the ECC, never makes in a data burst, and
       holds its sync meanwhile. A match whose zero byte starts after a sync found in the same
       clock is no preamble on any lane. A check of lane 0's pattern alone was tried first and
       dropped: pixel data after the data identifier can copy the pattern.
     - lane unit test, sync bit 6 wrong before ``set_maximum_return_packet_size`` on channels 3
       and 0 and before RGB888 on channel 3 with first bytes 0x17, 0x57, 0x97 and 0xD7, with
       calibration on and off, a lane waiting for lane 0 while lane 0 waits for lane 3 at the
       widest spread, and calibrations at a poor lane 0 code
   * - P10
     - An HS generic long write of both window registers at once is split into two entries and
       checked one half at a time against the other's old value, where the same write by LPDT is
       checked as a pair.
     - minor
     - not mended in this release: its cause, the split of a double write, predates release 3.0's
       faults. The escape document states it.
     - traced in the RTL only
   * - P11
     - The interface's mode-change wait counted only writes of the same burst ahead of ``MODE``,
       but copies and writes left from an earlier burst also wait ahead of it.
     - minor
     - the image drains ``MODE`` ahead of every other entry, so the wait of release 3.0 holds
       whatever else waits (row Q3).
     - grade run ``mode_wait_hs``; escape unit test, ``MODE`` after a long write
   * - P12
     - With the byte clock stopped, the run flag falls four escape clocks after the soft-reset
       flop, where the documents said three.
     - minor
     - the specification's reset table and the escape document give four.
     - the escape unit test's byte soft reset; worked in the RTL
   * - Q1
     - With a lane 1, 2 or 3 waiting for lane 0 and lane 0 16 bit times after the first lane, the
       first lanes' FIFOs held four bytes for the whole burst. In the clock in which the first lane
       left HS the merger held its pop while another lane still delivered, and counted an
       overflow, although the FIFOs were being cleared in that clock. Error bit 15 followed.
     - serious
     - the merger counts no overflow in the clock that ends a burst. An overflow inside a burst is
       still counted.
     - lane unit test, lanes at 16, 2, 0 and 5 bit times with lane 2 waiting and every exit
       phase, every start and exit clock within 16 bit times with and without a waiting lane, and
       spreads beyond the FIFO
   * - Q2
     - Lane 0 took HS-zero, a sync with its seventh bit wrong and a data identifier with one zero
       for a calibration preamble (row P9).
     - serious
     - as row P9
     - as row P9
   * - Q3
     - The drain order of release 3.0.1 put ``MODE`` behind every entry written before it, so the
       mode-change wait grew by 200 ns an entry, beyond the figure stated at release 3.0.
     - serious
     - ``MODE`` has a dirty flag of its own and leaves the image first. The other registers keep
       the host's order, which the window rule needs, and the queue has one place fewer.
     - grade run ``mode_wait_hs`` (twelve rounds, memory write one panel line plus 1 us after
       ``MODE``); escape unit test, ``MODE`` after a long write and ``MODE`` and ``DISPLAY`` in one
       write
   * - Q4
     - The mends of release 3.0.1 took the cells to 55.3% of the free core, over 52 +/- 2, and a
       final-netlist run of the targets check over its 40 s.
     - serious
     - the read-back crossing samples the response that ``mem_cmd`` holds until the acknowledge
       returns, in place of a 519-bit copy of its own. The targets check runs the two
       ``reset_random`` seeds as two runs on the netlists.
     - the utilization check of the release run (53.6%), and its targets check's final-netlist
       runs of 16 to 23 s (one timed out while another sign-off run shared the machine)

Release 3.0 cases
-----------------

The 3.0 change was worked through these cases with only the requirements, the 2.2.1
specification and the change's documents and RTL differences: the panel window at both corners
with the pads and the duty cycle, ``te`` on ``TE_LINE``, each soft reset and a chip reset with the
new state (the held frame event and the FIFO's parity bit), the FIFO at P2's worst share at 115.5
and 125 MHz, a WUXGA frame end and VSS with ``LINE_DELAY`` = 4 through a restart, a skipped, a
background and a cut line, a mode change across the held event including a change in the first
clock of vertical blanking, and row E6's window at 103.9 and 125 MHz byte clocks with 69.25 and
77.0 MHz pixel clocks. Those not named in rows W8 to W14 showed no fault. Row E6's fix held in
every pair of clocks, with at least 24.7 ns between the byte side's capture of the mode and the
frame event's toggle.

Three points needed RTL that the differences did not show. The parity compare uses
``line_number``, which changes in the same clock as the timing generator's DE, and the seek runs
only while DE is low, so it always compares with the line that has just ended; this was read in
the RTL and shows no fault. A byte soft reset that ends just before vertical blanking in command
mode, and a switch to video one clock after a command frame event, were not worked to the end;
the bench's ``mode_change`` run covers a byte soft reset in command mode with the display on but
not at that instant.

Release 2.1 cases that hold
---------------------------

The 2.1 change was also worked through these cases, which showed no fault. Each is covered as
shown.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Why it holds
     - Covered by
   * - First HS burst after ULPS exit
     - The lane's gate opens at the first edge after the line leaves LP-11 and the sync search
       starts no earlier than the fifth, so the raw byte and its three older copies are loaded
       first. The merger's entries load with their lane's valid bit, the parser's fields with
       their step or valid bits, and every reader needs those bits.
     - unit test ``gating_tb`` (LP-11 after ULPS); bench runs ``link`` and ``lpdt``
   * - Calibration burst
     - The sweep reads the raw byte, whose gate stays open while the line is out of LP-11, and
       the sweep registers keep release 2.0's gate.
     - bench run ``calibration``
   * - Reset assertion and release with gated clocks
     - Every gated register has an asynchronous reset. The gate cell cannot glitch from its
       enable, and the reset term only opens gates whose registers are held in reset.
     - bench runs ``resets``, ``reset_sweep`` and ``reset_random``
   * - Display off and on at a line's and a frame's edge
     - The display state crosses through the pixel shadow, whose copy loads at the same edges
       as in 2.0.
     - scan-out unit test; bench run ``command``
   * - Scan shift and capture
     - ``scan_en`` is ORed ahead of each gate's latch, so every gated register shifts; capture
       uses the functional enables.
     - ``make check-scan``; unit test ``shift_gate_tb``
   * - Crossings behind a gate
     - A held word changes only after the acknowledge returns, and the copy's enable is the
       signal that toggles the acknowledge, so no request meets a closed gate.
     - sign-off's crossings group; bench run ``registers``
   * - Merger FIFO pointers and lane skew
     - Worked cycle by cycle with one lane two clocks late; entries are written only with their
       lane's valid bit and read only when counted.
     - bench run ``link``; lane unit test
   * - New gate enables at slow
     - The deepest enable is three levels of logic and the reset term, which comes from the
       reset synchronizer a whole cycle earlier.
     - sign-off's slack group (byte clock +0.579 ns at slow)
   * - SRAM input hold at both corners
     - Hold repair pads the SRAM inputs with delay cells, which never land on clock nets.
     - sign-off's slack group; ``make hold-census``

Release 2.2 worked fixes
------------------------

Each fix was worked through the spare plan, with its cells and nets counted against the nearest
cluster of the release layout. Distances are between cell centres, and routing use is the global
route's in the spare report.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Fix
     - Cells, nets and clusters
     - Covered by
   * - ``MODE[0]`` held to the end of the active line
     - Pixel side: a MUX2 ahead of ``mode_reg``, an XOR2, two inverters and an OAI21 that hold
       the display state's line-end stop while a change is pending, in cluster 52, 86 um from
       ``mode_reg`` and 24 um from ``display_reg``, on the pixel tree and ``pix_rst_n``. Byte side:
       a MUX2 at the reader's ``mode_reg`` in cluster 22, 78 um away. The display state's
       crossing carries the hold, so no new crossing is needed. About 3 cut and 14 new nets.
     - second review pass, case (a); the spare report (cluster 22 at 56% on Metal4)
   * - One more register bit, written by DCS, with read-back
     - A flip-flop on ``esc_clk`` and ``esc_rst_n`` with a MUX2 for its write enable (cluster
       74, 24 um), its copy in the byte register image (cluster 77, 91 um) and the read
       multiplexer's term, with the decode shared between the escape and byte parsers over three
       or four clusters.
     - second review pass, case (b); row S1
   * - Data-type decode in the packet layer
     - Seven of a cluster's eleven gates in cluster 50, 72 um from the decoded type, one cut and
       about ten new nets. The one-clock header loop needs the change's own timing sign-off.
     - second review pass, case (c)
   * - A spare flip-flop in each domain
     - 97 byte, 20 escape and 23 pixel spare flip-flops, each on its domain's tree and reset;
       17 logic flip-flops have none of their own domain within 150 um, the farthest 170 um.
     - the spare stage's report; ``make check-floorplan``
   * - A fix beside the guard band
     - Clusters 44 and 53 stand 17 to 56 um from the delay-code registers, outside the guard
       band, so no ECO net has to cross it.
     - ``make check-floorplan`` (no spare in the guard band); second review pass, case (e)

Release 2.2.1 cases
-------------------

The change's specification was worked through these cases, each in both clock domains: a switch
from video to command and back in mid-line, on the last active pixel and in blanking; two writes
within one line and a write back; a change with the display off and with the configuration not
yet valid; a byte soft reset, a pixel soft reset and a chip reset with a change pending; a byte
soft reset in command mode with the display on; ULPS with a change pending; a ``MODE[0]`` write by
LPDT in ULPS followed by HS video; a memory write at once after a switch to command mode; a VSS at
once after a switch to video; and a write and its reverse at a line end. Those not named in rows
E6 to E15 showed no fault.

Release 2.2's worked fix for ``MODE[0]`` planned five gates and a flip-flop in cluster 52 and a
multiplexer in cluster 22, and leaned on the display state's crossing. Row E3 shows that it held
nothing. The change as made takes ten spares: a multiplexer and a buffer in cluster 52 beside the
pixel side's mode register, two flip-flops, two inverters, a NAND2, a multiplexer and a buffer in
cluster 49 beside the packet parser, and a buffer in cluster 22 beside the reader. Its crossing is
new, from the pixel side's ``mode_reg`` into the two spare flip-flops.

Release 3.0.1 cases
-------------------

The 3.0.1 changes were worked through these cases with only the requirements, the
specification and the changes. Lanes: lane skew of up to two byte clocks either way, one wrong
preamble bit on each lane at every offset (1,584 calibrations), lane 0 with two wrong bits, data
that looks like a preamble on lanes 1 to 3 while lane 0 is late (576 bursts simulated), and HS exit
one to four trail bytes after the last data byte. Soft resets: a running, stopping and starting
byte clock, test mode, a chip reset during an access, the escape side's run flag and the image
sent when the domain leaves reset. Register image: a write in the clock in which its entry
leaves, two writes in one clock, and a read or soft reset after writes. Those not named in rows P8
to P12 showed no fault. A waiting lane costs one trail byte at HS exit, and data was lost only with
a single trail byte, far below the D-PHY minimum of about 6.7 byte clocks at 831 Mbps.

A soft reset while the byte clock starts, with an SRAM access in its first clocks, the pixel soft
reset with ``pix_clk`` stopped or starting, DCS ``soft_reset`` from end to end, and whether a
``mem_cmd`` copy can be overtaken by a generic read or dropped by a soft reset in the next packet
were not worked to the end.

Release 3.0.2 cases
-------------------

The 3.0.2 changes were worked through these cases with only the requirements, the
specification and the changes. Merger: lanes within 16 bit times with and without a waiting
lane, HS exit on each lane in different clocks, an overflow inside a burst and trail bytes. Lane
0: every single-bit sync error before every legal data identifier, calibration bursts with one
wrong preamble bit at each position and with a poor lane 0 code, and resets in a burst. HS image:
``MODE`` written before, after and twice among other writes, in the clock that its entry leaves,
and with reads and soft resets pending. Read crossing: a read request, a register read, a soft
reset and a window change while a response crosses. The review found one serious fault, in the
first form of row Q2: lane 0's check of the pattern after its match took an RGB888 stream on
virtual channel 3, whose first payload byte had 0x17 in its six low bits, for a calibration burst
in 32 of 32 simulated bursts, and a poor lane 0 code lost more calibrations than before (43 of 64
against 22 of 64). The lane 3 rule replaced that check, and the lane unit test holds both cases.
Three document points followed: the outcome of a read that meets a crossing response (the newer
response replaces the older), the arrival of an HS write behind the entries ahead of it, and
lane 0's outcome at a poor code. A byte soft reset or an escape reset while a response crosses
was worked in the RTL, not simulated, and timing of the 519-bit crossing from ``mem_cmd`` was left
to sign-off.

