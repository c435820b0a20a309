# Kathmandu-DSIRX chip sign-off configuration, release 1.1 (functional ECO)

include = "signoff/dsirx_chip.limits.toml"
name = "dsirx_chip-eco"
design = "eco/design.json"
patience = 3

[vars]
layout = "build/eco/backend/final"

[files]
synth = "build/eco/synth/dsirx_chip.v"
def = "$layout/dsirx_chip.def"
gds = "$layout/dsirx_chip.gds"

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
reason = "chip reset pin, asserted asynchronously and released through a synchronizer in each domain"

# lockup latches between chain segments on different trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) join scan chain segments clocked by different trees"

# soft resets from the register unit
[[crossing]]
scheme = "reset"
from = ["u_core.u_escape.u_esc_regs.byte_soft_reset", "u_core.u_escape.u_esc_regs.pix_soft_reset"]
modes = ["func"]
reason = "soft-reset flops of the escape domain, asserted asynchronously into the byte and pixel reset synchronizers"

# the scan-out FIFO's link flags
[[crossing]]
scheme = "reset"
from = ["u_core.u_scan_out.u_fifo.read_run", "u_core.u_scan_out.u_fifo.write_link"]
modes = ["func"]
reason = "each side of the scan-out FIFO clears the other while it is in reset, through a synchronizer"

# synchronized toggles, Gray pointers, reset status and the front end's LP states
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.u_byte_reset_sync.stage2_reg", "u_core.u_clk_rst.u_pix_reset_sync.stage2_reg", "u_core.u_escape.u_esc_regs.g_byte_event[*].u_pulse_sync.toggle_reg", "u_core.u_escape.u_esc_regs.u_byte_shadow.ack_toggle", "u_core.u_escape.u_esc_regs.u_byte_shadow.req_toggle", "u_core.u_escape.u_esc_regs.u_byte_status.ack_toggle", "u_core.u_escape.u_esc_regs.u_byte_status.req_toggle", "u_core.u_escape.u_esc_regs.u_pix_pulse_sync.toggle_reg", "u_core.u_escape.u_esc_regs.u_pix_shadow.ack_toggle", "u_core.u_escape.u_esc_regs.u_pix_shadow.req_toggle", "u_core.u_escape.u_esc_regs.u_pix_status.ack_toggle", "u_core.u_escape.u_esc_regs.u_pix_status.req_toggle", "u_core.u_escape.u_read_cdc.ack_toggle", "u_core.u_escape.u_read_cdc.req_toggle", "u_core.u_escape.u_reg_hs_image.u_entry_cdc.ack_toggle", "u_core.u_escape.u_reg_hs_image.u_entry_cdc.req_toggle", "u_core.u_scan_out.u_fifo.read_gray", "u_core.u_scan_out.u_fifo.write_gray", "u_core.u_scan_out.u_frame_sync.toggle_reg", "u_core.u_scan_out.u_line_sync.toggle_reg", "u_core.u_scan_out.u_restart_sync.toggle_reg", "u_dphy.LP*_DN", "u_dphy.LP*_DP", "u_dphy.LPCLK_DN", "u_dphy.LPCLK_DP"]
modes = ["func"]
reason = "request and acknowledge toggles of the held-data handshakes, event toggles, the scan-out FIFO's Gray pointers, domain reset status and the front end's asynchronous LP line states, each into a two-flop synchronizer"

# panel polarity, a quasi-static register
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_escape.u_esc_regs.polarity_reg"]
modes = ["func"]
reason = "the register unit's POLARITY bits, each into its own two-flop synchronizer in the pixel domain"

# held words behind those synchronizers
[[crossing]]
scheme = "qualified"
from = ["u_core.u_scan_out.u_fifo.g_entry[*].entry_reg", "u_core.u_escape.u_reg_hs_image.u_entry_cdc.hold_reg", "u_core.u_escape.u_read_cdc.hold_reg", "u_core.u_escape.u_esc_regs.u_pix_status.hold_reg", "u_core.u_escape.u_esc_regs.u_pix_shadow.hold_reg", "u_core.u_escape.u_esc_regs.u_byte_status.hold_reg", "u_core.u_escape.u_esc_regs.u_byte_shadow.hold_reg"]
modes = ["func"]
reason = "FIFO entries read behind the synchronized write pointer, and held transfer copies taken behind the synchronized request toggle"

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

# the layout of release 1.0 that the ECO starts from
[frozen]
start = "build/backend/final/dsirx_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_27476_",
  "_27477_",
  "_27478_",
  "_27480_",
  "_27482_",
  "_27483_",
  "_27484_",
  "_27500_",
  "_27514_",
  "_27517_",
  "_27530_",
  "_27531_",
  "_27532_",
  "_27533_",
  "_27534_",
  "_27535_",
  "_27536_",
  "_27537_",
  "_27539_",
  "_27540_",
  "_27541_",
  "_27543_",
  "_27544_",
  "_27545_",
  "_27546_",
  "_27551_",
  "_27552_",
  "_27553_",
  "_27555_",
  "_27556_",
  "_27557_",
  "_27558_",
  "_27559_",
  "_27560_",
  "_27561_",
  "_27562_",
  "_27563_",
  "_27586_",
  "_27587_",
  "_27588_",
  "_27589_",
  "_27590_",
  "_27591_",
  "_27592_",
  "_27593_",
  "_27594_",
  "_27612_",
  "_27613_",
  "_27614_",
  "_27615_",
  "_27616_",
  "_27618_",
  "_27619_",
  "_27637_",
  "_27638_",
  "_27639_",
  "_27640_",
  "_27656_",
  "_27657_",
  "_27658_",
  "_27677_",
  "_27678_",
  "_27679_",
  "_27680_",
  "_27681_",
  "_27689_",
  "_27690_",
  "_27691_",
  "_27692_",
  "_27693_",
  "_27694_",
  "_27695_",
  "_27696_",
  "_27703_",
  "_27704_",
  "_27705_",
  "_27706_",
  "_27707_",
  "_27708_",
  "_27709_",
  "_27711_",
  "_27712_",
  "_27714_",
  "_27715_",
  "_27716_",
  "_27717_",
  "_27718_",
  "_27719_",
  "_27720_",
  "_27721_",
  "_27722_",
  "_27723_",
  "_27724_",
  "_27725_",
  "_27730_",
  "_27731_",
  "_27732_",
  "_27733_",
  "_27734_",
  "_27735_",
  "_27736_",
  "_27737_",
  "_27738_",
  "_27743_",
  "_27744_",
  "_27745_",
  "_27746_",
  "_27747_",
  "_27748_",
  "_27749_",
  "_27750_",
  "_27751_",
  "_27756_",
  "_27757_",
  "_27758_",
  "_27759_",
  "_27760_",
  "_27761_",
  "_27762_",
  "_27763_",
  "_27764_",
  "_27765_",
  "_27766_",
  "_27767_",
  "_27768_",
  "_27769_",
  "_27770_",
  "_27771_",
  "_27772_",
  "_27773_",
  "_27774_",
  "_27775_",
  "_27776_",
  "_27777_",
  "_27778_",
  "_27781_",
  "_27782_",
  "_27783_",
  "_27784_",
  "_27785_",
  "_27787_",
  "_27788_",
  "_27789_",
  "_27790_",
  "_27792_",
  "_27793_",
  "_27794_",
  "_27795_",
  "_27796_",
  "_27797_",
  "_27798_",
  "_27799_",
  "_27800_",
  "_27801_",
  "_27802_",
  "_27803_",
  "_27804_",
  "_27805_",
  "_27806_",
  "_27807_",
  "_27808_",
  "_27809_",
  "_27810_",
  "_27811_",
  "_27812_",
  "_27813_",
  "_27814_",
  "_27815_",
  "_27816_",
  "_27817_",
  "_27818_",
  "_27819_",
  "_27843_",
  "_27844_",
  "_27845_",
  "_27846_",
  "_28602_",
  "_28603_",
  "_28604_",
  "_28606_",
  "_28607_",
  "_39554_",
  "_39556_",
  "_39558_",
  "_39560_",
  "_39561_",
  "_39638_",
  "_39639_",
  "_39676_",
  "_39677_",
  "_39678_",
  "_39679_",
  "_39680_",
  "_39681_",
  "_39682_",
  "_39683_",
  "_39712_",
  "_39713_",
  "_39714_",
  "_39715_",
  "_39716_",
  "_39717_",
  "_39718_",
  "_39719_",
  "_39721_",
  "_39722_",
  "_39723_",
  "_39724_",
  "_39883_",
  "_39886_",
  "_39888_",
  "_39889_",
  "_39891_",
  "_48387_",
  "_48436_",
  "_48439_",
  "fanout27788",
  "rebuffer30948",
  "rebuffer31197",
  "rebuffer31310"
]
reason = "the names are the gates and antenna diodes that drove only the old fan-in of the changed registers, which the ECO removes as dead logic (all listed in build/eco/backend/reports/eco_changes.txt)"

# the ECO's own targets, from its plan: about 410 patch cells with 21 flip-flops, 220 dead gates
# and 440 decap cells removed, under 100 hold buffers and about 950 touched nets
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100
