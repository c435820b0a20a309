Release 1.0 sign-off run
========================

Release 1.0 was built once from a fresh clone of commit 8d776e3 with an empty build folder,
on the 15-core machine with the flow pinned to 8 threads. Commit 8d776e3 differs from commit
7e2f871, whose layout the flow closure record describes, only in its pictures. The three steps
were:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Time
     - Result
   * - ``.ci/run`` (``make ci``) from an empty home
     - 286 s
     - exit 0
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 4045 s
     - exit 0, SIGNOFF OPEN, own checks pass
   * - ``signoff run signoff/dsirx_chip.toml --release`` on the same build
     - 1379 s
     - exit 1, SIGNOFF FAIL on routing's top layer alone

``runs/signoff.csv`` is the file that the recorded run wrote. The first global route's figures
come from ``make groute pictures`` on the same build after the sign-off run, since ``make
signoff`` does not run that stage. ``make check-antenna-strict`` (commit b5d3cc0) ran on the
release GDS while the sign-off command ran.

Verdicts
--------

The whole run::

    OPEN  routing      5 of 6 items passed, 613 s
            fail top_layer: 74 nets above Metal5: dphy_avdd on TopMetal2 at 105.000 1874.000 um, ...
    PASS  lvs          24 of 24 items passed, 1093 s
    PASS  drc          3 of 3 items passed, 2634 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF OPEN dsirx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    check_scan_shift: PASS four chains of 2215, 2215, 2215, 2215 flip-flops flushed and shifted a pattern
    check_xprop: PASS lcd_de, lcd_hsync, lcd_vsync, lcd_clk, te, LP_TX_EN, LP_TX_DP, LP_TX_DN and the four delay codes are known from reset on (layout)
    check_utilization: PASS utilization 53.3% (0.896 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out), guard band empty
    check_em: PASS worst 25.9% of the limit, on VSS Metal1
    check_route_layers: pass, 44196 signal nets routed on Metal1 to Metal5 only
    check_targets: PASS 22 targets met

The release run, as printed::

    FAIL  routing      5 of 6 items passed, 528 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dsirx_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow nothing open, so the pending row that keeps the whole run OPEN fails it.
The record group compared the figures with ``runs/signoff.csv`` and passed.

The strict antenna check, 2043 s on four threads::

    check_antenna_strict: PASS no antenna marker in 31 rules

The routing top layer
---------------------

The item was tried again in both runs above with sign-off 1.6d. It lists the 74 signal and
analog ports, each at its bond pad on TopMetal2 (dphy_avdd at 105, 1874 um, for example), and
the same report gives 0 um of signal wire on TopMetal1 and TopMetal2. The ports of a chip with a
pad ring are its bond pads, which the kit draws on TopMetal2, so the item cannot pass on any
such chip. It stays in ``signoff/pending`` with a ``tool:`` reason, and ``make check-route-layers``
stands in for it.

Timing
------

The worst endpoint of each clock group, from sign-off's timing reports, in ns. ``path`` is the
group of the ``rst_n`` bypass's maximum delay, and ``asynchronous`` holds the recovery and
removal checks. ``u_dphy/LP_TX_DP`` is the front end's LP transmit input, timed against its
output delay of 4.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 14 10 46

   * - Mode
     - Corner
     - Check
     - Group
     - Slack
     - Endpoint
   * - func
     - slow
     - setup
     - byte_clk
     - +0.687
     - ``u_dphy/LANE0_DLY[3]``
   * - func
     - slow
     - setup
     - pix_clk
     - +2.397
     - ``u_scan_out.u_output.lcd_rgb[32]`` D
   * - func
     - slow
     - setup
     - lcd_clk
     - +2.489
     - port ``lcd_rgb[31]``
   * - func
     - slow
     - setup
     - esc_clk
     - +39.260
     - ``u_escape.u_esc_pkt.cmd_low[12]`` D
   * - func
     - slow
     - setup
     - path
     - +0.855
     - ``u_clk_rst.u_pix_reset_sync.u_test_mux`` A1
   * - func
     - slow
     - setup
     - asynchronous
     - +1.755
     - ``u_packet_layer.u_mem_cmd.fetch_column[8]`` RESET_B
   * - func
     - slow
     - hold
     - byte_clk
     - +0.303
     - ``u_scan_out.u_fifo.g_entry[3].entry_reg[5]`` SCD
   * - func
     - slow
     - hold
     - pix_clk
     - +0.436
     - ``u_scan_out.u_timing.h_sync_start[4]`` SCD
   * - func
     - slow
     - hold
     - lcd_clk
     - +3.287
     - port ``lcd_rgb[32]``
   * - func
     - slow
     - hold
     - esc_clk
     - +0.438
     - ``u_escape.u_esc_regs.u_byte_status.data_reg[27]`` SCD
   * - func
     - slow
     - hold
     - asynchronous
     - +1.284
     - ``u_escape.u_esc_regs.u_pix_shadow.u_sync_ack.stage1_reg`` RESET_B
   * - func
     - typical
     - setup
     - byte_clk, pix_clk, lcd_clk, esc_clk
     - +3.705, +5.430, +2.796, +42.876
     - ``u_dphy/LANE0_DLY[3]``, port ``te``, port ``lcd_rgb[31]``, ``cmd_low[12]``
   * - func
     - typical
     - setup
     - path, asynchronous
     - +4.083, +4.642
     - as at slow
   * - func
     - typical
     - hold
     - byte_clk, pix_clk, lcd_clk, esc_clk
     - +0.179, +0.262, +3.620, +0.222
     - ``entry_reg[5]`` SCD, ``h_sync_start[4]`` SCD, port ``lcd_rgb[32]``, ``u_dphy/LP_TX_DP``
   * - func
     - typical
     - hold
     - asynchronous
     - +0.762
     - as at slow
   * - func
     - fast
     - setup
     - byte_clk, pix_clk, lcd_clk, esc_clk
     - +4.367, +6.758, +2.997, +44.960
     - ``scan_lockup_0`` D, ``scan_lockup_1`` D, port ``lcd_rgb[31]``, ``cmd_low[12]``
   * - func
     - fast
     - setup
     - path, asynchronous
     - +5.931, +6.314
     - as at slow
   * - func
     - fast
     - hold
     - byte_clk
     - +0.106
     - ``u_scan_out.u_reader.job_phase[0]`` SCD
   * - func
     - fast
     - hold
     - pix_clk
     - +0.152
     - ``u_scan_out.u_timing.h_sync_pairs[0]`` SCD
   * - func
     - fast
     - hold
     - lcd_clk
     - +3.803
     - port ``lcd_rgb[32]``
   * - func
     - fast
     - hold
     - esc_clk
     - +0.083
     - ``u_dphy/LP_TX_DP``
   * - func
     - fast
     - hold
     - asynchronous
     - +0.475
     - ``u_sync_ack.stage1_reg`` RESET_B
   * - shift
     - slow, typical, fast
     - setup
     - scan_clk
     - +15.783, +16.905, +17.574
     - ``u_scan_out.u_output.lcd_rgb[0]`` SCD
   * - shift
     - slow, typical, fast
     - setup
     - asynchronous
     - +15.864, +20.817, +23.545
     - ``lcd_rgb[27]`` and ``lcd_rgb[47]`` RESET_B
   * - shift
     - slow, typical, fast
     - hold
     - scan_clk
     - +0.303, +0.179, +0.083
     - ``entry_reg[5]`` SCD (slow, typical), ``u_dphy/LP_TX_DP`` (fast)
   * - shift
     - slow, typical, fast
     - hold
     - asynchronous
     - +2.292, +1.366, +0.902
     - ``u_clk_rst.u_byte_por_reset_sync.stage2_reg`` RESET_B

The thinnest margin is hold at the front end's ``LP_TX_DP`` input at the fast corner, +0.083 ns
in both modes. Clock skew is 0.969 ns, the panel port skew 0.282 ns and the worst clock-pin
slew 54 ps.

Density
-------

The kit's density table from the run's DRC group, against the frozen core's run:

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum
     - Frozen core (commit 7905447)
     - Release (commit 8d776e3)
   * - Activ
     - 35%
     - 35.86%
     - 37.67%
   * - GatPoly
     - 15%
     - 16.73%
     - 17.65%
   * - Metal1
     - 35%
     - 42.20%
     - 42.23%
   * - Metal2
     - 35%
     - 39.15%
     - 39.38%
   * - Metal3
     - 35%
     - 48.64%
     - 48.76%
   * - Metal4
     - 35%
     - 50.73%
     - 50.82%
   * - Metal5
     - 35%
     - 49.84%
     - 50.05%
   * - TopMetal1
     - 25%
     - 44.66%
     - 44.66%
   * - TopMetal2
     - 25%
     - 36.87%
     - 36.87%

Every layer is at least 2.65 points above its minimum, and below its maximum (Activ 55%, the
metals 60% and 70%).

Power integrity
---------------

Static IR drop is 7.67 mV (0.64%) on VDD and 6.37 mV on VSS, at the pads' TopMetal2 shapes and
a power of 107.3 mW (69.5 mW of it in the pads). The pads' own current is left out, and IOVDD
and IOVSS feed no core cell. The electromigration check puts the worst segment at 25.9% of the
limit, a VSS Metal1 pin of a clock buffer. The worst of VDD is 23.8% on Metal1, and every via
layer is under 9%.

Other figures
-------------

Synthesis gave 33,660 cells, 31,709 of them logic cells. The placed layout has 43,780 cells of
0.896 mm2 in a core of 2026.08 um square and a die of 7,507,600 um2. Wire length is 3.49 m, with
no router violation and no DRC marker. Coverage is 96.37% of lines and 94.98% of branches, and
the bench catches 90% of mutants and 95% of control mutants. The read latency is 5 byte clocks
for every bank, the payload 4.0 bytes a byte clock, with no underrun.

The first global route gave the spine 55.0% of its tracks and the channel mouths 49.1 to 57.9%,
with no overflow. The route stage's global route ended with no overflow after the trees and
after hold repair, and the detailed router left no violation.

The hand-off views of this build were read once as their user would, by short scripts outside the
project. The abstract has 78 pins on TopMetal2 at 94 bond pads (53 outputs, 12 inouts, 13
inputs including the supplies) and obstructions on Metal1 to TopMetal2. The timing views have
74 pins and 116 arcs each. At 10 pF and a sharp clock edge, the outputs timed from ``pix_clk``
change 6.21 to 7.24 ns after it at the slow corner, 3.64 to 4.48 at typical and 2.42 to 3.09
at fast, and ``lcd_clk`` follows ``pix_clk`` by 6.16 to 6.50, 3.81 to 3.82 and 2.50 to 2.67 ns.
The parasitics hold 44,196 nets at each corner, the regular nets of the final DEF. The netlist
has 43,883 instances, 160 antenna diodes among them, and the physical netlist 110,524, with
59,992 filler cells, 6,353 decap cells, 198 I/O fillers, 4 corners and 94 bond pads. The GDS
has one top cell of 2740 x 2740 um, with ``dphy_fe`` at (357.12, 2084.88) um. The netlists were
not simulated apart from sign-off's gatesim group, and the views' timing was not compared with
flat timing.

What was not run
----------------

The kit's deck was not run on the SRAM's own layout, whose off-grid Metal1 pins it flags. The
front end is a black box, so no check saw inside it.
