# Kathmandu-DSIRX chip sign-off configuration

include = "signoff/dsirx_chip.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/backend/final"

[files]
synth = "build/flow/synth/dsirx_chip.v"
def = "$layout/dsirx_chip.def"
gds = "$layout/dsirx_chip.gds"

# Power comes from the bench's workload run at the 8.0 ns byte clock, which the front end's model
# sets, with the 12.987 ns pixel and 50 ns escape clocks.
[power]
workload = "+test=workload +byte_period_ns=8.0"

# pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# kit views with the pad ring: pad cells and bond pads beside the standard cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[mode]]
name = "func"
sdc = ["constraints/dsirx_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsirx_chip_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# front end, a black box with the project's own views
[[macro]]
name = "dphy_fe"
lef = "views/dphy_fe.lef"
lib = { slow = "views/dphy_fe_slow.lib", typical = "views/dphy_fe_typ.lib", fast = "views/dphy_fe_fast.lib" }
model = ["tb/dphy_lane_pkg.sv", "views/dphy_fe_model.sv"]

# lane pins go to the analog pads and carry no digital timing
[[timing.analog_port]]
name = ["dsi_clk_p", "dsi_clk_n", "dsi_d0_p", "dsi_d0_n", "dsi_d1_p", "dsi_d1_n", "dsi_d2_p", "dsi_d2_n", "dsi_d3_p", "dsi_d3_n", "dphy_avdd", "dphy_avss"]
reason = "D-PHY lanes and the front end's analog supply pass through analog pads to the black-box front end"

# pins whose own limits no cell or board meets
[[timing.macro_pin]]
name = ["u_core.u_line_store.g_bank*.u_bank.u_sram.u_sram/A_DOUT*"]
reason = "the SRAM's Liberty gives A_DOUT a capacitance limit of 0.064 fF, below any cell's input; the DOUT register sits beside the pins and the SDC's limits hold"

[[timing.macro_pin]]
name = ["u_pad_lcd_*/pad", "u_pad_te/pad"]
reason = "the panel's 10 pF board load lies beyond the output pads' own capacitance and slew limits, inside the range of their delay tables"

[[timing.macro_pin]]
name = ["u_pad_dsi_*/padres", "u_pad_dphy_*/padres"]
reason = "the analog pads' resistor pins carry the D-PHY lanes and the front end's supply to the black box; these analog nets carry no digital timing"

# asynchronous inputs named by the specification
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
gated_by = ["u_core.u_clk_rst.u_byte_soft_sync.stage2_reg"]
reason = "chip reset pin, asserted asynchronously and released through a synchronizer in each domain, whose byte chain also takes the synchronized soft reset as a synchronous clear"

# lockup latches between chain segments on different trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) join scan chain segments clocked by different trees"

# soft resets from the register unit
[[crossing]]
scheme = "reset"
from = ["u_core.u_escape.u_esc_regs.byte_soft_reset", "u_core.u_escape.u_esc_regs.pix_soft_reset", "u_core.u_clk_rst.byte_soft_late"]
modes = ["func"]
gated_by = ["u_core.u_clk_rst.u_byte_soft_sync.stage2_reg"]
reason = "the soft-reset flops of the escape domain, asserted asynchronously into the pixel reset synchronizer, and the byte one into a two-flop synchronizer whose output clears the byte reset synchronizer on a clock edge, with its copy two escape clocks late as an AND into that synchronizer's asynchronous clear for a stopped clock"

# the scan-out FIFO's link flags
[[crossing]]
scheme = "reset"
from = ["u_core.u_scan_out.u_fifo.read_run", "u_core.u_scan_out.u_fifo.write_link"]
modes = ["func"]
reason = "each side of the scan-out FIFO clears the other while it is in reset, through a synchronizer"

# synchronized toggles, Gray pointers, reset status and the front end's LP states
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.u_byte_reset_sync.stage2_reg", "u_core.u_clk_rst.u_pix_reset_sync.stage2_reg", "u_core.u_escape.u_esc_regs.g_byte_event[*].u_pulse_sync.toggle_reg", "u_core.u_escape.u_esc_regs.u_byte_shadow.ack_toggle", "u_core.u_escape.u_esc_regs.u_byte_shadow.req_toggle", "u_core.u_escape.u_esc_regs.u_byte_status.ack_toggle", "u_core.u_escape.u_esc_regs.u_byte_status.req_toggle", "u_core.u_escape.u_esc_regs.u_pix_pulse_sync.toggle_reg", "u_core.u_escape.u_esc_regs.u_pix_shadow.ack_toggle", "u_core.u_escape.u_esc_regs.u_pix_shadow.req_toggle", "u_core.u_escape.u_esc_regs.u_pix_status.ack_toggle", "u_core.u_escape.u_esc_regs.u_pix_status.req_toggle", "u_core.u_escape.u_read_cdc.ack_toggle", "u_core.u_escape.u_read_cdc.req_toggle", "u_core.u_escape.u_reg_hs_image.u_entry_cdc.ack_toggle", "u_core.u_escape.u_reg_hs_image.u_entry_cdc.req_toggle", "u_core.u_scan_out.u_fifo.read_gray", "u_core.u_scan_out.u_fifo.write_gray", "u_core.u_scan_out.u_frame_sync.toggle_reg", "u_core.u_scan_out.u_line_sync.toggle_reg", "u_core.u_scan_out.u_restart_sync.toggle_reg", "u_core.u_scan_out.u_output.display_reg", "u_dphy.LP*_DN", "u_dphy.LP*_DP", "u_dphy.LPCLK_DN", "u_dphy.LPCLK_DP"]
modes = ["func"]
reason = "request and acknowledge toggles of the held-data handshakes, event toggles, the scan-out FIFO's Gray pointers, the panel's display state, domain reset status and the front end's asynchronous LP line states, each into a two-flop synchronizer"

# applied mode, back into the byte domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_scan_out.u_output.mode_reg"]
modes = ["func"]
reason = "the mode that the pixel side applies with DE low, into a two-flop synchronizer in the byte domain whose output the reader and the packet parser follow"

# panel polarity, a quasi-static register
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_escape.u_esc_regs.polarity_reg"]
modes = ["func"]
reason = "the register unit's POLARITY bits, each into its own two-flop synchronizer in the pixel domain"

# held words behind those synchronizers
[[crossing]]
scheme = "qualified"
from = ["u_core.u_scan_out.u_fifo.g_entry[*].entry_reg", "u_core.u_escape.u_reg_hs_image.u_entry_cdc.hold_reg", "u_core.u_packet_layer.u_mem_cmd.rd_bytes", "u_core.u_packet_layer.u_mem_cmd.read_target", "u_core.u_escape.u_esc_regs.u_pix_status.hold_reg", "u_core.u_escape.u_esc_regs.u_pix_shadow.hold_reg", "u_core.u_escape.u_esc_regs.u_byte_status.hold_reg", "u_core.u_escape.u_esc_regs.u_byte_shadow.hold_reg"]
modes = ["func"]
reason = "FIFO entries read behind the synchronized write pointer, held transfer copies taken behind the synchronized request toggle, and the read-back response, which mem_cmd holds from the launch until the acknowledge returns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan; the chain ends reach lcd_rgb[3:0] through the test muxes"

# front end's views against a fresh run of their generator (make fe-views)
[[rebuilt]]
committed = "views/dphy_fe.lef"
built = "build/fe_views/dphy_fe.lef"

[[rebuilt]]
committed = "views/dphy_fe_slow.lib"
built = "build/fe_views/dphy_fe_slow.lib"

[[rebuilt]]
committed = "views/dphy_fe_typ.lib"
built = "build/fe_views/dphy_fe_typ.lib"

[[rebuilt]]
committed = "views/dphy_fe_fast.lib"
built = "build/fe_views/dphy_fe_fast.lib"
