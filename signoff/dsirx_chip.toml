# Kathmandu-DSIRX chip sign-off configuration

include = "signoff/dsirx_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dsirx_chip.v"
def = "build/flow/final/dsirx_chip.def"
gds = "build/flow/final/dsirx_chip.gds"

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

# asynchronous inputs named by the specification
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, asserted asynchronously and released through a synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan; the chain ends reach lcd_rgb[3:0] through the test muxes"
