Own sign-off checks
===================

The sign-off command judges the function, timing, layout and power integrity of ``dsirx_chip``.
Seven short scripts of the project cover what it does not measure, beside the floorplan check
that CI runs. They shift patterns through the scan chains, look for unknown control outputs after reset, measure utilization and the front
end's guard band, judge DC electromigration on the power grid, keep signal routing on Metal1 to
Metal5, hold the remaining targets of the specification to their figures, and run the kit's
antenna rules with a diode counted only where it joins the net.

Each check runs from the project's root through make. It prints its progress as it goes and ends
on one verdict line that starts with its name and then ``PASS`` or ``FAIL``. A check that cannot
run fails, so a missing or unreadable input, a crash or a line that the check cannot parse ends in
``FAIL`` and a non-zero exit, never in a pass or a silent skip.

Running the checks
------------------

The targets are defined in ``scripts/checks.mk``, which the Makefile includes.

``make signoff`` builds the layout, runs the sign-off command and then every check through
``make check-all`` with the defaults below, so the checks judge the final layout of
``dsirx_chip``. ``make ci`` also runs ``check-targets`` after the flow, with the synthesized
netlist alone (``BENCH_NETLISTS=$(SYNTH_NETLIST)``), since a build that stops at global
placement has no final netlist. Its simulations take about 2 minutes there.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Runs
   * - ``check-scan``
     - the scan shift simulation through the four chains
   * - ``check-xprop``
     - the four-state simulation of reset
   * - ``check-route-layers``
     - the routing layers of every signal net in the final DEF (``scripts/check_route_layers.py``)
   * - ``check-util``
     - utilization and the guard band of the front end
   * - ``check-em``
     - DC electromigration of the supply nets
   * - ``check-targets``
     - the read latency of every bank and the other targets below
   * - ``check-antenna-strict``
     - the antenna rules on the final GDS, a diode counted only where it joins the net
       (``scripts/check_antenna_strict.py``, about half an hour)
   * - ``check-all``
     - every check, reporting each verdict before it fails on any
   * - ``check-selftest``
     - every check on a bad input, which must fail with its message

The layout checks judge the final layout by default. To try them on the placed design, give the
placed DEF::

    make check-all CHECK_DEF=build/flow/place/dsirx_chip.def

Each check writes into its own folder under ``build/checks/``, where ``check.txt`` keeps the whole
output and the simulation checks keep their file list and log.

The simulator command
~~~~~~~~~~~~~~~~~~~~~

The scan, X and latency checks run the simulator through the make function ``check_sim``, which
the tools include defines. ``$(call check_sim,FILE_LIST,TOP)`` must run the module ``TOP`` from a
list of source files in four states, on at most 4 threads, and pass on any plusargs that follow
it. The list holds one source file a line, and ``+incdir+`` lines for the bench's include
folders. While ``check_sim`` is empty, these checks fail.

The cell models come from the slow standard-cell Liberty, converted by Yosys, so that every
flip-flop updates with a non-blocking assignment. This keeps zero-delay shifts free of races
behind clock buffers and gates. The two integrated clock gates have no function in the Liberty, so
``scripts/check_scan_shift.v`` models them. Pads and SRAMs use the kit's own models.

Inputs
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Variable
     - Default
     - Used by
   * - ``CHECK_DEF``
     - ``build/backend/final/dsirx_chip.def``
     - scan, X, utilization and electromigration
   * - ``SCAN_REPORT``
     - ``build/flow/reports/scan_chains.txt``
     - scan
   * - ``IR_FOLDER``
     - ``build/signoff/dsirx_chip/ir``
     - electromigration
   * - ``EM_NETS``
     - ``VDD VSS``
     - electromigration
   * - ``XPROP_SOURCE``
     - ``layout``, or ``rtl`` for the RTL of ``design.json``
     - X
   * - ``BENCH_LOG``
     - empty, so that the check runs the bench itself
     - targets
   * - ``CHECK_NETLIST``
     - empty, so that the check writes the netlist from ``CHECK_DEF``
     - scan

A netlist given as ``CHECK_NETLIST`` must leave out cells without logic (fill, decap, corner and
bond pad cells), because they have no simulation model.

Scan shift
----------

``scripts/check_scan_shift.tcl`` runs in OpenROAD. It reads the layout, counts the flip-flops,
writes the netlist without cells that have no logic, and simulates the bench
``scripts/check_scan_shift.sv`` on it. The bench holds ``test_mode`` and ``scan_en`` high with
``rst_n`` released and clocks ``esc_clk`` at 40 ns. It starts from unknown flip-flops and drives
each chain from ``scan_in[k]`` with zeros, then ones, each for the chain's length and 16 more
cycles, then 512 pseudo-random bits that differ between chains. It samples ``lcd_rgb[k]``
through the scan output mux while the clock is low. The front end is the port-only stub, since
shift mode does not use it.

The check passes when all of the following hold.

* The chain report lists four chains.
* Every flip-flop of the layout is a scan flop. The spare flip-flops (``spare_cNN_flop_N``) are
  counted apart, because they join no chain, and the floorplan check holds them out of the
  chains.
* Every output bit of each chain, from the chain's length in cycles on, equals the input bit of
  exactly that many cycles before, with no unknown bit.
* The four lengths add up to the number of flip-flops, so the design has full scan.

Lockup latches add no cycle, so a chain's length in cycles is its number of flip-flops. When a
chain does not follow its report, the bench searches for the delay at which it does and reports
it, or reports an inverting chain, or the number of bits that differ.

Unknown outputs after reset
---------------------------

``scripts/check_xprop.tcl`` writes the netlist of the layout, or collects the RTL of
``design.json``, and simulates the bench ``scripts/check_xprop.sv`` in four states. The bench
holds ``test_mode`` and ``scan_en`` low, runs ``esc_clk`` at 50 ns and ``pix_clk`` at 12.987 ns,
and asserts ``rst_n`` for 1 us. In place of the front end it brings a stand-in that runs
``BYTE_CLK`` at 9.624 ns, as a continuous HS clock at 831 Mbps does, with the data lanes in LP-11
and the lane bytes at zero.

It watches ``lcd_de``, ``lcd_hsync``, ``lcd_vsync``, ``lcd_clk`` and ``te`` at the ports, and
``LP_TX_EN``, ``LP_TX_DP``, ``LP_TX_DN`` and ``LANE0_DLY`` to ``LANE3_DLY`` at the front end's
pins. The check passes when none of these is unknown at any time from 200 ns into the reset,
when the asynchronous reset has acted, through 20 us after its release, and when the simulator
reports no error. A failed assertion of the RTL counts as an error.

Utilization and guard band
--------------------------

``scripts/check_utilization.tcl`` reads the layout. It takes the core, subtracts the union of
the SRAMs grown by their placement halo (``MACRO_PLACE_HALO``) and the front end grown by its
60 um guard band, and divides the area of the cells by what is left. Fill, decap and tap cells do
not count as cells. The check passes when both of the following hold.

* The utilization lies within 2 points of the 52% of the specification's floorplan.
* No cell of any kind, fill cells included, and no SRAM overlaps the front end grown by 60 um on
  every side. Pads are left out, because the lane pads stand beside the front end by design.

Electromigration
----------------

``scripts/check_em.tcl`` reads the current of every segment of the power grid from the files
``NET.current.csv`` that the sign-off command's IR-drop check leaves, in amperes, and the limits
``DCCURRENTDENSITY AVERAGE`` of the technology LEF, in mA per um of width on routing layers and in
mA per cut on cut layers. Any other form of that statement fails the check. Run the check after a
sign-off run that included the IR-drop check, since every run empties the sign-off folder first.

The check finds each segment's metal among the net's special wires, the enclosures of its vias,
the supply pins of its cells, macros and pads, and the net's ports. The width of a segment on
one layer is the extent of its shape across the segment's main direction, which is also the
width that the solver gives it. Of the shapes that hold both ends, the one that runs farthest
along the segment carries it, so a rail keeps its own width where a pin finger crosses it. A
segment that crosses from one shape into the next gets the narrower of the two. The pad ring's
supply bands are made of abutted pad and filler pins, so a segment along the ring is judged
against the band's width and not against the length of a narrow filler.

A segment between two layers always belongs to a via of the net's special wiring, because the
solver makes via segments from nothing else. The solver moves each end of a via onto a node of
that layer's own mesh, up to half a node pitch (5 um at most) from the cuts, so the two ends
often lie beside the via and not on it. The check therefore gives such a segment to the nearest
via of its cut layer within 10 um of the box between its ends. The currents of a via's segments
add up, and the sum is divided among its cuts.

The check passes when every wire segment carries at most its layer's limit times its width,
every via at most its layer's limit times its cuts, and every segment lies on a shape of its net.
A segment that lies on nothing fails the check, since its current would otherwise go unjudged.
The check prints the worst place of each layer of each net, and how far the farthest via segment
lies from its cuts.

Other targets
-------------

``scripts/check_targets.tcl`` judges the targets of the specification that no other check
measures.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - Input
     - Pass rule
   * - Line-store read latency of each bank
     - the ``FIGURE read_latency_bankN`` lines of the bench's run ``+test=latency``
     - all eight present, each from 1 to 6 cycles, and the run passes with no error
   * - Standard cells
     - the synthesized netlist, without buffers, tie cells, pads and macros
     - within 10% of 31,000
   * - Clock gating
     - the synthesized netlist
     - at least one integrated clock gate
   * - Scan-out FIFO depth
     - ``SO_FIFO_DEPTH`` in the RTL
     - 8 to 32 entries
   * - Lane bytes after ``BYTE_CLK``
     - the front end's slow Liberty view
     - every clock-to-output value of ``LANEn_DATA`` at least 4.3 ns
   * - Delay-code and LP-transmit setup
     - the front end's slow Liberty view
     - every setup value of ``LANEn_DLY`` and ``LP_TX_*`` at least 4.8 ns

The check runs the latency run itself in the simulator, with the files of ``design.json``. Where
the bench's model of a macro replaces a design file, the design file is left out, and packages
and modules that the bench names are taken from its folders, each package ahead of its users. A
file that would define a module a second time is left out, so the front end's stub never replaces
the bench's model of it. To
judge a log from elsewhere, give it as ``BENCH_LOG``. The check writes a table of every target,
with the latency of each bank for the hand-off, to ``build/checks/targets/targets.txt``.

A latency field of 0 means that no read of that bank was measured, so it fails too. The front
end's views give a delay that grows with load. A view may only be slower than the
specification, so the least value of each table must reach the specification's figure.

Runs at the grade's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 runs the pixel clock at 12.987 ns and the byte clock at 8.0 ns. The front end's
model gives ``BYTE_CLK`` a period of 9.624 ns unless the run sets another with
``+byte_period_ns``, and it prints the period that it uses (``dphy_fe: byte clock period 8.000
ns``). The check runs in the four-state simulator, takes the pixel period from the first clock of
``design.json`` and the byte period from ``GRADE_BYTE_NS`` (8.0), and adds both to every run
itself, so a list may name the byte period only with that value and never the pixel period.

* The twelve runs of ``design.json`` on the RTL, as sign-off's bench group runs them.
* The grade testbench's eight runs on the RTL, from ``tests/cases/bench_runs_grade.txt``, or
  their short forms from ``tests/cases/bench_runs_grade_short.txt`` when ``GRADE_FORM=short``,
  which a build without a final layout (``LAYOUT_TARGETS=0``, as in CI) takes. The full
  forms may take up to ``GRADE_SECONDS`` (600 s) each.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - Input
     - Pass rule
   * - Each run
     - the twelve runs of the bench, the grade testbench's eight runs
     - the log gives a pixel period of 12.987 ns and a byte clock period of 8.000 ns, ends in
       ``BENCH PASS`` and has no ``BENCH FAIL``, error or failed assertion
   * - Payload rate
     - ``FIGURE payload_bytes_per_clock`` of the workload run
     - at least 4.0 bytes per byte clock
   * - Underrun
     - ``FIGURE underrun_cycles`` of the workload run
     - 0 cycles
   * - Read latency of each bank
     - ``FIGURE read_latency_bankN`` of the latency run
     - all eight present, each from 1 to 6 cycles

A run also fails when the simulator cannot build or start it, when it ends with a non-zero status,
and when it outlasts its time budget. A missing or unreadable ``FIGURE`` line fails the check too.
A run that ``tb/pending`` lists as a bench item of sign-off (``dsirx_chip:bench:run/test=...``)
and that fails with ``BENCH FAIL`` at the right clocks is reported as a listed miss with the
row's reason and does not fail the check. A listed run that passes fails the check, so that the
row is taken out.

The testbench itself still assumes 9.624 ns in two places, which the runs at 8.0 ns cannot change.
It expects each frame's first packet 26 byte clocks after the start of the burst, which at 8.0 ns
is 42 ns early. That is far inside the one-line window in which the panel monitor matches frames.
The ``rst_n`` sweep of ``reset_sweep`` aims its first reset 30 byte clocks into the burst, and at
8.0 ns every step lands 49 ns (about six byte clocks) later in the burst than it does at 9.624 ns.

To judge logs from elsewhere, give them as ``GRADE_LOGS`` (the bench's runs) or
``GRADE_EXTRA_LOGS`` (the grade testbench's), separated by spaces. Each log stands in for the run
that its start line names (``workload: start, seed 1``), and the check runs the others itself. The
self-test gives it these hand-written logs from ``tests/cases/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Case
     - Bad input
     - Expected message
   * - ``grade_payload_short``
     - a workload run that moves 3.9 bytes per byte clock
     - ``payload at 12.987 ns, byte clock 8.0 ns: 3.900 bytes``
   * - ``grade_underrun``
     - a workload run with 12 underrun cycles
     - ``underrun at 12.987 ns, byte clock 8.0 ns: 12 cycles``
   * - ``grade_reset_random_fail``
     - a run of ``reset_random`` that ends in ``BENCH FAIL``
     - ``run reset_random seed 1 at 12.987 ns, byte clock 8.0 ns: BENCH FAIL``
   * - ``grade_wrong_period``
     - a passing workload run at the 14.44 ns pixel period
     - ``run workload at 12.987 ns, byte clock 8.0 ns: BENCH PASS at 14.440 ns``
   * - ``grade_byte_period_default``
     - a passing workload run with the model's 9.624 ns byte clock
     - ``run workload at 12.987 ns, byte clock 8.0 ns: BENCH PASS at 12.987 ns, byte clock
       9.624 ns``
   * - ``grade_latency_bank5_slow``
     - a latency run in which bank 5 takes 7 cycles
     - ``read latency of bank 5 at 12.987 ns, byte clock 8.0 ns: 7 cycles``
   * - ``grade_extra_fail``
     - a run of ``wuxga_video`` that ends in ``BENCH FAIL``
     - ``run wuxga_video at 12.987 ns, byte clock 8.0 ns, dsirx_grade_tb: BENCH FAIL``

Runs on the netlists
~~~~~~~~~~~~~~~~~~~~

The check also runs the bench on gate-level netlists at the grade's clocks. Every netlist of
``BENCH_NETLISTS`` runs the four runs of ``tests/cases/bench_runs_grade_netlist.txt``
(``workload``, ``latency``, and ``reset_random`` with seed 1 and with seed 7). The two seeds run
as two runs here, because a final netlist simulates about fifteen times slower than the RTL and
each run must end within the bench's 40 s.
Each run is judged by the rules of the table above, with its verdict, both clock periods, the
workload's payload and underrun, and the latency of every bank. A target is named after the folder
of its netlist (``run workload at 12.987 ns, byte clock 8.0 ns, synth netlist``), so two netlists
from one folder cannot be given together.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - ``BENCH_NETLISTS``
     - Use
   * - ``build/flow/synth/dsirx_chip.v build/backend/final/dsirx_chip.v``, the default
     - ``make check-all`` and so ``make signoff``, on the synthesized and the final netlist
   * - ``build/flow/synth/dsirx_chip.v``
     - a build that stops at global placement, as the test command's flow does

A named netlist that does not exist fails the check before any run, and so does an empty
``BENCH_NETLISTS``. After a build through global placement you must therefore give the
synthesized netlist alone::

    make check-targets BENCH_NETLISTS=build/flow/synth/dsirx_chip.v

The netlist takes the place of the RTL files in the file list. The check reads which modules
the netlist defines, and it takes an RTL file only where that file defines a package or module
that the bench names and the netlist does not. Both netlists are flat and define only
``dsirx_chip``, and the bench imports no package of the design, so no RTL file is taken. The
bench's files and the front end's model stay, and the cell, clock gate, pad and SRAM models are
those of the RTL runs. The final netlist holds the 94 bond pads (``bondpad_70x70``), which are
only metal and have no model, so the check simulates a copy without them, written to
``build/checks/targets/final/``. The runs start from unknown flip-flops in four states and
without specify blocks, so they check function and reset at gate level, not timing.

The simulator runs on 4 threads. The check prints each run's build and wall time, and each
design's total. The other runs of ``design.json`` are not part of the netlist list, because the
final netlist does not fit them into the budget of a run.

To judge netlist logs from elsewhere, give them as ``NETLIST_GRADE_LOGS``, each entry in the form
``NETLIST=LOG``, since a log does not name its
netlist. A log for a netlist that ``BENCH_NETLISTS`` does not name fails the check. The
self-test's cases of this check give ``BENCH_NETLISTS`` the synthesized netlist alone and run the
workload alone on it (``tests/cases/checks/netlist_workload.txt``), which keeps each case to about
a minute.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Case
     - Bad input
     - Expected message
   * - ``netlist_missing``
     - ``BENCH_NETLISTS`` naming a netlist that does not exist
     - ``cannot run: no netlist``
   * - ``netlist_none``
     - an empty ``BENCH_NETLISTS``
     - ``cannot run: BENCH_NETLISTS is not set``
   * - ``netlist_log_unnamed``
     - a log given for the final netlist while only the synthesized netlist is named
     - ``which BENCH_NETLISTS does not name``
   * - ``netlist_workload_fail``
     - a workload run of the synthesized netlist with an unknown ``lcd_de``, ending in
       ``BENCH FAIL``
     - ``run workload at 12.987 ns, byte clock 8.0 ns, synth netlist: BENCH FAIL``
   * - ``netlist_byte_period_default``
     - the log of ``grade_byte_period_default``, given for the synthesized netlist's runs
     - ``run workload at 12.987 ns, byte clock 8.0 ns, synth netlist: BENCH PASS at 12.987 ns,
       byte clock 9.624 ns``

Self-test
---------

``make check-selftest`` runs each check on a bad input from ``tests/cases/checks/`` and passes only
when every check fails with the expected message. The scan and X cases edit a copy of
``CHECK_DEF``, so you need a layout for them. Give the placed DEF until the final one exists.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Case
     - Bad input
     - Expected message
   * - ``scan_open_input``
     - the layout with ``scan_in[0]`` cut off its pad
     - ``FAIL chain 0``
   * - ``scan_chains_short``
     - a chain report of four chains of 1000 flip-flops
     - ``shifts through N flops, not 1000``
   * - ``xprop_no_reset``
     - the layout with every ``RESET_B`` pin off its net
     - ``control outputs are unknown after reset``
   * - ``utilization_guard_band``
     - a small layout with an inverter in the guard band, south-east of the front end
     - ``guard band holds``
   * - ``em_overload``
     - a small grid whose Metal1 rail of 0.44 um carries 2 mA
     - ``VDD Metal1 carries``
   * - ``em_stray_segment``
     - a small grid with one via segment whose ends lie on either side of its via, and two
       segments far from any shape
     - ``VDD: 2 segments lie on no shape``
   * - ``latency_bank5_slow``
     - a bench log in which bank 5 takes 7 cycles
     - ``read latency of bank 5: 7 cycles``
   * - ``antenna_long_wire``
     - a GDS, written by ``tests/cases/checks/antenna_long_wire.py``, with one 0.065 um2 gate
       whose only net is a 10 x 10 um Metal1 plate and no diode
     - ``antenna markers: Ant.b_Metal1``
   * - ``core_power_release_2_0``
     - sign-off's power figures of release 2.0 (``power_release_2_0.json``)
     - ``core power on the workload: 41.15 mW``
   * - ``core_power_other_run``
     - a power figure from the workload without its byte period
     - ``power run is``
   * - ``hold_cells_release_2_0``
     - a layout of release 2.0's 2,804 hold cells, written by ``hold_cells_def.py``
     - ``hold cells: 2804 cells``
   * - ``hold_below_floor``
     - timing reports with the byte clock's hold at +0.100 ns
     - ``hold of byte_clk in func: +0.100 ns``
   * - ``idle_power_over``
     - a display-off state of 12.5 mW of core power
     - ``core power, display off in ULPS: 12.500 mW``
   * - ``spares_few_clusters``
     - the final layout without the multiplexer of any cluster (``spares_few_clusters.sed``)
     - ``FAIL full spare clusters: 0 of``
   * - ``spares_cell_out_of_reach``
     - the final layout with the byte reset synchronizer moved to the die's south-west corner
     - ``FAIL spare reach:``
   * - ``spares_area_over``
     - the final layout with every spare placed three times over (``spares_area_over.sed``)
     - ``FAIL spare cell area:``
   * - ``spares_flop_far``
     - the final layout with the timing generator's DE register moved among lane 2's registers
       in the west band (``spares_flop_far.sed``)
     - ``FAIL spare flip-flop reach:``
   * - ``spares_no_delay_cell``
     - the final layout without the delay cell of any cluster (``spares_no_delay_cell.sed``)
     - ``FAIL spare delay cells: 0 of``
   * - ``spares_power_table_missing``
     - no power instance table from sign-off
     - ``cannot run: no file``

Release 2.1's layout targets
----------------------------

On the final layout the targets check also holds release 2.1's three targets. CI builds no final
layout, so it gives ``LAYOUT_TARGETS=0`` and the check prints that these are not judged.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Figure
     - Bound
   * - Core power on the workload
     - sign-off's ``power_mw`` less ``pad_power_mw`` (``SIGNOFF_REPORT``), only from the run
       ``test=workload +byte_period_ns=8.0`` in mode ``func`` at ``typ_1p20V_25C`` and from
       sign-off 1.6d, as for release 2.0
     - at most 85% of release 2.0's 41.150 mW, that is 34.98 mW
   * - Hold cells
     - instances named ``hold*`` in the final DEF; delay cells among them are counted too
     - at most 1,869, a third fewer than release 2.0's 2,804
   * - Hold of each clock group that release 2.0's ECO round pads
     - the worst slack of each path group in sign-off's hold report at the fast corner
       (``SIGNOFF_TIMING``)
     - release 1.1's worst: byte +0.113, escape +0.119, pixel +0.152, scan +0.113 ns
   * - Core power with the display off and the link in ULPS
     - the ``core`` line of the state's summary from ``make power-states`` (``IDLE_SUMMARY``,
       *Power of the idle states*)
     - at most a quarter of the workload's core power above

A target named in ``TARGET_MISSES`` (``NAME=REASON``, separated by semicolons) that fails is
printed as a listed miss with its reason, and the check still passes. A listed target that passes
is printed as met. Release 3.0.2 lists none.
``make signoff`` runs ``make power-states`` after the sign-off run, so that the check finds both
reports.

Spare targets
-------------

On the final layout the targets check also holds the spare cells to the specification's plan
(section Spare cells). Spares are the instances named ``spare_cNN_*``, and a cluster's centre is
the centre of the box around its cells.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Figure
     - Bound
   * - Full clusters
     - clusters that hold every kind of ``SPARE_CELLS`` in its count, with the planned cells
     - at least ``SPARE_MIN_CLUSTERS``, 45
   * - Reach
     - the distance from every logic cell's centre to the nearest cluster's centre, straight;
       every core cell counts that is not a spare, filler, decap or antenna cell
     - at most ``SPARE_REACH``, 150 um
   * - Spare flip-flop reach
     - the distance from every flip-flop's centre to the nearest spare flip-flop of its clock
       domain (``SPARE_DOMAINS``), found by tracing its clock pin up the tree to the root of a
       domain's reset synchronizer; a flip-flop on no domain's root fails
     - at most ``SPARE_REACH``, 150 um
   * - Spare delay cells
     - full clusters, those with spare flip-flops, that hold a cell of ``HOLD_DELAY_CELLS``
     - every full cluster
   * - Spare area
     - the spares' cell area over the core left by SRAMs, halos and the keep-out, as
       ``check-util`` measures it
     - at most 1.5%
   * - Cells of the final layout
     - logic cells and spare cells, counted apart; the planned size is judged on the synthesized
       netlist, which holds no spare
     - reported
   * - Spare cells' power
     - the sum of the spares' rows of sign-off's power instance table
     - reported

Floorplan check
---------------

``make check-floorplan`` holds a placed DEF (by default the detailed placement, in CI the spare
stage's) and the flow's settings to the floorplan: routing layers, utilization, the front end's
keep-out, pad sides and sites, SRAM orientation and columns, channel contents and the scan
chains. It also holds the spare cells:

* at least ``SPARE_MIN_CLUSTERS`` full clusters, each cluster exactly the planned mix of its
  shape, and names by kind and cluster;
* every logic cell within ``SPARE_REACH`` of a cluster's centre;
* no spare in the front end's guard band, on an SRAM or in its halo;
* every spare input on a tie of its own cluster at the planned level, each flip-flop's D, SCD and
  SCE on its own low tie, its clock pin on a clock net and its reset pin on a domain's
  synchronizer output;
* no spare output on a net, so no spare drives logic or joins a chain.

``make check-floorplan-broken`` runs the check on a copy of the DEF and settings broken by
``tests/cases/floorplan_broken.sed`` and ``floorplan_broken_settings.mk``. It passes only when
the check fails with each line of ``tests/cases/floorplan_broken.expected``, one for each fault
that the copy holds.

Routing layers
--------------

The sign-off command's routing check counts the ports' shapes too, and the ports of this chip
are its bond pads, which the kit draws on TopMetal2. So that check cannot tell a chip with a pad
ring from one routed above Metal5. ``check-route-layers`` reads the regular nets of the final
DEF, leaving out the supply nets and the ports' own shapes, counts the wire segments on each
layer and fails when any signal net has a segment above Metal5. Its bad input,
``tests/cases/checks/route_above_metal5.def``, has one net with a TopMetal1 segment.

Antenna rules
-------------

The kit's antenna deck takes a net as protected when a diode joins it at any metal level, so a
gate whose long wire reaches the diode only through a higher metal passes, although the lower
metal was etched while the gate had no diode. The flow's own antenna check works from the LEF
views' antenna areas, not from the GDS.

``check-antenna-strict`` writes a run-time copy of the kit's deck into its run folder, in which
each layer's area counts towards a gate's ratio only while no diode has joined the net up to that
layer, and no net is taken as protected as a whole. It runs the copy on the final GDS with KLayout
on four threads and fails on any marker, printing each rule's count and the worst gate's summed
metal ratio and place. It fails when the deck cannot be edited as expected (each edit must match
once), when KLayout stops or writes an error, and when the report has no rule or cannot be read.
``--report FILE`` judges a report that exists. A small layout with a Metal1 plate of 10 x 10 um
on one gate fails (the self-test above); the same layout with a plate of 1.2 x 0.7 um (ratio 13)
passes. The front end is a black box in the GDS, so the gates inside it are not judged.

Release 2.2.1's change level
----------------------------

Release 2.2.1 was a metal-only change on release 2.2's layout, and its commit (c3728f5) holds the
checks that only such a change needs: the change list's distances and pins, the list of rerouted
nets and the mask list from an XOR of the two GDS files. Release 3.0 builds from RTL with the
change folded in, so those checks are not part of the current build. The targets check still
counts a cluster as full only when none of its spares is used, where a used spare has a pin other
than a flip-flop's clock and reset on a net that is not a spare tie, and reports the used spares.
