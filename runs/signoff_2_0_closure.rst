Release 2.0 sign-off closure runs
=================================

Two whole sign-off runs went ahead of the release run, each from a clean clone with an empty
build folder, built by ``make gds views fe-views`` and judged by ``signoff run
signoff/dsirx_chip.toml`` on 8 threads.

First run, commit 86d0ab8
-------------------------

Every group that finished passed but two::

    FAIL  clocks       9 of 10 items passed, 200 s
            fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.4507 ns (at most 1.2), u_core.g_lane[3].u_lane_rx.dly_code[2]$_DFF_PN0_/CLK at 2.059, mean 3.51; 10 of 8948 port registers over
    OPEN  routing      5 of 6 items passed, 476 s
            fail top_layer: 74 nets above Metal5: dphy_avdd on TopMetal2 at 105.000 1874.000 um, ...

In scan shift every flop lies on a port path, so each must be clocked within 1.2 ns (3% of the
40 ns scan period) of the mean. The clock tree stage had hung the delay-code registers on the
byte tree's root net, 1.45 ns ahead. Commit 69f515f limits their tap to 1.0 ns ahead of the byte
tree's mean, which leaves the codes' own paths at least +1.01 ns at the tree. The routing item is
the fault of the check that releases 1.0 and 1.1 met: it counts the 74 bond pads' own shapes on
TopMetal2. The run was stopped during DRC, since a new layout was needed anyway.

Second run, commit 69f515f
--------------------------

With the display-off change and the tap limit in, every group that finished passed but routing's
top layer: slack 42 of 42 items, clocks 10 of 10, gatesim 24 of 24, equiv, rtl, crossings, LVS 24
of 24, IR drop 0.61% on VDD and 0.51% on VSS, mutants with the same four survivors as release
1.x. The run was stopped in DRC together with another job of the same session, so its DRC
verdict comes from the release run, which built the same layout (the flow's figures of both
builds agree to the picosecond).

Worst slack of each group from sign-off's reports, in ns, against release 1.1's release run
(9.624 ns byte clock):

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 18 14 14 28

   * - Mode
     - Corner
     - Check
     - Group
     - 1.1
     - 2.0
     - Worst 2.0 endpoint
   * - func
     - slow
     - setup
     - byte_clk
     - +0.687
     - +0.456
     - ``u_mem_cmd.u_copy_gate`` (clock gate enable)
   * - func
     - slow
     - setup
     - pix_clk
     - +2.356
     - +1.593
     - ``lcd_rgb[40]`` output register
   * - func
     - slow
     - setup
     - lcd_clk
     - +2.489
     - +2.022
     - ``lcd_rgb[46]``
   * - func
     - slow
     - setup
     - esc_clk
     - +39.261
     - +38.734
     - ``status_reg[3]``
   * - func
     - slow
     - setup
     - path (``rst_n`` and crossings)
     - +0.784
     - +0.432
     - byte reset synchronizer
   * - func
     - slow
     - setup
     - asynchronous
     - +1.742
     - +0.769
     - bank 3 byte enables (recovery)
   * - func
     - fast
     - hold
     - byte_clk
     - +0.113
     - +0.107
     - lane 3 ``pass_map[0]``
   * - func
     - fast
     - hold
     - esc_clk
     - +0.119
     - +0.099
     - front end ``LP_TX`` pins
   * - func
     - fast
     - hold
     - pix_clk
     - +0.152
     - +0.139
     - pixel shadow register
   * - func
     - fast
     - hold
     - lcd_clk
     - +3.803
     - +3.816
     -
   * - shift
     - slow
     - setup
     - scan_clk
     - +15.783
     - +15.623
     -
   * - shift
     - fast
     - hold
     - scan_clk
     - +0.113
     - +0.099
     - front end ``LP_TX`` pins

Hold fell by 6 to 19 ps in four groups. Release 1.1's figures came from its ECO's last hold
round, which padded every endpoint to 0.06 ns on the routed extraction on top of release 1.0's
(+0.083 ns at ``LP_TX_DP``, +0.106 ns on the byte clock). To keep every group at or above 1.1's, a
trial raised the ECO round's hold margin from 0.03 to 0.13 ns: every group then read at least
+0.146 ns on the flow's extraction, but the round added 2,290 hold buffers and utilization rose to
54.7%, outside 52 +/- 2 points (the layout without it: 53.7%). The margin stays at 0.03 ns, and
the escape group's worst, at the front end's ``LP_TX`` pins, stays above release 1.0's +0.083 ns.
Commit d56ad20 later gave each clock a floor of its own, which raised every group above release
1.1's for 142 hold cells (run record *Hold floors in the ECO round*).

Power
-----

Sign-off's power check took its activity from the workload run at the front end's model default,
a 9.624 ns byte clock. With ``[power] workload`` set to that run with ``+byte_period_ns=8.0``
(commit 263dfb8), the same layout gives 110.77 mW, with IR drop of 0.69% on VDD and 0.58% on VSS
(``signoff run --only power,ir``).
