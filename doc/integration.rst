Integration notes
=================

Kathmandu-DSIRX is delivered as one flat chip, ``dsirx_chip``, with its pad ring. These notes are
for the team that places it in a package and on a board, and for anyone who takes over the
implementation.

Hand-off views
--------------

Release 3.0.2 is the current release: it keeps release 3.0.1's clocks, pins, registers and
floorplan, mends three faults of 3.0.1's RTL and takes a copy of the read-back response out of the
core (section Release 3.0.2). Release 3.0.1 mended seven faults of 3.0's RTL (section Release
3.0.1) and is rebuilt from commit 8c38082. Release 3.0 drove the
pixel clock to 77.0 MHz for 1920 x 1200 panels at 60 Hz, took release 2.2.1's ``MODE[0]`` change
into the RTL and placed the spares afresh (section Release 3.0), and it is rebuilt from commit
69d6d5f. Release 2.2.1 is rebuilt from commit c3728f5, where ``make signoff``
builds releases 2.2 and 2.2.1, release 2.2 also from its own commit 2a53350, release 2.1 from
11962c6, release 2.0 from 270bffb, and releases 1.0 and
1.1 from e470de2. The pins, the abstract and the pad table of every release agree; the netlists,
parasitics and timing views differ.

``make views`` builds every view of the final layout under ``build/backend/views``, from the
database that ``make gds`` leaves in ``build/backend/final``, and checks that the committed pad
table still matches that layout. You can also build a single view by its path, for example
``make build/backend/views/dsirx_chip_typ_1p20V_25C.lib``. Nothing built is committed. Paths in
the table are under ``build/backend``.

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 14 22

   * - View
     - Target
     - Path
     - Corner or mode
     - Purpose
   * - GDS with seal ring and fill
     - ``views``, ``gds``
     - ``views/dsirx_chip.gds``, a copy of ``final/dsirx_chip.gds``
     - none
     - mask data, to be merged with the front end's layout
   * - Abstract
     - ``views``
     - ``views/dsirx_chip.lef``
     - none
     - outline and bond pads, for package and board tools
   * - Timing views
     - ``views``
     - ``views/dsirx_chip_slow_1p08V_125C.lib``
     - slow, functional
     - timing at the chip's pins
   * -
     - ``views``
     - ``views/dsirx_chip_typ_1p20V_25C.lib``
     - typical, functional
     - timing at the chip's pins
   * -
     - ``views``
     - ``views/dsirx_chip_fast_1p32V_m40C.lib``
     - fast, functional
     - timing at the chip's pins
   * - Netlist without physical cells
     - ``views``
     - ``views/dsirx_chip.v``
     - none
     - simulation, timing and equivalence
   * - Netlist with physical cells
     - ``views``
     - ``views/dsirx_chip_physical.v``
     - none
     - LVS, with supply connections
   * - Parasitics
     - ``views``
     - ``views/dsirx_chip_slow_1p08V_125C.spef``
     - slow
     - timing with the netlist
   * -
     - ``views``
     - ``views/dsirx_chip_typ_1p20V_25C.spef``
     - typical
     - timing with the netlist
   * -
     - ``views``
     - ``views/dsirx_chip_fast_1p32V_m40C.spef``
     - fast
     - timing with the netlist
   * - Constraints
     - ``views``
     - ``views/dsirx_chip_func.sdc``
     - functional
     - timing in operation
   * -
     - ``views``
     - ``views/dsirx_chip_shift.sdc``
     - scan shift
     - timing of the chains on the tester
   * -
     - ``views``
     - ``views/dsirx_chip_views.sdc``
     - functional
     - the functional constraints without ``set_driving_cell``, read to write the timing views
   * - Layout database and DEF
     - ``gds``
     - ``final/dsirx_chip.odb``, ``final/dsirx_chip.def``
     - none
     - the source of every view above
   * - Package pin table
     - ``pad-table``, ``pad-table-check``
     - ``views/package.rst``, compared with the committed ``doc/package.rst``
     - none
     - bonding diagram and package pin-out
   * - Spare list
     - ``views``, ``spare-report``
     - ``views/dsirx_chip_spares.csv``, with ``reports/spare_report.txt``
     - none
     - every spare cell with its kind, place, cluster and domain, for metal-only changes

The committed views of the front end are listed in *D-PHY front end*, Views. The constraints are
also committed, as ``constraints/dsirx_chip_func.sdc`` and ``constraints/dsirx_chip_shift.sdc``.

Views in detail
~~~~~~~~~~~~~~~

The abstract is a block of 2740 x 2740 um with 78 pins, all on the bond pads' TopMetal2. These are
74 signal pins and ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``, with four or six bond pads each. It
obstructs Metal1 to TopMetal1 over the whole die and TopMetal2 inside the seal ring, bond pads
included, so it serves placement and bonding but not routing to the pads.

The timing views are written in the functional mode, one corner per session, from the placed
and extracted layout. With several corners loaded, the fast view would take the slow corner's
clock arrivals and so hide hold misses at the board. In the release 2.0 views, ``lcd_de`` leaves
``pix_clk`` after 5.878 ns at the slow corner and 2.376 ns at the fast one, at the first point
of its delay table. ``lcd_rgb``, ``lcd_de``, ``lcd_hsync``, ``lcd_vsync`` and ``te`` have
clock-to-output arcs from the rising edge of ``pix_clk``, and ``lcd_clk`` a combinational arc
from ``pix_clk``. ``rst_n`` has setup arcs to ``pix_clk`` and ``esc_clk``. The byte clock starts
inside the front end, so no arc refers to it. The lane pins, ``dphy_avdd``, ``dphy_avss``,
``scan_in``, ``scan_en`` and ``test_mode`` have no arcs. Note that the views' voltage map gives
``IOVDD`` the core voltage of the corner, so you should take pad supply voltages from the pads'
own Liberty.

The netlist without physical cells leaves out the core's filler and decap cells and the ring's
I/O filler, corners and bond pads. It keeps the antenna diodes, because their pins load the
nets that timing reads. The netlist with physical cells holds every instance of the layout
and connects the supply pins.

The three parasitic files hold the same nets, every regular net of the layout. They differ only in their capacitance unit (1.12, 1.0 and 0.88 pF for slow, typical and fast), and the
resistance is nominal at every corner. The 74 nets from the bond pads to the pad cells are
special nets of the layout and have no parasitics, as in sign-off.

Package pins
------------

The pad table in *Kathmandu-DSIRX package pins* gives each of the 100 package pins with its pad
site, signal, pad cell and bond pad centre. Pin 1 is at the die's north-west corner and the pins
are numbered counter-clockwise seen from the top. ``make pad-table`` writes the table again from
``flow/pad_list.csv`` and the final DEF, and ``make pad-table-check`` fails when the committed
table differs from the one that the final layout gives. Both also fail when the layout's pads,
bond pads and ports disagree with the pad list.

The front end
-------------

The front end is a black box. Its views describe the timing the core relies on: lane bytes valid
4.3 ns after ``BYTE_CLK`` at the slow corner, and 4.8 ns of setup on the delay codes (against
``BYTE_CLK``) and the LP transmitter inputs (against ``ESC_CLK``). Its LEF view carries VDD and
VSS stripes on Metal5, which the grid's TopMetal1 straps cross. A real front end must meet these
figures at its pins, stop ``BYTE_CLK`` only in LP and ULPS, and deliver bit 0 of each raw byte as
the first bit received.

The GDS holds the front end as the cell ``dphy_fe`` with its outline alone, placed in R0 at
(357.12, 2084.88) um. You must replace that cell with the real layout of the same name and size,
whose pins and Metal5 stripes lie where its abstract puts them, because the chip's wires and via
stacks end there. No fill is drawn inside it, metal fill keeps 0.42 um off its edge, and Activ and
GatPoly fill also keep out of its 60 um guard band, so the real layout must bring its own fill
and density.

The simulation model ``views/dphy_fe_model.sv`` is fed by the testbench's package
``tb/dphy_lane_pkg.sv``. It does not read the analog lane pins, because the kit's analog pad
passes no signal in simulation.

Clocks and resets at the pins
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Requirement
   * - ``pix_clk``
     - 77.0 MHz for 1920 x 1200 or 69.25 MHz for 1080p, high for 45% to 55% of its period,
       asynchronous to the link
   * - ``esc_clk``
     - 20 MHz in operation, 25 MHz as the scan clock
   * - ``rst_n``
     - low for at least 200 ns; asynchronous
   * - ``test_mode``, ``scan_en``
     - tie low on the board for operation; both high only to shift the chains, with ``rst_n``
       held high
   * - ``lcd_clk``
     - the panel samples on its falling edge; data and syncs change after its rising edge

The host must follow the requirements in *Kathmandu-DSIRX specification*, Host requirements:
continuous HS clock during video and memory access, every LP state at least 100 ns, an EoT packet
at the end of each burst, and at least 1 us from the start of the HS clock to the first burst.

Link rates
~~~~~~~~~~

A host may run its D-PHY at any HS rate from 831 Mbps to 1.0 Gbps per lane for 1080p, which
gives a byte clock of 103.9 to 125 MHz on ``BYTE_CLK``, and from 924 Mbps to 1.0 Gbps for
1920 x 1200, where a burst can hold the scan-out's read port to one grant in two. Releases 2.0
and later are timed at 125 MHz. A 1080p60 RGB888 line
needs 1442 byte clocks of the panel's line time, which is 1560 byte clocks at 831 Mbps and 1877 at
1.0 Gbps, so at 1.0 Gbps a host can send each line as a burst and return to LP. Below 831 Mbps
the link cannot carry 1080p60 RGB888. Releases 1.0 and 1.1 are timed for 831 Mbps only.

Panel polarity
--------------

``lcd_hsync``, ``lcd_vsync`` and ``lcd_de`` are active high while the register ``POLARITY`` (0x22,
*Kathmandu-DSIRX interface*, section Registers) holds its reset value 0. Set the bit of every panel
input that is active low.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Panel HSYNC
     - Panel VSYNC
     - Panel DE
     - ``POLARITY``
   * - high
     - high
     - high
     - 0x0000
   * - low
     - high
     - high
     - 0x0001
   * - high
     - low
     - high
     - 0x0002
   * - low
     - low
     - high
     - 0x0003
   * - high
     - high
     - low
     - 0x0004
   * - low
     - high
     - low
     - 0x0005
   * - high
     - low
     - low
     - 0x0006
   * - low
     - low
     - low
     - 0x0007

Write ``POLARITY`` after every ``rst_n``, before you send ``set_display_on`` and enable the panel.
DCS ``soft_reset`` and the reset trigger keep ``POLARITY``, so you need not write it again after
them. Note that the panel timing also runs with the display off, so ``set_display_off`` does not
stop the three outputs. A generic short write (0x23) or long write (0x29) sets ``POLARITY``, by
LPDT with the HS clock stopped or in an HS burst. The chip takes the value in the last line of
each frame, and each output switches only after it has been deasserted for two clocks, so the
panel sees no shortened or extra pulse. A pixel soft reset, DCS ``soft_reset`` or the reset
trigger holds the three outputs at the deasserted level of ``POLARITY``.

``rst_n`` clears ``POLARITY``. During and after ``rst_n`` the three pins are low, and once the
panel timing runs they are active high until the chip takes your ``POLARITY`` write. For a panel
with active-low inputs low is the asserted level. Keep such a panel disabled, by its reset or its
display enable, for two frames (33.4 ms with the reset timing) after your ``POLARITY`` write, because a write that lands
at the end of a frame's last line can take effect one frame later.

Read latency per bank
---------------------

The figure is the line store's read latency on the memory read-back port (P3), in byte clocks from
the port's registered request to its registered data, without contention. The bench's
``latency`` run reads back in command mode with the display off, so the scan-out port makes no
request, and every bank gives 5, the latency of a read that waits for no other port. The bench
reads the figure from the ``LS_LATENCY`` registers, which the line store sets at each read-back
(*Kathmandu-DSIRX specification*, Line store). The scan-out port (P2) has the same pipeline. The
RTL runs are those of ``tb/run_bench.sh latency``. The netlist runs are sign-off's gatesim group,
whose ``latency`` run passed on the final netlist and on the synthesized one from three random
starts and from all ones; the group prints no figure of its own, so the figures are taken from
the ``FIGURE read_latency_bankN`` lines of its run logs. The figures below are those of the
release 2.0 build at commit 270bffb (run record *Release 2.0 sign-off run*): the bench group's
RTL run and the gatesim group's eight netlist runs each gave 5 for every bank, and so did the
project's own targets check at the 9.624 ns and the 8.0 ns byte clock, on the RTL and on both
netlists. The read pipeline is the
same as in releases 1.0 and 1.1, which gave the same figures.

.. list-table::
   :header-rows: 1

   * - Bank
     - RTL, both simulators
     - Synthesized netlist, four starts
     - Final netlist, four starts
     - Bound
   * - 0
     - 5
     - 5
     - 5
     - 6
   * - 1
     - 5
     - 5
     - 5
     - 6
   * - 2
     - 5
     - 5
     - 5
     - 6
   * - 3
     - 5
     - 5
     - 5
     - 6
   * - 4
     - 5
     - 5
     - 5
     - 6
   * - 5
     - 5
     - 5
     - 5
     - 6
   * - 6
     - 5
     - 5
     - 5
     - 6
   * - 7
     - 5
     - 5
     - 5
     - 6

The netlist runs take the cells from their Liberty without delay, so they show the cycle count of
the final netlist, not its timing, which sign-off checks apart.

Scan
----

Four chains run from ``scan_in[3:0]`` to ``lcd_rgb[3:0]`` with ``test_mode`` and ``scan_en`` high and
the scan clock on ``esc_clk``. The chains are stitched by location after the first global placement,
so their order follows the layout; ``make check-scan`` flushes them and shifts a known pattern
through each.

Spare cells and metal-only changes
----------------------------------

Release 2.2 carries spare cells in the base layers for fixes made in metal and vias alone. They
stand in clusters over the logic area, so that every logic cell and every free row lies within
150 um of one, as planned in *Kathmandu-DSIRX specification*, Spare cells. A full cluster holds
two scan flip-flops, a MUX2, two NAND2, two NOR2, two inverters, an XOR2, an AOI21, an OAI21,
a BUF2 and its tie cells. A strip cluster, in the strips between the SRAM columns' outer edges and
the core's edge, holds the same gates without the flip-flops. ``make views`` writes the list of
every spare from the final layout to ``build/backend/views/dsirx_chip_spares.csv``, with its kind,
cell, place, cluster, the cluster's shape and the domain of its flip-flops. ``make spare-report``
gives the router's access to every spare pin and the global route's use of Metal2 to Metal5
around each cluster, so you can see which clusters lie in crowded routing before a fix needs
them.

A metal-only change works as follows.

#. Pick the nearest cluster with the cells that the fix needs and room on the layers around it.
   Flip-flops of the right domain stand in full clusters only.
#. Cut each spare input that the fix uses from its tie net, by removing the via or wire of the
   tie net that reaches the pin, and route the pin to its new driver. The tie cells stay. A spare
   input that the fix leaves unused stays tied.
#. Connect each spare output that the fix uses. No spare output has a wire before the change.
#. A spare flip-flop is already on a leaf of its domain's clock tree and on the domain's
   synchronized reset, with D, SCD and SCE tied low, so it holds 0. The fix cuts D from its tie
   and uses Q. It keeps SCD and SCE tied, so it stays outside the scan chains, and the chains keep
   their length of 2,245. Such a flip-flop is not covered by scan, and the test notes must list it.
#. A register on another reset (``byte_por_rst_n``, ``pix_por_rst_n`` or the reset of a
   handshake's held words) has its spare's reset pin moved to a leaf of that reset net that drives
   fewer than 8 pins. A spare cannot stand in for a delay-code register: it sits on a byte-tree
   leaf about five buffers after the delay codes' own branch, which misses their 2.96 ns output
   budget by about 0.27 ns.
#. Take a constant from ``tielo_1``, ``tiehi_0`` or an unused flip-flop's tie. The first low tie
   of each cluster already drives 8 inputs, the fanout limit.
#. Change only Via1 to Via4 and Metal2 to Metal5. Metal1 inside the cells, the base layers and
   the grid on TopMetal1 and TopMetal2 stay as they are.

A fix that spans two domains needs a crossing of the kinds given in *Kathmandu-DSIRX
specification*, Configuration crossings, named in the change level's sign-off configuration. The
first change, release 2.2.1's ``MODE[0]`` held to the end of the active line, took ten spares of
release 2.2's clusters 22, 49 and 52 and a new two-flop crossing of spare flip-flops.
A new register bit takes a flip-flop and a multiplexer in the escape domain and a copy in the
byte domain, so it spans three or four clusters, because each cluster has one multiplexer.

Release 2.2.1's change was a script on the routed database of release 2.2, with the RTL change
as a patch, and a sign-off configuration of its own with the same limits (commit c3728f5). Its ``[frozen]`` table names
that database as the start and keeps the base layers, the pins, the pin order and the outline,
so that sign-off failed on any moved, added or removed cell, and its equivalence checks compared
the final netlist with the patched RTL. A later change can follow the same pattern.

Release 3.0.2
-------------

Release 3.0.2 is laid out afresh from its RTL by release 3.0.1's scripts, with hold repair padding
with delay cells alone, so every view but the pins, the abstract's outline and the pad table is
new. Its changes at the pins are listed at the head of *Kathmandu-DSIRX interface*. For the host:

- the mode-change wait after an HS write of ``MODE`` is again one panel line plus 1 us, whatever
  other writes wait in the HS register image;
- the four data lanes' first bits after HS-zero may lie up to 16 bit times apart, and a sync with
  one wrong bit on lane 0 is received as data before any legal packet;
- a memory read that arrives while the previous response still crosses into the escape clock
  starts up to about 250 ns later, which no response time depends on.

Inside, lane 0 asks lane 3 before it takes some preamble matches (``lane3_preamble``,
``lane3_active``), and the memory read crossing samples ``mem_cmd``'s response registers in place,
so its held word is gone and ``rd_bytes`` and ``read_target`` are the source registers of that
crossing.

Release 3.0.1
-------------

Release 3.0.1 is laid out afresh from its RTL by release 3.0's scripts, so every view but the
pins, the abstract's outline and the pad table is new. Its changes at the pins are listed at the
head of *Kathmandu-DSIRX interface*. For the host:

- a calibration burst whose preamble on lane 0 has two wrong bits calibrates no lane, so lane 0
  must receive the preamble as well as the other lanes;
- the wait after an HS write of ``MODE`` grows by 200 ns for each register entry that waits ahead
  of it, so write ``MODE`` first in its burst when the wait matters;
- an HS generic long write of both registers of a window is checked one register at a time, so
  move a window by two single writes in a legal order, or by the DCS commands.

Inside, each bank's SRAM address, data, mask and write registers have no reset, and the floorplan
gives each of their reset pins its own tie cell.

Release 3.0
-----------

Release 3.0 drives 1920 x 1200 panels at 60 Hz with reduced blanking (2080 x 1235 total) at a
77.0 MHz pixel clock, and 1080p as before. The timing registers still reset to 1080p, so the
host writes the WUXGA values of *Kathmandu-DSIRX interface*, Panel timings, after every power-up,
``rst_n``, DCS ``soft_reset`` and reset trigger. For WUXGA the host must also:

- run every lane at 924 Mbps or more (a byte clock of at least 115.5 MHz), because a burst can
  hold the scan-out's read port to one grant in two;
- give ``pix_clk`` a high time of 45% to 55% of its period, which the panel window assumes;
- send at least three bytes of HS-zero, which every D-PHY transmitter does by a wide margin.

The latency from the link to the pins, the pins, the pad ring and the registers are those of
release 2.2.1. Release 2.2.1's ``MODE[0]`` behaviour is now built from ordinary cells, its
flip-flops are in the scan chains (four chains of 2,245), and no spare is in use. A switch to
command mode just before vertical blanking no longer costs a frame of background. The spares are
placed afresh, with a delay cell in every cluster and a spare flip-flop of each flip-flop's own
domain within 150 um, and they keep 10 um from the logic that feeds the RGB output registers.

Open items
----------

Release 3.0.2 is not signed off: sign-off's routing check fails on the chip's own bond pads, as it
did for every release before, and every other check of sign-off passes. The project's targets
check timed out on one final-netlist run while another sign-off run shared the machine, and
passed when run again in the same clone. The figures are those of the release run (run record
*Release 3.0.2 sign-off run*).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - Routing top layer
     - Sign-off's routing check counts the ports' own shapes, and the ports of this chip are its
       74 bond pads on TopMetal2, so the check fails on a chip with a pad ring. The row
       ``dsirx_chip:routing:top_layer`` in ``tb/pending`` keeps it open as a fault of the check,
       and ``signoff run --release`` fails on it alone. ``make check-route-layers`` stands in: it
       reads every regular net of the final DEF and fails when a signal wire lies above Metal5.
   * - Netlist runs of the targets check
     - The final netlist simulates in four states in 16 to 23 s a run, against 40 s, so run the
       targets check on a machine that no other sign-off run shares.
   * - Lane spread
     - At 16 bit times between the lanes' first bits no clock or FIFO entry is left in hand, so a
       front end must keep within that figure.
   * - Hold margin
     - The front end's ``LP_TX`` inputs are not among the escape group's five worst hold paths
       at the fast corner, whose worst is +0.131 ns against their output delay of 4.8 ns (release
       1.0 +0.083 ns, release 1.1 +0.119 ns), and the chip's worst is +0.121 ns. A real front end
       whose hold requirement at ``LP_TX_*`` exceeds the view's by more than that needs a new hold
       repair.
   * - Host timing
     - Host rules counted in byte clocks are shorter in time at 1.0 Gbps, for example sync
       within 64 byte clocks of LP-00 (512 ns). They are given at both rates in *Kathmandu-DSIRX
       specification*, Host requirements.
   * - Hold cells
     - 1,642 hold cells against the target of at most 1,869, 1,005 of them delay cells. Most pad
       the held copies that cross from the escape domain, which shift mode times as synchronous
       paths between the trees, to the scan group's floor of 0.113 ns. The count moves with the
       skew between gated branches from layout to layout (2,115 on the first layout of 3.0.2's
       RTL with buffers free to hold repair).
   * - Command mode and the pixel clock
     - Command mode needs ``pix_clk`` running and the pixel domain out of reset, because the pixel
       side applies ``MODE[0]``.
   * - A stopped byte clock
     - The host must keep the HS clock running while the display is on. If it stops across two
       line events, lines can be shown whole on the wrong panel line until the next frame
       restart (review row W11).
   * - Density
     - The front end and its guard band take no base-layer fill, so anything that takes room
       from the fill lowers Activ first.
   * - Front end's fill and density
     - The die's density figures count the front end's outline as empty. The real front end must
       meet the kit's density rules inside its own outline with its own fill, because the
       chip's fill keeps out of it. No check has seen inside the front end, and the strict
       antenna check judged only the chip's side of its pins.
   * - SRAM layout
     - The SRAM is a black box to the sign-off command, so the off-grid Metal1 pins that the
       kit's deck flags in the SRAM's own layout are not judged.
