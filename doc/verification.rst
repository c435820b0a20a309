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
to ``build/tb/logs``. Each run prints its steps as it goes and ends with ``BENCH PASS`` or
``BENCH FAIL``. Add ``+panel_trace`` to a run to print every panel frame and line with the host
frame and line it shows.

A run passes when its last line is ``BENCH PASS`` and no error, failed assertion or crash is
reported. The Verilator runs take about 25 s together, under the 40 s the sign-off allows. The
runs in ``tests/cases/bench_runs.txt`` are the plusargs entries of ``design.json``, and the
bench files for ``design.json`` are, in this order: ``tb/dphy_lane_pkg.sv``,
``tb/dsirx_model_pkg.sv``, ``tb/dsi_host_pkg.sv``, ``tb/dsirx_bench_pkg.sv``,
``views/dphy_fe_model.sv``, ``tb/panel_monitor.sv`` and ``tb/dsirx_tb.sv``, with ``tb`` as
include folder. The model must replace ``views/dphy_fe_stub.sv``, since both define
``dphy_fe``.

Clocks and reset
~~~~~~~~~~~~~~~~

The bench drives ``pix_clk`` at 14.440 ns (or the ``+period_ns`` value, which names the first
clock of ``design.json``) and ``esc_clk`` at 50.0 ns. The front-end model makes ``BYTE_CLK`` at
9.624 ns while the clock lane is in HS. ``rst_n`` first rises and then falls, so that a reset
which is low from time zero still gives the asynchronous resets an edge, and the panel checker
is armed 100 ns into that reset. A watchdog ends a run after 4 ms.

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
       ``LP_TX_DP`` and ``LP_TX_DN`` while ``LP_TX_EN`` is high
   * - ``contention_events``
     - counts times both sides drove lane 0 to different states
   * - ``byte_clocks``, ``payload_clocks``
     - byte clocks, and byte clocks in which some lane delivered a pixel payload byte

Host timing
-----------

Every LP state lasts TLPX = 100 ns, the specification's minimum. An HS burst is LP-01, then
LP-00 with 24 bytes of HS-zero, the sync byte 0xB8, the lane's bytes, 8 trail bytes and LP-11
once every lane has delivered its last byte. Byte ``n`` of a burst goes on lane ``n mod 4``, and
every burst ends with an EoT packet unless a run cuts it on purpose. The clock lane starts with
LP-01 and 360 ns of LP-00, and the host waits 1 us before its first burst. A turnaround is LP-10,
LP-00, LP-10 and 400 ns of LP-00, after which the host releases lane 0 and decodes the bridge's
escape sequences until the bridge turns the bus back. After an HS write the host waits 400 ns
plus 200 ns for each register written before a turnaround that reads, as the HS register path
requires. A calibration burst is HS-zero, two bytes of ones and 1,200 bytes of 0xAA.

Reference model
---------------

The model computes the DSI header ECC and corrects one bit or detects two, computes the payload
CRC, builds and parses packets, packs and unpacks the four pixel formats with the expansion of
*Kathmandu-DSIRX interface*, keeps a copy of the registers, and holds the command-mode frame
memory in the line-store layout (pixel (x, y) at line byte 3x, word ``720*y + floor(a/8)``). It
walks windows with wrap, applies the window rule, and returns read-back bytes. For video it
keeps each frame the host sent, with the pixels of every active line and whether the line is
expected on the panel. Every run starts with the model's self-test, which checks the ECC against
every one- and two-bit error, the CRC against its check value, pixel round trips, packet
parsing, the line-store byte layout, the window rule and a window walk.

Panel check
-----------

The checker samples ``lcd_de``, ``lcd_hsync``, ``lcd_vsync``, ``te`` and ``lcd_rgb`` on the falling
edge of ``lcd_clk``. An unknown control output is an error at any time after the first reset.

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

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it does
     - Design review rows
   * - ``workload``
     - 16 lines of 1920-pixel RGB888 video on four busy lanes with the panel at 69.25 MHz, every
       pixel checked, the two workload figures
     - R5
   * - ``latency``
     - command mode, display off, 42 pixels written, read back through turnaround in 63-byte
       parts that touch every bank, the latency figures, returns capped at 64 bytes, a continue
       read after a cut pixel
     -
   * - ``calibration``
     - a different window on each lane, codes away from 16 on lanes 0 and 3, checked centres, video
       on the codes, ``CAL_CTRL`` off, recalibration, DCS ``soft_reset`` keeping the codes, a lane
       with no passing code
     - R8, R18
   * - ``link``
     - the four pixel formats, lane skew up to two byte clocks, sync at every bit offset with a
       one-bit error, SoT error reported, RGB565 at the full link rate on 1920-pixel lines
     - R5, R19
   * - ``frame``
     - ``LINE_DELAY`` 8 with 16 active lines, so the last lines show after the next VSS; corrected,
       dropped and CRC-failed headers, a missing line, a store overflow, a cut burst, virtual
       channel 1, an underrun forced by stopping the HS clock, each followed by a clean frame
     - R6, R7, R12
   * - ``command``
     - the visible image written in RGB565 during scan-out, two windows in RGB888 and RGB666,
       read-back of a third window across both, the window rule and the narrowest window, pixel
       streams refused, DCS reads, a pending read replaced, display off and on, LPDT memory
       writes refused, then window, format and pixels in one burst
     - R2, R3, R4, R14
   * - ``lpdt``
     - configuration and register reads by LPDT with ``BYTE_CLK`` stopped, window and format by
       LPDT before the clock starts, a burst exactly 1 us after it, read-back, video, ULPS
     - R1, R17
   * - ``registers``
     - every reset value, 64 HS register writes in one burst read back, an odd long write,
       read-only registers, the tearing effect off, in mode 0 and mode 1
     - R13
   * - ``resets``
     - calibration away from the reset code, pixel, byte and both soft resets in mid-line,
       DCS ``soft_reset`` and the reset trigger restoring the registers and keeping the codes,
       a pixel soft reset in mid-frame in command mode, a window kept through a byte soft reset,
       ``rst_n`` clearing the codes
     - R7, R8, R15, R16
   * - ``reset_sweep``
     - ``rst_n`` of 200 ns in mid-burst, followed by a burst and by an LPDT read in the first
       cycle after it; soft resets followed by a write 0 to 1.65 us later; a pixel soft reset
       swept over the transfer of a background write in steps of one escape clock; ``rst_n``
       swept over a register write's transfer; the panel checked against the registers each time
     - R16
   * - ``reset_random``
     - three rounds of random packets, LPDT writes and pauses, with one reset of a random kind at
       a random point, then the configuration restored and a video frame checked; seeds 1 and 7
     -

Rows R9, R10 and R11 are layout and timing findings, which the flow covers.

Rules the bench follows where the specification is open
-------------------------------------------------------

* Read-back bytes follow ``PIXEL_FORMAT`` as the command-mode section of the specification gives
  them, and a read that ends inside a pixel skips the rest of that pixel. The interface's table
  says R, G, B per pixel, which holds for 24 and 18 bits only.
* A line cut by a byte-domain reset may end in black (``000000``), the blank level.
* The tearing effect must be low during every active pixel, rise in every frame while enabled,
  and in mode 1 also be high in horizontal blanking. ``TE_LINE`` is only read back.

Results against the RTL
-----------------------

Both simulators give the same bench verdicts on the RTL of the working tree. The four-state
runs also fail on an assertion inside the design, listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Run
     - Verilator
     - Four-state
     - Result or cause of a failure
   * - ``workload``
     - pass
     - fail
     - ``payload_bytes_per_clock`` 4.000, ``underrun_cycles`` 0
   * - ``latency``
     - pass
     - fail
     - every bank 5 cycles
   * - ``calibration``, ``link``, ``frame``, ``registers``, ``resets``, ``reset_sweep``,
       ``reset_random``
     - pass
     - fail
     -
   * - ``command``
     - fail
     - fail
     - display off and on
   * - ``lpdt``
     - fail
     - fail
     - first video line after command mode

.. list-table:: Open findings
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Evidence
   * - Display off and on in command mode
     - After ``set_display_off`` and ``set_display_on`` the first image row of the next frame
       repeats its first 32 pixels (16 FIFO entries) and shows the rest 32 pixels late. Later
       frames are right.
   * - First video line after command mode
     - After ``MODE`` is set back to video mode, panel line 0 of the first video frame shows image
       row 0 of the command-mode memory; lines 1 to 15 are right.
   * - Assertions while the byte domain is in reset
     - In four-state simulation an assertion in ``mem_cmd`` fails at the first ``BYTE_CLK`` edge
       (1.97 us), while the byte domain is still in reset. From a random start state in Verilator,
       assertions in ``mem_cmd`` and ``pixel_unpack`` fail at the same point. They need to be
       disabled while their domain is in reset.

Not covered
-----------

The bench does not check ``TE_LINE`` on the ``te`` output, a calibration preamble with a wrong
bit, or the byte-domain image transfer
swept against a byte soft reset cycle by cycle (the sweep covers the pixel domain and
``rst_n``). Scan shift is checked by the flow's own simulation, not by this bench.
