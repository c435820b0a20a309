Kathmandu-DSIRX verification
============================

The chip testbench ``dsirx_tb`` drives ``dsirx_chip`` through its pins, as the instance ``dut``,
and checks what the panel shows and what the registers and DCS reads return. It never reaches
inside the design. A simulation model of the front end stands in for ``u_dphy``, a host model
drives the lanes as a DSI host would, a reference model predicts every displayed pixel and every
read, and a panel checker compares the two on each falling edge of ``lcd_clk``. The bench is
written from *Kathmandu-DSIRX interface*, *Kathmandu-DSIRX specification* and the MIPI DSI and
D-PHY standards.

Bench files
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/dphy_lane_pkg.sv``
     - lane state common to the host and the front-end model: HS byte queues, skew, bit offset,
       passing windows, LP line states, delivery counters
   * - ``views/dphy_fe_model.sv``
     - module ``dphy_fe``, the front end's simulation model, with the pins of its stub
   * - ``tb/dsirx_model_pkg.sv``
     - reference model: register map, ECC, CRC, packets, pixel formats, line-store layout,
       command-mode windows, expected panel pixels, and its self-test
   * - ``tb/dsi_host_pkg.sv``
     - host: HS bursts, LPDT, escape commands, ULPS, bus turnaround and response decoding
   * - ``tb/dsirx_bench_pkg.sv``, ``tb/dsirx_tests.svh``
     - register access, video frames, command-mode tasks and the runs
   * - ``tb/panel_monitor.sv``
     - panel checker
   * - ``tb/dsirx_tb.sv``
     - top: pins, clocks, watchdog, choice of run
   * - ``tb/dphy_loopback_tb.sv``
     - loopback check of the host and the front-end model without the chip
   * - ``tb/run_bench.sh``, ``tests/cases/bench_runs.txt``
     - runs every bench run in Verilator and in the four-state simulator

The tasks and runs are static methods of one class, because Verilator copies a package or
module task into every place that calls it, and the bench grew to 64 MB of C++ that way.

Running the bench
-----------------

Run ``tb/run_bench.sh`` from anywhere in the checkout. It takes the design files from
``design.json``, leaves out the front end's synthesis stub, adds the kit's models of the pads,
cells and SRAM from ``$PDK_ROOT``, builds the bench and runs the loopback check and each line
of ``tests/cases/bench_runs.txt``, first in Verilator and then in the four-state simulator. Give
run names as arguments to run only those, set ``SIMULATORS=verilator`` or
``SIMULATORS=four_state`` to use one simulator, and ``SEED`` for the four-state seed. Logs go
to ``build/tb/logs``, or below ``BENCH_BUILD`` if you set it. Each run prints its steps as it
goes and ends with ``BENCH PASS`` or ``BENCH FAIL``. Add ``+panel_trace`` to a run to print every
panel frame and line with the host frame and line it shows.

A run passes when its last line is ``BENCH PASS`` and no error, failed assertion or crash is
reported. The Verilator runs take about 31 s together, under the 40 s the sign-off allows. The
runs in ``tests/cases/bench_runs.txt`` are the plusargs entries of ``design.json``, and the
bench files for ``design.json`` are, in this order: ``tb/dphy_lane_pkg.sv``,
``tb/dsirx_model_pkg.sv``, ``tb/dsi_host_pkg.sv``, ``tb/dsirx_bench_pkg.sv``,
``views/dphy_fe_model.sv``, ``tb/panel_monitor.sv`` and ``tb/dsirx_tb.sv``, with ``tb`` as
include folder. The model must replace ``views/dphy_fe_stub.sv``, since both define
``dphy_fe``.

Clocks and reset
~~~~~~~~~~~~~~~~

The bench drives ``pix_clk`` at 14.440 ns (or the ``+period_ns`` value, which names the first clock
of ``design.json``) and ``esc_clk`` at 50.0 ns. The front-end model makes ``BYTE_CLK`` at 9.624 ns
while the clock lane is in HS, which is the byte clock of releases 1.0 and 1.1 and the slowest that
release 2.0 accepts. Runs at release 2.0's ratio of byte to pixel clocks stretch the pixel period
instead, as given in section Release 2.0 checks. ``rst_n`` first rises and then falls, so that a
reset which is low from time zero still gives the asynchronous resets an edge, and the panel checker
is armed 100 ns into that reset. A watchdog ends a run after 4 ms.

``scan_en`` and ``scan_in`` stay low. The ``resets`` run raises ``test_mode`` for a while: the
byte and pixel trees then run from ``esc_clk``, the reset synchronizers are bypassed and the soft
resets are masked, so the bench expects every domain to follow ``rst_n`` alone.

Front-end model
---------------

The model reads nothing from its analog pins. It takes one byte per lane from
``dphy_lane_pkg::hs_queue`` on each rising edge of ``BYTE_CLK``, or a random byte when the queue
is empty, and drives it 4.3 ns after the edge.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Package variable
     - Effect
   * - ``clock_hs``
     - ``BYTE_CLK`` runs while it is set; a clock cycle in progress is finished
   * - ``skew[lane]``
     - the lane's bytes arrive 0 to 2 byte clocks late
   * - ``bit_offset[lane]``
     - the serial stream is delayed by 0 to 7 bits, so sync arrives at any offset
   * - ``window_low[lane]``, ``window_high[lane]``
     - while ``LANEn_DLY`` (sampled at the falling edge before) is outside the window, each bit
       that differs from the bit before it is inverted with probability one half, which is how
       a misplaced sampling point fails; runs of equal bits pass
   * - ``host_dp``, ``host_dn``, ``host_drive``
     - LP line states driven by the host, bit 4 for the clock lane
   * - ``line_dp``, ``line_dn``
     - the line states on the LP outputs, written back by the model; on lane 0 the bridge's
       ``LP_TX_DP`` and ``LP_TX_DN`` while ``LP_TX_EN`` is high. Where the host drives lane 0 at
       the same time, a line that either side pulls low reads low, as a contention detector sees it.
   * - ``contention_events``
     - counts times both sides drove lane 0 to different states; a run must end with exactly the
       number it caused on purpose
   * - ``byte_clocks``, ``payload_clocks``
     - byte clocks, and byte clocks in which some lane delivered a pixel payload byte

Host timing
-----------

Every LP state lasts TLPX = 100 ns, the specification's minimum. A run can set ``tlpx_spread``
to lengthen each escape-mode state by a random 0 to ``tlpx_spread``, so that LPDT bytes no longer
arrive on a fixed grid of escape clocks. An HS burst is LP-01, then
LP-00 with 24 bytes of HS-zero, the sync byte 0xB8, the lane's bytes, 8 trail bytes and LP-11
once every lane has delivered its last byte. Byte ``n`` of a burst goes on lane ``n mod 4``, and
every burst ends with an EoT packet unless a run cuts it on purpose. The clock lane starts with
LP-01 and 360 ns of LP-00, and the host waits 1 us before its first burst. A turnaround is LP-10,
LP-00, LP-10 and 400 ns of LP-00, after which the host releases lane 0 and decodes the bridge's
escape sequences until the bridge turns the bus back. After an HS write the host waits 400 ns
plus 200 ns for each register written before a turnaround that reads, as the HS register path
requires. A calibration burst is HS-zero, two bytes of ones and 1,200 bytes of 0xAA. A run can
invert chosen bits of the ones on each lane (``preamble_flip``) and shorten the pattern to 720
bytes, which is still above the 700 byte clocks that the sweep needs.

Reference model
---------------

The model computes the DSI header ECC and corrects one bit or detects two, computes the payload
CRC, builds and parses packets, packs and unpacks the four pixel formats with the expansion of
*Kathmandu-DSIRX interface*, keeps a copy of the registers, and holds the command-mode frame
memory in the line-store layout (pixel (x, y) at line byte 3x, word ``720*y + floor(a/8)``). It
walks windows with wrap, applies the window rule, and returns read-back bytes. For video it
keeps each frame the host sent, with the pixels of every active line and whether the line is
expected on the panel. It gives the level of ``te`` on each panel line from ``TE_CTRL``,
``TE_LINE`` and DE, decides whether sixteen bits after HS-zero make a calibration preamble (at most
one zero), and gives the code a lane calibrates to. Every run starts with the model's self-test,
which checks the ECC against every one- and two-bit error, the CRC against its check value, pixel
round trips, packet parsing, the line-store byte layout, the window rule, a window walk, the
preamble rule and ``te`` in each mode.

Panel check
-----------

The checker samples ``lcd_de``, ``lcd_hsync``, ``lcd_vsync``, ``te`` and ``lcd_rgb`` on the falling
edge of ``lcd_clk``. An unknown control output is an error at any time after the first reset.
Since the panel samples on that edge, ``lcd_de``, the syncs and ``lcd_rgb`` may change only while
``lcd_clk`` is high, that is after its rising edge. A change to all low is allowed at any time,
because every reset is asserted asynchronously.

For frames too long to wait for, such as the reset timing of 1,080 lines at the escape clock's
pace, a run can watch lines without frames: each active line must last ``H_ACTIVE`` / 2 clocks,
each hsync ``H_SYNC`` / 2, each line ``line_clocks`` from DE to DE, every active pixel must show
one given colour, ``lcd_clk`` must have a given period, and ``lcd_vsync`` must stay low.

In video mode each panel frame is matched to a host frame at its first active line, which is due
``LINE_DELAY`` link lines after the host frame's first active line, within one line early and one
and a half lines late. Panel line ``k`` of a matched frame must show active line ``k`` of that host
frame, or the background where the host left the line out or the bridge had to drop it. A panel
frame that matches no host frame must show background. In command mode panel line ``y`` shows
image row ``y - IMAGE_ROW`` where that row exists, and background elsewhere.

A line is judged strictly when checking is on, no disturbance is under way, the line started
after the last settling point, and its frame began after the last frame-level settling point.
Runs mark resets, mode changes and memory writes as disturbances. A strict line must match
pixel for pixel, and its frame is also checked for timing: DE length, hsync length, line period,
vsync length, the active start after hsync, and the number of active lines. Other lines are
judged tolerantly: each must be the expected line, or a prefix of it followed by background or
black, or all background, or a whole line of one of the last three host frames or of the image.
Any line that is shifted within itself fails both ways. A run that waits for a frame also fails
when a line it expected to check was never judged strictly.

While a run has the ``te`` check on, the checker numbers the panel lines from the panel timing,
setting line ``V_ACTIVE`` + ``V_FRONT`` at the rise of ``lcd_vsync`` and counting a line
``H_SYNC`` / 2 + ``H_BACK`` / 2 clocks after each rise of ``lcd_hsync``. It compares ``te`` with
the model's level for that line and ``lcd_de`` on every falling edge of ``lcd_clk``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Run
     - Definition
   * - ``payload_bytes_per_clock``
     - workload
     - three bytes for each pixel shown correctly on a strict line, divided by the byte clocks in
       which the front end delivered that line's payload
   * - ``underrun_cycles``
     - workload
     - pixel clocks with ``lcd_de`` high in which a pixel showed the background where the model
       expected a pixel; the STATUS underrun bit is not used, because a panel with no video yet
       shows background without being wrong
   * - ``read_latency_bank0`` .. ``read_latency_bank7``
     - latency
     - the fields of ``LS_LATENCY_LO`` and ``LS_LATENCY_HI`` after read-back reads that touch every
       bank, with the display off; each must lie between 1 and 6

Runs
----

Every run also checks the ``lcd_clk`` phase of the panel outputs. The last column names the
mutants of the sign-off's mutant check that the run catches among those the bench used to miss,
by their number in its draw; the section on mutants below says what each one breaks.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - Run
     - What it does
     - Design review rows
     - Mutants caught
   * - ``workload``
     - 16 lines of 1920-pixel RGB888 video on four busy lanes with the panel at 69.25 MHz, every
       pixel checked, the two workload figures
     - R5
     - 21
   * - ``latency``
     - command mode, display off, 42 pixels written, read back through turnaround in 63-byte
       parts that touch every bank, the latency figures, returns capped at 64 bytes, a continue
       read after a cut pixel; a byte soft reset with the HS clock stopped, during which
       ``LS_LATENCY`` reads 0, then a read-back and background lines once the clock runs
     -
     - 21, 28
   * - ``calibration``
     - a different window on each lane, codes away from 16 on lanes 0 and 3, checked centres, video
       on the codes, ``CAL_CTRL`` off, recalibration, DCS ``soft_reset`` keeping the codes, a lane
       with no passing code; preambles with bit 0, 3, 7, 8, 12 or 15 wrong on each lane in turn,
       then at bit offsets 1 to 7 one of those bits wrong on one lane and clean preambles on the
       others, each lane's window moved over its code, the codes, ``CAL_STATUS`` and ``ERROR``
       checked against the model; bits 8 and 12 wrong on lane 2, which keeps its code and
       reports bits 0 and 15 while the others calibrate; video on the new codes
     - R8, R18, R23
     - 21
   * - ``link``
     - the four pixel formats, lane skew up to two byte clocks, sync at every bit offset with a
       one-bit error, SoT error reported, RGB565 at the full link rate on 1920-pixel lines
     - R5, R19
     - 21
   * - ``frame``
     - ``LINE_DELAY`` 8 with 16 active lines, so the last lines show after the next VSS; corrected,
       dropped and CRC-failed headers, a missing line, a store overflow, a cut burst, virtual
       channel 1, an underrun forced by stopping the HS clock, each followed by a clean frame
     - R6, R7, R12
     - 21
   * - ``command``
     - the visible image written in RGB565 during scan-out, two windows in RGB888 and RGB666,
       read-back of a third window across both, the window rule and the narrowest window, pixel
       streams refused, DCS reads, a pending read replaced, display off and on, LPDT memory
       writes refused, then window, format and pixels in one burst; last, 32-pixel lines with
       image rows 6 to 10 below the last active line, each frame starting again at row 0
     - R2, R3, R4, R14
     - 0, 21
   * - ``lpdt``
     - long and short packets back to back in one LPDT, generic long writes of one to four
       registers, an odd last byte and DCS long writes, with every escape state 100 to 150 ns,
       all read back; configuration and register reads by LPDT with ``BYTE_CLK`` stopped, window
       and format by LPDT before the clock starts, a burst exactly 1 us after it, read-back,
       video, ULPS; the host driving lane 0 against the bridge's answer, which must let go within
       four escape clocks and report bit 7, then acknowledge
     - R1, R17
     - 6, 11, 13, 21
   * - ``registers``
     - every reset value, 64 HS register writes in one burst read back, an odd long write,
       read-only registers; ``te`` against the model for two frames in each setting: off, mode 0,
       mode 1, ``TE_LINE`` set by DCS to an active line in mode 1, the vsync line, the last line
       and one past it, ``TE_LINE`` written as 0x1003, off and on again; an error report
       followed by a plain acknowledge, a pending read answered before the errors, and an
       unknown DCS read behind ten register writes with the turnaround swept over its arrival in
       10 ns steps, each error reported exactly once
     - R13
     - 11, 21, 99
   * - ``resets``
     - calibration away from the reset code, pixel, byte and both soft resets in mid-line,
       DCS ``soft_reset`` and the reset trigger restoring the registers and keeping the codes,
       a pixel and a byte soft reset in mid-frame in command mode, a window kept through a byte
       soft reset, ``rst_n`` clearing the codes; then test mode: outputs low during ``rst_n``, the
       panel starting within 1 us of its release, reset timing at 50 ns a clock, a background set
       by LPDT, ``SOFT_RESET`` 3 in mid-line changing nothing, a second ``rst_n``; back in
       functional mode, calibration and a checked frame
     - R7, R8, R15, R16
     - 16, 21, 30
   * - ``reset_sweep``
     - ``rst_n`` of 200 ns in mid-burst, followed by a burst and by an LPDT read in the first
       cycle after it; soft resets followed by a write 0 to 1.65 us later; a pixel soft reset
       swept over the transfer of a background write in steps of one escape clock; ``rst_n``
       swept over a register write's transfer; the panel checked against the registers each time;
       an LPDT read left pending across ``rst_n``, then an acknowledge; a byte soft reset swept
       over the transfer of a background write in steps of one escape clock, each followed by a
       frame whose missing line must show the new background
     - R16
     - 21
   * - ``reset_random``
     - three rounds of random packets, LPDT writes and pauses, with one reset of a random kind at
       a random point, then the configuration restored and a video frame checked; seeds 1 and 7
     -
     - 21

Rows R9, R10 and R11 are layout and timing findings, which the flow covers.

Rules the bench follows where the specification is open
-------------------------------------------------------

* Read-back bytes follow ``PIXEL_FORMAT`` as the command-mode section of the specification gives
  them, and a read that ends inside a pixel skips the rest of that pixel. The interface's table
  says R, G, B per pixel, which holds for 24 and 18 bits only.
* A line cut by a byte-domain reset may end in black (``000000``), the blank level.
* "Releases the lane at once" after contention means within four escape clocks (200 ns) of the
  host's conflicting state: two for the line synchronizer, two mismatching samples, and the pin
  flop changes at the edge that sees the second. The host makes its conflict 20 ns into a state
  that the bridge drives high.
* An error that reaches the registers while the bridge chooses its answer must be reported
  exactly once, in that answer or in the next.
* With ``test_mode`` high and ``scan_en`` low the panel must start within 1 us of ``rst_n``
  rising (the first configuration image takes a few escape clocks), run the register timing with
  ``lcd_clk`` at the escape clock's period, and ignore ``SOFT_RESET``.

Results against the RTL of release 1.0
---------------------------------------

All 12 runs of the release 1.0 bench pass in both simulators on the RTL of release 1.0, and the
loopback check passes too. The Verilator runs took 31.2 s together on a loaded machine, and 21.9 s in the
sign-off's bench group. The sign-off's groups lock, design, bench, coverage and mutants pass with
these runs, with 96.4% of the RTL's lines and 95.0% of its branches covered and the mutant
figures given below.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 40

   * - Run
     - Verilator
     - Four-state
     - Verilator time
     - Figures
   * - ``workload``
     - pass
     - pass
     - 0.9 s
     - ``payload_bytes_per_clock`` 4.000, ``underrun_cycles`` 0
   * - ``latency``
     - pass
     - pass
     - 1.4 s
     - every bank 5 cycles
   * - ``calibration``
     - pass
     - pass
     - 3.9 s
     -
   * - ``link``
     - pass
     - pass
     - 1.5 s
     -
   * - ``frame``
     - pass
     - pass
     - 1.7 s
     -
   * - ``command``
     - pass
     - pass
     - 4.2 s
     -
   * - ``lpdt``
     - pass
     - pass
     - 2.6 s
     - the bridge lets go of lane 0 180 ns after the host's conflict
   * - ``registers``
     - pass
     - pass
     - 3.4 s
     -
   * - ``resets``
     - pass
     - pass
     - 4.5 s
     - first DE 508 ns after ``rst_n`` in test mode
   * - ``reset_sweep``
     - pass
     - pass
     - 3.2 s
     -
   * - ``reset_random``, seeds 1 and 7
     - pass
     - pass
     - 1.9 s, 2.0 s
     -

Checks seen failing
-------------------

Each new check was run once on a copy of the RTL with a fault planted by hand, in a scratch
folder outside the repository, with the bench unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Check
     - Planted fault
     - Result
   * - preambles with one wrong bit (``calibration``)
     - ``lane_rx``: the preamble must have no zero at all
     - fails: each of the six cases keeps the wrong lane's code and reports ``ERROR`` 0x8001 or
       0x8000
   * - preamble with two wrong bits (``calibration``)
     - ``lane_rx``: the preamble may have two zeros
     - fails: lane 2 calibrates to 21 instead of keeping 18, and ``ERROR`` reads 0
   * - ``te`` on ``TE_LINE`` (``registers``)
     - ``so_output``: ``te`` compared with ``TE_LINE`` + 1
     - fails: ``te`` differs from the model on lines 2, 5, 6 and 3, and never rises for line 6
   * - ``TE_LINE`` ahead of the mode (``registers``)
     - ``so_output``: mode 1 taken ahead of ``TE_LINE``
     - fails: ``te`` differs from the model in 1,904 clocks with ``TE_LINE`` 2 in mode 1
   * - preambles at bit offsets 1 to 7 (``calibration``)
     - ``lane_rx`` as it was before the fix, with the preamble checked only in the two newest raw
       bytes
     - fails in both simulators with 24 errors: at offsets 1 and 6 the lane with one wrong bit
       keeps its code and ``ERROR`` reads 0x8001, and at offsets 2 to 5 every lane keeps its code
       and ``ERROR`` reads 0x0201, 0x3101 or 0x1301. Offset 7 passes, because bit 0 wrong there
       puts the rest of the preamble at offset 0.

Mutants
-------

The sign-off's mutant check draws one-bit changes of the RTL and counts those that make some run
fail. With the runs above it catches 27 of the 30 mutants drawn over all modules (26 needed) and
19 of the 20 in control logic (14 needed). The table lists the mutants of the draw that the bench
used to miss, and the check that catches each now. Every check was seen failing once on a copy of the RTL with that mutant applied
by hand, and again on the mutant check's own netlist.

.. list-table::
   :header-rows: 1
   :widths: 8 36 42 14

   * - Mutant
     - Change
     - Check that catches it
     - Run
   * - 0
     - ``so_reader``: ``job_sof`` set after every job start, so a line whose first read waits for
       FIFO room is marked as a frame start
     - on 32-pixel lines the FIFO holds two rows; image rows past the last active line wait in it
       at the vertical blanking, and row 6 was shown in place of row 0
     - ``command``
   * - 6
     - ``esc_pkt``: ``long_active`` inverted, also where it holds its value, so it toggles every
       escape clock
     - with 100 ns states every LPDT byte arrives an even number of clocks later, so the fault
       hid; states of 100 to 150 ns lose register writes and DCS long writes
     - ``lpdt``
   * - 11
     - ``esc_bta``: an error report no longer clears the bits it reported
     - the turnaround after an error report must get the acknowledge trigger
     - ``registers``, ``lpdt``
   * - 13
     - ``esc_tx``: ``LP_TX_EN`` falls one escape clock after contention is seen
     - the bridge must let go of lane 0 within four escape clocks of the host's conflict
     - ``lpdt``
   * - 16
     - ``clk_mux``: input A1 inverted, so in test mode the clocks are inverted and every reset
       follows ``rst_n`` inverted
     - in test mode the panel must start within 1 us of ``rst_n`` rising
     - ``resets``
   * - 21
     - ``clk_buf``: ``lcd_clk`` inverted
     - outputs may change only while ``lcd_clk`` is high
     - all
   * - 28
     - ``escape``: the escape side of the byte-domain crossings no longer follows byte resets
     - ``LS_LATENCY`` must read 0 while the byte domain waits in reset for the HS clock
     - ``latency``
   * - 30
     - ``clk_rst``: the byte soft reset no longer masked in test mode
     - ``SOFT_RESET`` in test mode must leave the active pixels at the background; the mutant
       closes the FIFO link and shows black
     - ``resets``
   * - 99
     - ``esc_bta``: the bits to clear taken one escape clock before the answer is chosen
     - an error arriving in that clock is reported twice; the turnaround is swept over the
       arrival of an unknown DCS read in 10 ns steps
     - ``registers``

The mutants that survive change nothing that the pins show in any mode the specification
defines, so no test at the pins can catch them. For the two lost resets the bench checks the
case all the same, a reset in flight, and the check passes with the mutant applied.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why the pins cannot show it
   * - 1
     - ``ls_xbar``: ``p2_return_valid`` never reset
     - The flop loads the last stage of the read pipeline at every byte clock, and that stage is
       held at 0 in reset. The byte domain leaves reset two byte clocks after its reset input
       rises, so the first of those clocks clears the flop before anything can use it; in test
       mode the byte clock is ``esc_clk``, which runs through the whole of ``rst_n``. Check in
       place: a byte soft reset during scan-out reads in command mode (``resets``).
   * - 23
     - ``clk_gate``: test enable stuck at 0 at the gate of the HS register image's ``CAL_CTRL``
       entry
     - The test enable is ``scan_en``, low in every functional mode. Only with ``scan_en`` high
       would the intact gate let the entry load from the command bus in every byte clock. The
       specification defines ``scan_en`` high only for shifting, and on the stitched netlist,
       which the sign-off's gate simulation runs with the same bench, the entry's flops then
       take scan data, so a bench run expecting them to capture their inputs would fail there.
       The written argument therefore stands in place of a test, and the flow's shift
       simulation covers the gate's test enable. The sign-off's proof found the mutant
       distinguishable with ``scan_en`` free and did not set it aside.
   * - 26
     - ``ls_bank``: the DOUT register also loads after a write
     - The crossbar takes a bank's DOUT register only in the clock after a read's own load, and a
       write and a read never reach one bank in the same clock, so every value that the crossbar
       takes is still the read's.
   * - 100
     - ``esc_regs``: ``response_valid`` never reset
     - The flop loads ``read_now`` at every escape clock, which is 0 while the escape domain is in
       reset, and the turnaround logic stays in reset for two escape clocks after ``rst_n`` rises.
       ``esc_clk`` always runs. Check in place: an LPDT read left pending across ``rst_n``, then a
       turnaround that must get the acknowledge (``reset_sweep``).

Netlist against the RTL
-----------------------

Sign-off's RTL check pairs every register of the final netlist with its RTL register and proves
that their next states agree. A point that the prover cannot decide within its effort for one
point is compared over random cycles instead. Up to the RTL freeze, 29 of the 28,909 points
were left to random cycles, all registers of the packet parser that read the payload CRC's next
value, ``crc_next`` of ``pkt_crc``:

.. list-table::
   :header-rows: 1

   * - Points
     - Cause
   * - ``u_crc.crc_reg[5]`` to ``crc_reg[10]``
     - each is four parities of up to 28 inputs, one per byte count, built from XOR terms that
       synthesis shared between the CRC bits (202 distinct gates for 16 bits)
   * - ``error_pulse[10]``
     - the CRC error test on all 16 bits of ``crc_next``
   * - ``cmd_valid``, ``dcs_valid``, ``cmd_kind[1]``, ``cmd_addr[0]``, ``cmd_addr[1]``,
       ``cmd_addr[4]``, ``cmd_data[0]`` to ``cmd_data[15]``
     - the decode of a DCS long write, which waits for ``long_ready`` (``crc_next`` equal to
       zero); these are the outputs that a write to ``REG_DISPLAY``, ``REG_TE_CTRL`` or
       ``REG_TE_LINE`` moves

No register was unpaired, merged, copied or retimed, and no constant, scan mux, clock gate or
memory was involved. The cause lay in synthesis, so synthesis now leaves out the rewrites that
are hardest to prove (tools/README.rst names the setting). The CRC bits then use 387 distinct
XOR gates, the synthesized netlist has 276 more cells, and the RTL check proves every point on
the synthesized netlist in 41 s instead of 168 s. Keeping the CRC instance as written was tried
as well, and it left ``crc_reg[10]`` open. To show that the full proof can fail, one XNOR gate
in the parity of ``crc_reg[5]`` was changed to XOR in a copy of the synthesized netlist, and
the check reported ``crc_reg[5]`` and the 22 registers that read it as different. The result on
the final layout is in runs/signoff_closure.rst.

Not covered
-----------

The bench does not check when a change of ``TE_CTRL`` or ``TE_LINE`` takes effect within a frame,
because each ``te`` check waits a frame before it compares. It does not send a calibration burst
whose preambles are spoiled on every lane at once. Scan shift is checked by the flow's own
simulation, not by this bench.

Release 1.1 checks
------------------

Release 1.1 adds ``POLARITY`` (0x22), which makes ``lcd_hsync``, ``lcd_vsync`` and ``lcd_de``
active low bit by bit. The bench in ``tb/`` is the locked bench of release 1.1, which is the
release 1.0 bench with the checks below added. It stays locked for release 2.0. The runs are the
twelve of release 1.0, and the new checks sit in ``registers``, ``frame`` and ``resets``.

Model and panel checker
~~~~~~~~~~~~~~~~~~~~~~~

The model knows ``POLARITY``, its reset value 0 and its three bits, and that only ``rst_n`` clears
it. The pixel domain takes the register in every clock of a frame's last line and while its
configuration is not loaded. Each output then changes over in a clock in which it is deasserted
and was deasserted in the clock before, which is the second clock of the last line for every
output when ``V_BACK`` is at least 1. The model gives that clock from the panel timing, and its
self-test checks it on 4 active lines in 7 and with no back porch, where VSYNC changes over in the
second clock of line 0. A write that may reach the pixel domain during a last line can be taken in
that frame or the next, so the model keeps every value written in the last 5 us as a candidate.

The panel checker reads the three outputs through the polarity in use, so every release 1.0 check
applies to asserted levels. It counts the last line from the rise of VSYNC, takes ``POLARITY``
there and expects each output to change over in its clock. Where several values are candidates,
the pin in the change-over clock tells which one was taken, and a pin that no candidate gives
fails. After a pixel-domain reset or ``rst_n`` the outputs must show a deasserted level of the old
or of a candidate value, until line 0 starts with DE alone asserted.

A change of the outputs while ``lcd_clk`` is low is allowed only in two forms. Every output may go
low while ``rst_n`` is low. ``lcd_rgb`` and ``te`` may clear while DE and the syncs keep their
levels, which is a pixel-domain reset, and then DE and the syncs must show the deasserted level of
the polarity in use after the next rising edge of ``lcd_clk``. Release 1.0 allowed any change to
all low.

Two new watches serve the polarity checks. The pulse watch runs on a free-running panel without
video, where every period is exact, and checks the width and period of each DE, HSYNC and VSYNC
pulse, the place of HSYNC after DE, of VSYNC after the last DE and of the first DE after VSYNC, the
number of DE and HSYNC pulses in each frame, and that ``lcd_rgb`` is zero outside DE. The pin log
records the three outputs, whether ``lcd_rgb`` is zero and ``te`` on each falling edge of
``lcd_clk``, for checks that a run makes afterwards.

New checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 62 14

   * - Check
     - Run
   * - ``POLARITY`` reads 0 after reset, with the other registers
     - ``registers``
   * - generic short and long writes by HS, bits 15:3 ignored, read back by HS
     - ``registers``
   * - short write by LPDT, and a long write by LPDT from ``SCANLINE`` across ``POWER_MODE`` that
       sets only ``POLARITY``, read back by LPDT and HS
     - ``registers``
   * - each bit alone (001, 010, 100) and all three, written in mid-frame, with the pulse watch,
       every pixel and ``te`` against the model for two frames across the change
     - ``registers``
   * - two writes in one frame: the later one is taken in the last line, and each output keeps its
       old level up to its change-over clock and shows the new one from there, read from the pin log
     - ``registers``
   * - frames with ``POLARITY`` never written checked as in release 1.0, ``POLARITY`` reading 0 and
       no output ever changed over; then two video frames with every output active low, each
       pixel and the frame timing checked
     - ``frame``
   * - pixel soft reset with active-low outputs: ``lcd_rgb`` and ``te`` clear at once, the outputs
       high from the first clock edge through the reset, its first cycle after and until line 0,
       at least 57 pixel clocks, then line 0 in the same polarity, and the pulse watch after
     - ``resets``
   * - HS write of ``POLARITY`` 650 to 1000 ns after a pixel soft reset's write in steps of 50 ns,
       which covers the end of the reset, each read back at once; the last value in force after
     - ``resets``
   * - pixel soft reset and a ``POLARITY`` write in one LPDT transmission, read back by LPDT
     - ``resets``
   * - DCS ``soft_reset`` with active-low outputs: as the pixel soft reset, and ``POLARITY`` kept
       at 7; then an LPDT write and read of ``POLARITY``
     - ``resets``
   * - ``rst_n`` with active-low outputs: every output low 1 ns after ``rst_n`` falls, through the
       200 ns reset and until line 0, which starts active high; an LPDT write of ``POLARITY``
       started in the first escape clock after the escape domain leaves reset, and its read-back
     - ``resets``
   * - HS write and read of ``POLARITY`` in the first cycle after ``rst_n``, which may read 0
       because the byte domain drops packets until its image has arrived; then active low on a
       configured panel
     - ``resets``
   * - an asynchronous change of the outputs only in the two forms above
     - all

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Each new check was run once in Verilator on a copy of the release 1.1 RTL with a fault planted by
hand, in a scratch folder outside the repository, with the release 1.1 bench.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Planted fault
     - Run
     - First failing lines
   * - ``so_output``: the HSYNC output register takes the VSYNC bit of ``POLARITY``
     - ``registers``
     - ``POLARITY 001 written in mid-frame: 25 pulse errors``, the panel checker reporting
       ``hsync period 109 clocks, expected 180``, and ``change-over after two writes: hsync is 0
       in clock 1 of the last line, expected 1``
   * - ``so_output``: the value taken in every clock instead of in the last line, so a write in
       mid-frame switches the outputs at once
     - ``registers``
     - ``sync watch: hsync lasted 138 clocks, expected 8``, then ``POLARITY 001 written in
       mid-frame: 11 pulse errors`` and the same for 010, 100 and 111
   * - ``so_output``: the DE and sync output registers cleared by the pixel soft reset
     - ``resets``
     - ``outputs changed while lcd_clk was 0: de 0 hsync 0 vsync 0`` at each pixel soft reset of
       the release 1.0 steps, then ``pixel soft reset: deasserted level held for 0 clocks, shorter
       than the reset`` and ``line 0 starts with de 0 hsync 0 vsync 0``, and the same for DCS
       ``soft_reset``
   * - ``reg_hs_image``: no entry for ``POLARITY``, so HS writes to 0x22 are dropped
     - ``registers``
     - ``register 0x22 reads 0x0000, expected 0x0005``, and the pulse watch failing for every
       value written by HS. The RTL patch later gave ``POLARITY`` an HS entry of its own, drained
       after the others. The fault was planted again on that final patch (the entry's write hit
       tied low) and failed the same run with ``register 0x22 reads 0x0000, expected 0x0005``
       and ``output 1 shows 0 in its change-over clock, which no POLARITY value written gives``.
       The other faults lie in code that the later patch left as it was.
   * - ``so_output``: the clock before the change-over judged from the pin instead of the
       output's active-high level
     - ``registers``
     - ``output 0 shows 1 in its change-over clock, which no POLARITY value written gives``, then
       ``change-over after two writes: vsync is 1 in clock -1 of the last line, expected 0``
   * - ``esc_regs``: DCS ``soft_reset`` restores ``POLARITY`` to 0
     - ``resets``
     - ``hsync 0 while the pixel domain waits for its configuration``, ``DCS soft_reset:
       deasserted level held for 3 clocks, shorter than the reset`` and ``register 0x22 reads
       0x0000, expected 0x0007``
   * - ``so_output``: ``rst_n`` sets the HSYNC output register high
     - ``resets``
     - ``rst_n: panel outputs not low at once`` and ``rst_n: line 0 starts with de 0 hsync 1
       vsync 0``, after the test-mode steps of release 1.0 had failed the same way
   * - ``esc_regs``: ``POLARITY`` reset value 001
     - ``frame``
     - ``hsync 1 while the pixel domain waits for its configuration``, ``frame with errors: panel
       showed 0 of 16 lines`` and ``register 0x22 reads 0x0001, expected 0x0000``
   * - ``so_output``: the DE output register holds its value during a pixel soft reset, so a DE
       pulse under way does not end
     - ``resets``
     - ``de 1 while the pixel domain waits for its configuration`` at the first pixel soft reset,
       460 panel errors in all

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All twelve runs were run in Verilator on the RTL of release 1.1, and ``registers``, ``frame``
and ``resets`` in the four-state simulator. The planted faults were run in
Verilator only, each with the one run named in its row.

The bench does not check the following:

* An LPDT access in the first escape clock after a soft reset ends. An LPDT byte takes 1.6 us, so
  the access after a soft reset sent by LPDT is the next packet of the same transmission. HS
  writes cover the end of the pixel soft reset, and LPDT covers ``rst_n``, where the host starts
  two escape clocks after the release, once the escape domain has left reset.
* The reset trigger with active-low outputs. The bench expects the same as for DCS
  ``soft_reset``, which is checked.
* A write that reaches the pixel domain within a few clocks of the end of a last line. The checker
  accepts each output changing over in that frame or the next, but does not force the case.
* ``POLARITY`` in test mode, and with ``V_BACK`` at 0 on the chip. The model's self-test covers
  the change-over clock without a back porch.

Results
~~~~~~~

Every run passes on the RTL of release 1.1, and the loopback check passes in both simulators. The
sign-off's bench group on the release 1.1 configuration passes too, 16 of 16 items in 29 s. The
Verilator runs took 36.5 s together on a loaded machine. The release 1.0 bench took 50.2 s on the
same machine earlier that day, and 3.4 s, 1.7 s and 4.5 s for ``registers``, ``frame`` and
``resets`` in the release 1.0 results above, so the three runs that hold the new checks grew by
less than half.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Run
     - Verilator
     - Four-state
     - Verilator time
   * - ``workload``
     - pass
     - not run
     - 0.9 s
   * - ``latency``
     - pass
     - not run
     - 1.5 s
   * - ``calibration``
     - pass
     - not run
     - 3.6 s
   * - ``link``
     - pass
     - not run
     - 1.0 s
   * - ``frame``
     - pass
     - pass
     - 2.3 s
   * - ``command``
     - pass
     - not run
     - 4.9 s
   * - ``lpdt``
     - pass
     - not run
     - 3.1 s
   * - ``registers``
     - pass
     - pass
     - 5.2 s
   * - ``resets``
     - pass
     - pass
     - 6.5 s
   * - ``reset_sweep``
     - pass
     - not run
     - 3.4 s
   * - ``reset_random``, seeds 1 and 7
     - pass
     - not run
     - 2.4 s, 1.7 s

Release 2.0 checks
------------------

Release 2.0 changes the lane receivers and the scan-out reader for its 8.0 ns byte clock, and
the bench stays the locked bench of release 1.1. Its byte clock stays at 9.624 ns, so the runs at
the 14.44 ns pixel period check the new RTL at release 1.x's ratio of byte to pixel clocks. Runs
with ``+period_ns=17.37`` stretch the pixel period to 14.44 x 9.624 / 8.0 = 17.37 ns, which gives
release 2.0's ratio.

``make check-targets`` runs ``workload`` and ``reset_random`` with seeds 1 and 7 at 17.37 ns in
the four-state simulator, and fails unless each passes and the workload moves at least 4.0
payload bytes per byte clock with no underrun cycle (*Own sign-off checks*, section Runs at
release 2.0's clock ratio). ``make ci`` runs that check on every landing. The other nine runs at
17.37 ns are not part of any check.

Results
~~~~~~~

Every run of ``tests/cases/bench_runs.txt`` was run on the RTL of commit 86d0ab8 in both
simulators, at 14.44 ns with the bench's own script and at 17.37 ns with the same design and
bench files. The loopback check passes in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Run
     - 14.44 ns
     - 17.37 ns
     - Figures
   * - ``workload``
     - pass
     - pass
     - ``payload_bytes_per_clock`` 4.000, ``underrun_cycles`` 0 at both periods
   * - ``latency``
     - pass
     - pass
     - every bank 5 cycles
   * - ``calibration``
     - pass
     - pass
     -
   * - ``link``
     - pass
     - pass
     -
   * - ``frame``
     - pass
     - pass
     -
   * - ``command``
     - pass
     - pass from commit f9a2d90
     - failed before it, below
   * - ``lpdt``
     - pass
     - pass
     -
   * - ``registers``
     - pass
     - pass
     -
   * - ``resets``
     - pass
     - pass
     -
   * - ``reset_sweep``
     - pass
     - pass
     -
   * - ``reset_random``, seeds 1 and 7
     - pass
     - pass
     -

Each entry holds for both simulators. The Verilator runs at 14.44 ns took 35.8 s together.

``command`` at 17.37 ns failed in both simulators at commit 86d0ab8, in the step that switches
the display off. One panel line mixed image and background, and the run ended with one panel
error:

.. code-block:: text

   ERROR panel: line 11 is neither its own line, background nor another whole line (x=0 shows ded708)
   ERROR command: 1 panel errors
   BENCH FAIL

The display off took effect at once, so a switch inside an active line cut that line. The default
period passed only because its switch fell in blanking, and periods of 15.0 and 18.0 ns failed
too. From commit f9a2d90 a display off takes effect at the end of the line in progress, and the
run passes at 13.0, 14.44, 15.0, 16.0, 17.37, 18.0 and 19.0 ns.

Runs at the 8.0 ns byte clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end's model takes ``+byte_period_ns``, so the bench also runs at 2.0's own clocks: an
8.0 ns byte clock with the 14.44 ns pixel and 50 ns escape clocks. These runs also meet the
crossings between the byte and escape domains, the register transfers and the soft-reset
stretches at 2.0's ratios, which the stretched pixel period leaves at 1.x's. All twelve runs pass
in both simulators at commit ba5a61a, with ``payload_bytes_per_clock`` 4.000, no underrun cycle
and 5 cycles of read latency on every bank. Two of the bench's own timings follow the model's
default period and land later at 8.0 ns without failing: the expected arrival of each frame's
first packet (42 ns late, inside a window about one line long) and the ``rst_n`` sweep of
``reset_sweep``, which starts about six byte clocks later in a register write's transfer and so
covers less of it. ``make check-targets`` runs all twelve runs at both ratios.

Unit tests
~~~~~~~~~~

The unit tests of the lanes and the scan-out gained checks for the changed RTL. The lane test
now checks each lane's byte stream, latency and edge at all eight bit offsets, the SoT error
counts, and the code on ``LANEn_DLY`` in every clock of every burst, and it calibrates into
windows of one code and through a burst that ends mid-sweep. The scan-out test checks every
reader decision against the line it acts on, stalls the read port across a frame start, and
can run with an 8.0 ns byte clock. Each new check was seen failing once on a fault planted by
hand in a copy of the RTL. The checks are listed in the unit tests of section Lane receivers
and merger and of section Scan-out in *Kathmandu-DSIRX specification*.

Both unit tests pass on the RTL of commit 86d0ab8, the scan-out test with a byte clock of both
9.624 ns and 8.0 ns. Its compare check counted 191,848 decisions at 9.624 ns and 227,826 at 8.0 ns,
with 1 skip, 8 background lines, 121 frame switches and 1 cut in each.

What was not run
~~~~~~~~~~~~~~~~

The planted faults of the new unit checks were run in a scratch folder and are not kept. The
coverage and mutant figures above are those of release 1.0. Release 2.0's release run (commit
270bffb, run record *Release 2.0 sign-off run*) gave 96.5% of lines and 95.1% of branches, caught
27 of 30 mutants (90%) and 19 of 20 control mutants (95%) with the same four argued survivors,
and passed every run of the bench on the synthesized and the final netlist from three random
starts and from all ones (gatesim, 24 of 24 items). Those netlist runs use the model's default
byte clock of 9.624 ns. ``make check-targets`` runs ``workload``, ``latency`` and ``reset_random``
with seeds 1 and 7 on the synthesized and the final netlist, at 17.37 ns and at the 8.0 ns byte
clock, in four states from unknown flip-flops (*Own sign-off checks*, section Runs on the
netlists). On the netlists of the release build all sixteen runs pass, each workload moves
4.000 payload bytes per byte clock with no underrun cycle, and every bank reads in 5 cycles, as
on the RTL. The other eight runs at the 8.0 ns byte clock passed on
both netlists once, outside the check. The other eight runs at 17.37 ns were not run on a
netlist.

Release 2.1 checks
------------------

Release 2.1 adds clock gates and changes no function, so the locked bench applies unchanged. A
gate forced open costs only power and shows nothing at the pins, and a gate that stays shut where
it must open breaks the function, which the bench sees. The unit test ``gating_tb``
(``tests/unit/gating_tb.sv``, ``make unit``) therefore checks that each new gated clock makes no
edge where the specification says its unit is idle: LP-11 after reset, LP-11 between bursts,
ULPS and LP-11 after ULPS, 136 checks in all. It also checks that the lanes', merger's and
parser's input gates open in a burst. The test runs once more with each of the 32 gates forced
open (``+open=N``), and every one of those runs must fail.

The unit test ``shift_gate_tb`` drives the clock gate with its test enable high, as ``scan_en``
holds it in scan shift, and its enable moving at random in both phases of a 40 ns clock. The
gated clock must equal the clock over 2,500 edges, and the run with the test enable low must fail.
The shift mode's exception on ``rst_n`` at the gates' enables rests on this test.

Results
~~~~~~~

On the release run of commit 11962c6 every run of the bench passes on the RTL (bench, 16 of 16
items) and on the synthesized and final netlists from three random starts and from all ones
(gatesim, 24 of 24). Coverage is 96.4% of lines and 95.0% of branches. The mutant check catches
27 of 30 mutants over all modules (90%, with 2 others proved equivalent) and 19 of 20 in control
logic (95%). The survivors are the four kinds argued above, numbered 1, 24, 26 and 100 in this
draw (26 is the test-enable mutant, on a gate of the HS register image). ``make unit`` passes every unit test, including ``gating_tb`` with each of its 32
forced-open runs failing and ``shift_gate_tb`` failing with its test enable low.

Not run or not kept: a lock-step comparison of the 2.0 and 2.1 cores under all twelve bench runs,
with every core output compared at every clock, gave no mismatch, and a narrowed gate enable in a
copy gave mismatches at once. That harness ran outside the project and is not kept. No mutant
of this draw changes a new gate's enable, so the unit test's forced-open runs are the only check
of a gate held open.


Release 2.2 checks
------------------

Release 2.2 adds spare cells and changes neither the RTL nor the function, so the locked bench
applies unchanged and its coverage and mutants are release 2.1's. The spares must change nothing
that the bench or the netlist checks see: their inputs are tied, their outputs have no net, and
their flip-flops hold 0 on their domain's clock and reset. The netlist runs (gatesim) therefore
run the final netlist with the 1,400 spares in it, and sign-off's equivalence and RTL checks
compare it register by register, spare flip-flops included, with no entry for them. The scan
shift check counts the 140 spare flip-flops apart from the chains, and the floorplan check holds
them out of the chains.

Results
~~~~~~~

On the release run of commit 2a53350 every run of the bench passes on the RTL (bench, 16 of 16
items) and on the synthesized and final netlists from three random starts and from all ones
(gatesim, 24 of 24). Coverage is 96.4% of lines and 95.0% of branches, and the mutant check
catches 90% of the mutants over all modules and 95% of those in control logic, with the four
survivors of the kinds argued above. Sign-off's structure, crossings, equivalence and RTL checks
pass. The scan shift check flushes and shifts four chains of 2,238 flip-flops.

Release 2.2.1 checks
--------------------

Release 2.2.1 changes the function of ``MODE[0]``, so its change level ran a patched copy of the
bench, ``eco/tb.patch`` applied to ``tb/`` by ``make eco-src`` at commit c3728f5. From release
3.0 that patch is part of the locked bench in ``tb/``. The patch removes and loosens no check. It
adds:

- the model's rule for ``MODE[0]``: a write takes effect at the end of the active line in
  progress, or at once with DE low. The line in progress must be a whole line of the old path, the
  lines after it background until the new path starts (command mode at the next vertical
  blanking, video mode with the first frame sent after the change), and that first frame is
  judged strictly;
- a whole-line check in the new run: every active line is all background or one whole line of a
  recent frame or image row, and a cut line fails;
- the run ``+test=mode_change``, in three groups that ``+mode_cases=`` can pick alone:

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Group
     - Cases
     - Simulated
   * - switches
     - video to command and back in mid-line, swept over the last active pixel and in blanking;
       two writes in one line; a change with the display off; a write and its reverse a few byte
       clocks apart at a line end, either outcome accepted and ``MODE`` read back
     - 4,186 us
   * - packets
     - a memory write at once after a switch to command mode, a VSS and a pixel line at once
       after a switch to video, and a lone VSS in command mode, each refused with error bit 15
     - 626 us
   * - resets
     - a byte soft reset, a pixel soft reset and a chip reset with a change pending; a byte soft
       reset in command mode with the display on; ULPS entry with a change pending; a
       ``MODE[0]`` write by LPDT in ULPS followed by HS video
     - 2,451 us

The host in these cases follows the interface's rules: it leaves one panel line and 1 us after
a switch to command mode before its memory writes, and checks that they raise no error. Sign-off
allows at most twelve runs, so the two ``reset_random`` seeds run as one run
(``+test=reset_random +seed=1 +next_seed=7``), which reseeds and reruns the model's self-test
between them.

At commit c3728f5, ``make eco-bench-new`` ran each group on the patched RTL, ``make
eco-bench-2.2`` on release 2.2's own RTL with the patched bench, and ``make eco-bench-fault`` on
the patched RTL with a planted fault in which the reader follows the raw byte copy of
``MODE[0]`` at once while the pixel side holds. Every group failed on release 2.2's RTL and on
the fault:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Group
     - Release 2.2's RTL
     - Planted fault
   * - switches
     - ``line 1 is cut: 372 of its first 512 pixels are background`` and ``line 1 was in
       progress when MODE[0] changed but is not a whole line of the old path``
     - ``line 1 is cut: 356 of its first 512 pixels are background`` and the same rule line
   * - packets
     - a cut line, then ``register 0x19 reads 0x0000, bits 0x8000 should be set`` for the memory
       write and again for the lone VSS
     - a cut line, then ``72 lines judged whole, 2 cut``; the packet checks pass, since the fault
       leaves the parser on the held mode
   * - resets
     - ``line 1 is cut: 96 of its first 202 pixels are background``, then ``276 lines judged
       whole, 4 cut``
     - ``line 1 is cut: 80 of its first 202 pixels are background``, then ``276 lines judged
       whole, 4 cut``

Five faults were also planted by hand in the new logic, one at a time. Four fail a group: the
line-end hold removed, the enable's compare removed, ``mode_reg`` taking the raw bit, and the
packet check on the raw mode. The fifth, the packet check on ``mode_byte`` instead of the reader's
registered copy, passes every group. The two differ only for a VSS accepted in the reader's
restart clock, which cannot occur, because ``link_vss`` leaves the packet layer three byte clocks
after its check.

Coverage and mutants of the change level, on the patched RTL and bench: 96.43% of lines and
95.04% of branches, and 27 of 30 mutants (90%) and 19 of 20 in control logic (95%), as for
release 2.2. The draw put no mutant in the new logic. The runs now take about 45 s together,
over the 40 s that sign-off takes as the budget of its netlist and mutant runs, because the new
run takes about 20 s.

Release 3.0 checks
------------------

Release 3.0 runs the pixel clock at 12.987 ns, and the locked bench is release 2.2.1's (release
2.2's bench with 2.2.1's patch). Every run in ``design.json`` gives the front end's model the
8.0 ns byte clock with ``+byte_period_ns=8.0``, and sign-off gives the pixel period from the
first clock of ``design.json``. The two ``reset_random`` seeds run as one run, and
``mode_change`` is the twelfth run.

At these clocks ``link`` and ``frame`` failed on 2.2.1's RTL and on 2.2's, and both faults were
found in the design (review row W6, *Release 3.0 RTL changes and freeze*). No run of the locked
bench is pending.

Grade testbench
~~~~~~~~~~~~~~~

``tests/bench/dsirx_grade_tb.sv`` is a second bench top, ``dsirx_grade_tb``, written from the
specification. It reuses the locked bench's packages, host, model and panel checker unchanged and
drives the chip through its pins, with two probes inside it named below. ``tests/bench/run_grade.sh``
builds it in Verilator and runs the named runs, and the targets check runs it in the four-state
simulator.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it does
     - Seen failing on
   * - ``wuxga_video``
     - programs the WUXGA timing registers as a host would, checks the 1080p reset values first,
       and sends burst RGB888 video across a vertical blanking. Every active line must be whole
       and ``ERROR`` and ``STATUS`` clear. The frames keep WUXGA's horizontal timing and vertical
       porches with 16 active lines in place of 1200, so that a run takes seconds
       (``+lines=1200`` gives whole frames).
     - ``tests/cases/grade_fifo_depth_8.patch``, a FIFO of 8 entries: 30,426 underrun clocks
   * - ``wuxga_p2_half``
     - the same traffic with the crossbar's P2 grant refused in every second byte clock by a
       force on its bank-conflict term, as a write of P0 to the same bank would. The run counts
       the grants and refusals and fails with any underrun.
     - ``tests/cases/grade_reader_idle.patch``, a reader that idles after each group's third read
   * - ``mode_before_vb``
     - sweeps switches to command mode across the start of vertical blanking until at least three
       land 1 to 3 pixel clocks before it, one of them at exactly 1, reading
       ``u_output.mode_reg`` to see when each was applied. The applied mode reaches its byte
       synchronizer 8.0 ns and a byte clock late, as the crossing's bound and a late resolution
       allow. Each command frame must be whole with no underrun.
     - ``tests/cases/grade_frame_event_early.patch``, release 2.2.1's scan-out: ``STATUS reads
       0x0001, an underrun in the first command frames``

The short forms (``+lines=4``, ``+offsets=3``) run in ``make ci`` through the targets check, and
``make grade-bench-fault`` applies each patch to a copy of the RTL and fails unless its run fails.
Sign-off's extra bench is not used: its mutant check reads the RTL flattened, where the probes
and forces of ``mode_reg``, ``u_mode_sync`` and the crossbar's grant name no net, so the grade
runs count in the targets check alone and not in coverage and mutants.

Unit tests
~~~~~~~~~~

The scan-out unit test takes both periods as plusargs and gives the reader ``mode_byte`` as the
chip does. Two cases are new. The switch sweep moves a switch to command mode from one clock after
to six clocks before vertical blanking at four phases, with the mode's crossing delayed by 8.0 ns
and a byte clock. It failed at one clock before on 2.2.1's scan-out with 11 underruns at each
phase. The stopped byte clock case stops ``byte_clk`` in panel line 2 and restarts it at 15
points across the end of line 3. It failed with 20 errors before the line parity. The lanes'
unit test has no case for the leftover bytes of a late lane: a case built from the same raw bytes
did not reach the search at the same moment and passed on the old RTL, so it was not kept.

Results
~~~~~~~

On the release run of commit 69d6d5f every run of the bench passes on the RTL (bench, 16 of 16
items) and on the synthesized and final netlists from three random starts and from all ones
(gatesim, 24 of 24). Coverage is 96.4% of lines and 95.0% of branches, and the mutant check catches 26 of
30 mutants over all modules (86.7%) and 19 of 20 in control logic (95%). Four survivors are the
kinds argued above (numbered 1, 24, 26 and 101 in this draw). The fifth, 25, inverts bit 0 of
bank 2's read latency in ``LS_LATENCY_LO``. The locked bench's ``latency`` run reports the figure
but bounds it only to 6 cycles, so 4 in place of 5 passes it. The line-store unit test compares
``ls_latency`` with its model at every clock, and with the same bit inverted it fails at once
(``ls_latency 00000100, expected 00000000``). No mutant was drawn in the new logic but the tag
queue's write of the parity bit, which ``frame`` catches.

Release 3.0.1 checks
--------------------

Release 3.0.1 mends seven faults of release 3.0's RTL that were found at its ports, and the
locked bench applies unchanged. Each fault has a test in the project's own tests that fails on
release 3.0's RTL and passes on 3.0.1's. ``tests/cases/release_3_0_rtl.patch`` puts release 3.0's
RTL back into a copy, and ``make ci`` runs ``make grade-bench-release-3-0``, which fails unless each
of the four grade runs below fails on that copy, and ``make unit-fault``, which does the same for the
scan-out and escape unit tests. With no patch both checks fail on every run. The lanes' and the
line store's tests cannot be built on release 3.0's RTL, whose ports differ, so the grade runs
stand for them there.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Test
     - On release 3.0's RTL
   * - A burst whose lane 1, 2 or 3 carries sync, 0xFF and a byte starting with three ones is
       taken for a calibration burst
     - grade run ``hs_short_ff``; lane unit test phases 0xFF after sync, widest spread with a
       waiting lane, pattern after 0xFF
     - ``LANE2_DLY went from 16 to 0 outside a calibration burst``, ``register 0x11 reads 0x0000,
       expected 0x00ff``. The lane phases, run on 3.0's receiver with the new ports left off, print
       ``short write of 0xFF: 0 bytes received, 8 sent``.
   * - Row 0 shown twice after ``IMAGE_ROW`` comes into view
     - scan-out unit test, command mode rows moved into view from past the active lines
     - 42 failures, such as ``panel frame 881 line 1 shows row 0``
   * - A restart that meets a free-running panel loses or shifts lines
     - scan-out unit test, restart in a line of the free panel and restart near the free panel's
       frame start
     - 8 of 12 runs fail (``panel frame 945 line 0 shows row 1``), and the restart at h 0, v 0 gives
       ``frame 1 never shown``
   * - A window moved by generic writes in a legal order is rejected
     - escape unit test, window moves in the host's order and drain order of merged HS writes
     - ``columns right: STATUS[3] clear data: got 0x8, expected 0x0``
   * - A byte soft reset moves SRAM pins away from a clock edge
     - grade run ``soft_reset_sram``; line-store unit test phase resets inside a cycle
     - ``byte_rst_n fell at 424582.700 ns, not on a byte clock rising edge`` and ``SRAM inputs of
       bank 0 changed ... not on a byte clock rising edge``. The line-store phase, run with 3.0's
       bank given the new port, counts 252 pin moves.
   * - ``STATUS[4]`` misses a second failed calibration and is set by a byte soft reset
     - grade run ``cal_fail_status``; lane unit test failure events
     - ``second failed calibration: STATUS reads 0x0000, expected 0x0010``, ``byte soft reset without
       calibration: STATUS reads 0x0010, expected 0x0000``
   * - ``set_maximum_return_packet_size`` by HS never reaches ``MAX_RETURN``
     - grade run ``max_return_hs``; escape unit test copies of every byte-domain setting
     - ``register 0x18 reads 0x0001, expected 0x0005``, ``read_memory_start after the byte soft
       reset: 1 bytes returned, expected 41``

Zero-delay simulation cannot show the SRAM's setup window, so ``soft_reset_sram`` and the
line-store phase check the rule in the form it can: the byte reset falls, and every SRAM input
moves, only in the time step of a byte clock edge. The lanes' phase reset in the apply clock
checks the outcome of a soft reset in the clock that applies a calibration result and passes on
release 3.0's receiver too.

``make unit`` runs every unit test, the parser, unpacker and memory-command tests included, and
is part of ``make ci``. Each test fails the run on its own ``FAIL`` line, a missing summary line or
a non-zero exit. The parser test's reference model had not followed release 3.0's refusal of a VSS
in command mode and failed on release 3.0's RTL, because the unit tests were not run by make then.
Its reference now refuses the VSS.

The grade testbench has eight runs. The four written for release 3.0's faults and the one written
for release 3.0.2's mode-change wait take under 15 s each in their short forms, which ``make ci``
runs through the targets check.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - ``hs_short_ff``
     - with ``CAL_CTRL[0]`` at its reset value, sends ``TE_LINE`` = 0xFF and ``BG_R`` = 0xFF by
       generic short writes and a 170-pixel ``write_memory_start`` whose word count's low byte is
       0xFF, each in its own burst, and reads them back. Every lane's delay code is watched in every
       byte clock. A calibration burst with one wrong preamble bit on lane 1 must then calibrate
       every lane.
   * - ``cal_fail_status``
     - two calibration bursts in which lane 2 finds no passing code must each give ``STATUS``
       0x0010, and a byte soft reset alone must leave ``STATUS`` at 0.
   * - ``max_return_hs``
     - sets the return size by HS to 5, 64 and 113 and reads ``MAX_RETURN`` (5, 64, 64) and the
       memory back at each, then sets 41 and gives a byte soft reset, after which a read-back must
       return 41 bytes.
   * - ``soft_reset_sram``
     - in command mode, one burst a round with a memory write, ``SOFT_RESET`` = 1 and more memory
       writes, at varied phases, then byte and pixel soft resets inside active video lines. The
       byte reset and the SRAM inputs must move only on byte clock edges, and the store must keep
       every word but those that the writes after each reset carry.
   * - ``mode_wait_hs``
     - at H 64/4/4/32 and a 14.44 ns pixel clock in video mode with the display off, one HS burst
       a round with a generic long write of the twelve registers from ``H_ACTIVE`` to
       ``IMAGE_ROW`` and then ``MODE`` = 1, at a random phase of the panel line, and a
       ``write_memory_start`` by HS one panel line plus 1 us after the ``MODE`` packet. Each of
       the twelve rounds (four in the short form) must be acknowledged, and the last reads the
       pixels back.

Sign-off's mutant draw follows the new RTL, and the locked bench catches 25 of its 30 mutants over
all modules (83.3%, against at least 85%) and 17 of 20 in control logic. Two survivors lie in the
new logic. In the first (draw number 0) every line start of the scan-out reader carries the
start-of-frame flag, which no run of the locked bench or the grade testbench reaches. The
scan-out unit test's case restart with the reader ahead sends a short frame, so that the restart
meets a FIFO holding later lines of it, and fails on the mutant with ``panel frame 1581 line 0
shows row 4``. In the second (31) the byte reset synchronizer's first stage ignores the synchronous
clear, so a soft reset ends one byte clock earlier, which the reset synchronizer's unit test
``reset_sync_tb`` measures and fails on. Of the control survivors, the lane test catches the
lane-0 preamble flag held low (100) and the wait cleared in the wrong state (103), and the
response flag of the escape registers without its reset (102) is loaded in every escape clock, so
it differs only in the first clock after the chip reset. ``make unit-fault`` plants 0, 31 and 100 and
needs their tests to fail. The others are release 3.0's kinds: a reset-less return flag (1, which
the line-store test's assertions catch), one bit of a bank's read latency (25, which the
line-store test catches) and a clock gate's test enable (26). The bench is locked, so the check
stays listed in ``tb/pending`` with its figure.

A review of the changes worked cases through the new lane rule, the soft resets and the drain
order. Its findings are in *Kathmandu-DSIRX design review*, section Release 3.0.1.

Release 3.0.2 checks
--------------------

Release 3.0.2 mends three faults of release 3.0.1's RTL that were found at its ports. Each has a
test in the project's own tests that fails on release 3.0.1's RTL and passes on 3.0.2's.
``tests/cases/release_3_0_1_rtl.patch`` puts release 3.0.1's RTL back into a copy, on which
``make grade-bench-release-3-0-1`` needs ``mode_wait_hs`` to fail and ``make unit-fault`` the escape
unit test. The lane test needs lane 0's ``deciding`` port, which 3.0.1's receiver lacks, so
``make unit-fault`` puts 3.0.1's merger (``release_3_0_1_merge.patch``) and 3.0.1's lane 0
preamble rule (``release_3_0_1_lane0.patch``) back one at a time, and the lane test must fail on
each. The lines below were printed on release 3.0.1's RTL, the lane test's with a copy of the
test that leaves the new port off.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Test
     - On release 3.0.1's RTL
   * - A waiting lane at a 16-bit spread makes the merger report error bit 15 at HS exit
     - lane unit test, lanes at 16, 2, 0 and 5 bit times with lane 2 waiting at every LP-11 phase,
       994 start and exit clocks within 16 bit times with and without a waiting lane, and six
       bursts beyond the FIFO that must report the error
     - ``background writes, lane 0 16 bit times late, LP-11 at bit 3: 1 skew errors`` and 51 lines
       such as ``lanes at bits 19 3 4 3, waiting lane 1: 1 skew errors``
   * - Lane 0 takes a sync with one wrong bit before a data identifier with one zero for a
       calibration preamble
     - lane unit test, sync bit 6 wrong before ``set_maximum_return_packet_size`` on channel 3 and
       on channel 0 (sizes 2 to 60) and before RGB888 on channel 3 whose first byte is 0x17, 0x57,
       0x97 or 0xD7, with calibration on and off, a lane waiting for lane 0 while lane 0 waits for
       lane 3 at the widest spread, one wrong bit in lane 3's sync before an ECC of 0x00, and
       calibrations at a poor lane 0 code
     - ``sync bit 6 wrong, return size 2, calibration on, trial 0: 0 bytes received, 16 sent``,
       ``... lane 0: code 0 at edge 203888, expected 16`` and ``RGB888 on channel 3, first byte 17,
       lanes at bits 0 11 6 9, calibration on: 0 bytes received, 23 sent``. The test also fails on
       the pattern check that came before the lane 3 rule (the RGB888 bursts, 64 of 64 lost).
   * - The mode-change wait after an HS write of ``MODE`` grows with the entries ahead of it
     - grade run ``mode_wait_hs``; escape unit test, ``MODE`` after a long write and ``MODE`` and
       ``DISPLAY`` in one write
     - ``round N: the turnaround after write_memory_start answered 0x8000, expected the
       acknowledge`` in every round of the short form; ``entry 1 {kind, addr, data}: got 0x40040,
       expected 0x10001``

The memory read crossing no longer keeps a held copy of the response, because ``mem_cmd`` holds
it from the launch until ``rd_ready`` returns. The memory-command unit test's case second read
while the first response crosses holds ``rd_ready`` low for 60 cycles after a launch and sends a
second read meanwhile, and fails on release 3.0.1's ``mem_cmd`` (``P3 read requested while a
response crosses``, ``response content, 62 bad bytes of 64``) and on
``tests/cases/mutant_read_hold.patch``, which ``make unit-fault`` plants. An assertion in
``mem_cmd`` checks that the response does not change while ``rd_ready`` is low.

The bench's tests file takes two new checks for the survivors of release 3.0.1's mutant draw, and
no existing check changed. The ``frame`` run's step frame cut short by the next VSS sets 16-pixel
lines, so that the scan-out FIFO holds two line starts, sends lines 0 to 9 of a frame and the next
VSS at once, and judges the next frame strictly from panel line 0. The reader's start-of-frame flag
stuck at 1 at every line start (draw number 0) then shows line 7 of the cut frame on panel line
0 (``panel: line 0: 16 pixels wrong``). The ``resets`` run's step byte soft resets inside active
lines writes ``SOFT_RESET[0]`` ten times inside active lines of a 960-pixel panel and needs each
run of zero RGB inside DE to last at least 64 pixel clocks, the shortest that the specification's
reset length (16 escape clocks plus one byte clock) and the three byte clocks of the FIFO link's
return give at the bench's clocks. The byte reset synchronizer's first stage without its clear
(31) ends the reset one byte clock early, and two of the ten runs then last 63 clocks. The bound
has no margin, and the mutant shows only at some clock phases (about 55% of them). Both steps
fail on ``tests/cases/mutant_reader_sof.patch`` and ``mutant_reset_sync_stage1.patch`` and pass
on this RTL.

Sign-off's mutant check on release 3.0.2's RTL (``signoff run --only
lock,design,bench,coverage,mutants`` at commit 3fe63e1's RTL, which the release commit keeps)
catches 27 of the 30 mutants over all modules (90%) and 17 of 20 in control logic (85%). The
survivors over all modules are release 3.0's kinds (1, 25 and 26). In control logic they are
lane 0's ``preamble_found`` never set (100, which ``make unit-fault`` plants for the lane test),
the escape registers' response flag without its reset (101) and the lane's wait state cleared in
the wrong state (108, which the lane test catches and ``make unit-fault`` plants). The twelve runs took 84 s together on a loaded machine, over the 40 s that
sign-off asks of them; sign-off notes it and passes.

