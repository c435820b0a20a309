Timed paths through the front end's pins
========================================

``make fe-paths`` (``scripts/report_fe_paths.tcl``) reads the placed design of the first pass
(commit 4d51b47) in OpenROAD with the slow views, the functional constraints and placement
parasitics, and reports the worst path through each digital interface pin of ``u_dphy``. It fails
when a pin has none. All 56 pins (32 lane byte bits, 20 delay code bits, three LP transmitter pins
and ``BYTE_CLK``) carry a timed path. Some lines of the report, ideal clocks::

  fe_paths: LANE0_DATA[0]    slack   1.242 ns  from u_dphy/LANE0_DATA[0] to u_core.g_lane[0].u_lane_rx.byte_data[2]$_DFF_PN0_/D
  fe_paths: LANE1_DATA[1]    slack   1.066 ns  from u_dphy/LANE1_DATA[1] to u_core.g_lane[1].u_lane_rx.byte_data[4]$_DFF_PN0_/D
  fe_paths: LANE1_DLY[0]     slack   1.635 ns  from u_core.g_lane[1].u_lane_rx.state[1]$_DFFE_PN1P_/Q to u_dphy/LANE1_DLY[0]
  fe_paths: BYTE_CLK         slack   1.066 ns  from u_dphy/LANE1_DATA[1] to u_core.g_lane[1].u_lane_rx.byte_data[4]$_DFF_PN0_/D
  fe_paths: LP_TX_EN         slack  42.258 ns  from u_core.u_escape.u_esc_tx.lp_tx_en$_DFF_PN0_/Q to u_dphy/LP_TX_EN
  fe_paths: every one of 56 interface pins has a timed path

The lane bytes arrive 4.3 ns after ``BYTE_CLK`` and pass the sync offset multiplexer into the
aligned byte register, with about 1.1 ns to spare. The delay codes leave through the sweep
multiplexer, which selects the sweep code during calibration, with about 1.6 ns to spare before
the tree's latency is counted. The clock tree must keep these registers on a short branch.
