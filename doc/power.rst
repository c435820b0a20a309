Power of the idle states
========================

The sign-off command reports the power of ``dsirx_chip`` on the workload run alone. The
project measures two idle states beside it on the final layout: the link in ULPS with the
display on, and the link in ULPS with the display off. These figures are the project's own and
stand in for nothing of sign-off's.

Each state is a run of the testbench top ``power_tb`` (``tests/power/power_tb.sv``) on the final
netlist. It reuses the locked bench's host, model and panel packages and the front-end model, and
dumps the activity of one window into a VCD file. The power engine (OpenROAD's
``report_power``, ``scripts/power_states.tcl``) then reads the final DEF with the kit's LEFs,
the typical corner's Liberty, the typical SPEF of the final layout and the functional
constraints, and takes the window's activity with ``read_vcd``.

States
------

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - State
     - Bench run
     - The bench asserts
   * - ``workload``
     - the bench's workload run (1920 x 16 RGB888 at the byte clock of 8.0 ns), with a 20 us
       window from the middle link line of the frame
     - payload in more than half of the window's byte clocks, ``BYTE_CLK`` running at the
       chip, active panel lines
   * - ``ulps_on``
     - the workload's panel settings, one checked frame of video, then ULPS on every lane;
       the window starts 10 us after ULPS entry
     - ``POWER_MODE`` reads 0x9C before and after, every lane at LP-00, no ``BYTE_CLK`` edge
       at the chip in the window, ``lcd_clk`` running, ``STATUS[5]`` set after ULPS exit
   * - ``ulps_off``
     - as ``ulps_on``, with DCS ``set_display_off`` before ULPS
     - as ``ulps_on`` with ``POWER_MODE`` at 0x98, and the background colour on every
       active pixel of the window
   * - ``workload_run``
     - the whole workload run from time zero, the span that sign-off's power check takes
     - video shown

A state whose bench does not reach it ends in ``STATE FAIL`` and stops the target before the
power engine runs. Note that the specification asks the host to keep the HS clock running while
the display is on, so ``ulps_on`` is a state outside normal operation. With the byte clock
stopped, the scan-out sends no line and the panel shows the background, exactly as with the
display off.

Running
-------

The targets are in ``scripts/power.mk``. They need the final layout (``build/backend/final``),
the typical SPEF (``build/backend/views``) and sign-off's instance table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Runs
   * - ``make power-states``
     - every state, then ``power-tables`` (about 6 minutes at 4 threads, most of it the whole
       workload run, whose dump is about 2 GB)
   * - ``make power-STATE``
     - one state, for example ``make power-ulps_off``
   * - ``make power-tables``
     - the tables of sign-off's instances and of each state, and the clock-gating census
   * - ``make power-selftest``
     - every check on a bad input, after ``power-states``

The results are in ``build/power``: ``STATE/summary.txt`` (total, internal, switching,
leakage, pads and core in mW), ``STATE/instances.tsv``, ``tables_STATE.txt``,
``tables_signoff.txt`` and ``clock_gating.txt``.

Figures
-------

Core power is the total less the pad cells (``u_pad_*``). The tables split each figure by
category, by unit and by clock domain (``scripts/power_table.py``). A flip-flop's domain is
found by tracing its clock pin back through buffers, inverters, clock gates and the test clock
muxes (input A0) to ``u_dphy/BYTE_CLK``, ``u_pad_pix_clk`` or ``u_pad_esc_clk``. Clock-tree
cells take the domain of the registers that they clock, and logic cells that of the registers
that their outputs reach, or ``crossing`` where these differ. Repair buffers take the unit of
the cells that they drive. The census (``scripts/clock_gating_census.py``) counts the
flip-flops behind a clock gate, by unit and domain, from the netlist alone.

The spare cells of release 2.2 (``spare_c*``) form a category and a unit of their own. Their
flip-flops sit on the clock trees ungated, so their clock pins draw power while their domain's
clock runs, and the clock buffers that reach them are counted with the clock trees.

Release 2.0
-----------

On the final layout of release 2.0 the states give these figures, in mW at the typical corner.
The whole workload run lands within 0.4% of sign-off's own figures, core and pads alike. The
workload window is higher than the whole run, because it holds video on every line and the run
also holds the power-up, the configuration and the frame's blanking.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - Total
     - Pads
     - Core
     - Clock trees
     - Flip-flops
     - SRAMs
   * - Sign-off, workload run
     - 110.78
     - 69.63
     - 41.15
     - 9.97
     - 21.88
     - 6.00
   * - ``workload_run``
     - 110.90
     - 69.60
     - 41.30
     - 10.10
     - 21.88
     - 6.00
   * - ``workload`` (window)
     - 155.14
     - 105.97
     - 49.17
     - 10.36
     - 24.23
     - 9.62
   * - ``ulps_on``
     - 15.10
     - 10.98
     - 4.11
     - 1.52
     - 2.55
     - 0.01
   * - ``ulps_off``
     - 15.21
     - 11.09
     - 4.11
     - 1.52
     - 2.55
     - 0.01

In ULPS the byte domain draws only leakage (14 uW). The core's 4.1 mW is the escape domain
(1.8 mW, whose 1,448 ungated flip-flops load on every edge), the pixel domain (2.3 mW) and their
clock trees, and the pads draw 11 mW for ``lcd_clk``, the syncs and DE into 10 pF.

Release 2.1
-----------

On the final layout of release 2.1 (release run of commit 11962c6) the states give these figures,
in mW at the typical corner. The whole workload run lands within 0.35% of sign-off's core power.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - Total
     - Pads
     - Core
     - Clock trees
     - Flip-flops
     - SRAMs
   * - Sign-off, workload run
     - 98.36
     - 69.63
     - 28.73
     - 6.69
     - 13.22
     - 6.00
   * - ``workload_run``
     - 98.43
     - 69.60
     - 28.83
     - 6.78
     - 13.22
     - 6.00
   * - ``workload`` (window)
     - 145.39
     - 105.97
     - 39.42
     - 7.79
     - 17.36
     - 9.62
   * - ``ulps_on``
     - 13.20
     - 10.99
     - 2.21
     - 0.85
     - 1.32
     - 0.01
   * - ``ulps_off``
     - 13.31
     - 11.09
     - 2.21
     - 0.85
     - 1.32
     - 0.01

With the display off in ULPS the core draws 2.21 mW, 7.7% of the workload's core power, against
4.11 mW in release 2.0. The clock gates of the register unit's images and handshakes stop 1,118
of the escape domain's 1,676 flip-flops, so the escape domain falls from 1.8 to 0.8 mW. In both
states 862 flip-flops keep a running clock: 570 in the escape domain (the escape receiver, which
must see the ULPS exit, and the register unit), 292 in the pixel domain (the panel timing and
the pixel side of the register unit, which keep the syncs and the background going), and the
reset synchronizers of those two domains. The table of them by unit is part of
``build/power/tables_STATE.txt``.

Method
------

The activity comes from a zero-delay simulation with cell models made from the typical
Liberty's functions, so it holds no glitches, and combinational switching is lower than in
silicon. Two settings of the power engine are changed for these runs, and both are needed for
the idle states:

* The clocks of the constraints are replaced by one virtual clock of 8.0 ns. The power engine
  gives every pin of an ungated clock tree the full rate of its clock and ignores the VCD there,
  which would count the byte tree as running in ULPS. Without clocks every tree pin takes its
  simulated activity. The loads, drives and case analysis of the constraints stay.
* The clock-to-output arcs of the SRAM and front-end views are read as plain arcs, in a
  run-time copy of their Liberty. The power engine does not propagate activity across such
  arcs, and these views hold state without a register group, so their outputs and the cells
  that they drive would take a default activity.

The engine then takes the activity of every signal pin from the simulation. The run fails
where more than 0.1% of the pins take a default activity (``POWER_UNANNOTATED_MAX``), and lists
them in ``STATE/unannotated.txt``. A missing input, an instance without power, an unparsed line
of an instance table or a netlist instance missing from it fails the tables.

The figures are estimates. They leave out glitches, the front end's own power (a black box),
the SRAMs' power beyond their typical Liberty, and the pads' supply currents beyond the IO
Liberty. The windows are 20 us long, about one and a third panel lines, so a state whose
activity changes over a frame is sampled, not averaged.
