# Flow settings

# Runs
# Every tool run takes 8 threads, and at most two runs go side by side on the 15-core machine.
export NUM_CORES = 8
export DESIGN_NAME = dsirx_chip
export FLOW_BUILD ?= build/flow

# Kit
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export IO_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef
export BONDPAD_LEF = $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export SRAM_MASTER = RM_IHPSG13_1P_1024x64_c2_bm_bist
export SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Front-end views
export FE_MASTER = dphy_fe
export FE_LEF ?= views/dphy_fe.lef
export FE_SLOW_LIB ?= views/dphy_fe_slow.lib
export FE_TYP_LIB ?= views/dphy_fe_typ.lib
export FE_FAST_LIB ?= views/dphy_fe_fast.lib

export ADDITIONAL_LEFS = $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEF) $(FE_LEF)

# Liberty by corner, macros last
# The pads' Liberty comes from the kit itself, because the platform's copy lacks the analog pad.
export IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib \
                        $(FE_SLOW_LIB)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib \
                       $(FE_TYP_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib \
                        $(FE_FAST_LIB)

# Constraints
export SDC_FILE ?= constraints/dsirx_chip_func.sdc

# Synthesis
# Pads never serve as buffers, scan flops and lockup latches come in later by script, and
# clock gates only through the clk_gate wrapper.
export SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 \
                        sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*
export TIE_LOW = sg13g2_tielo L_LO
export TIE_HIGH = sg13g2_tiehi L_HI

# Floorplan: core
# Fixed at RTL freeze from the first full pass, which placed 0.878 mm2 of cells after the
# tree and repairs. At 52% that needs 1.688 mm2 of free core. The SRAMs with their halos take
# 8 x 804.48 x 356.46 um = 2.294 mm2, and the front end with its guard band 360 x 360 um =
# 0.130 mm2, so the core is 4.112 mm2, 2027.9 um square. 2026.08 um is both 4221 sites and
# 536 rows.
export CORE_SIZE = 2026.08
export PLACE_SITE = CoreSite

# Floorplan: pad ring
# The ring's inner edge stands about 37 um off the core, room for the 16.5 um power ring, so
# an edge is 25 sites of 84 um = 2100 um. Each site holds the 80 um pad and 2 um of I/O
# filler on each side, because the kit's supply pads break its rules where they abut another
# pad. Die = 2100 + 2 x (180 corner + 70 bond pad + 70 seal ring) = 2740 um.
export IO_SITES = 25
export IO_SITE_PITCH = 84
export IO_LENGTH = 180
export IO_BONDPAD_NAME = bondpad_70x70
export IO_BONDPAD_SIZE = 70
export IO_SEALRING_OFFSET = 70
export IO_CORNER = sg13g2_Corner
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                         sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
export PAD_LIST = flow/pad_list.csv

# Floorplan: macros
# A channel's mouth passes the 237 nets between its bank pair and the rest: two DOUT buses,
# the common write bus and byte enables, two rows, controls, clock, reset and scan enable.
# Under 60% of its Metal3 and Metal5 tracks (4.76 a micron) that needs 83 um; 90 um leaves
# room for the chains and the clock tree's leaf nets. The column is then
# 20 + 4 x 336.46 + 2 x 90 + 20 + 10 halo = 1575.84 um, which leaves 450.24 um of band above
# it, 40 um more than 110 um channels would.
export MACRO_PLACE_HALO = 10 10
export SRAM_EDGE_MARGIN = 20
export SRAM_CHANNEL = 90
export SRAM_PAIR_GAP = 20
export SRAMS_PER_COLUMN = 4
export FE_GUARD_BAND = 60
# Cells over the area that SRAMs, halos and the keep-out leave, before the tree and repairs.
# These added 6% in the pass on the frozen core (0.836 to 0.884 mm2), so 52% at the end is
# about 49% here, with room for the netlist to move a little.
export FLOORPLAN_UTILIZATION = 0.46 0.52

# Power grid
export PDN_RING_WIDTH = 5.0
export PDN_RING_SPACING = 2.0
export PDN_RING_OFFSET = 4.5
export PDN_RAIL_WIDTH = 0.44
export PDN_STRAP_WIDTH = 3.0
export PDN_STRAP_PITCH = 60.48
export PDN_STRAP_OFFSET = 13.6
# Metal5 straps over the SRAMs repeat every 24 um, closer than the 38.8 um band of the
# short VDD! pins, so each orientation gets one across them.
export PDN_SRAM_STRAP_WIDTH = 2.0
export PDN_SRAM_STRAP_PITCH = 24.0
export PDN_SRAM_STRAP_OFFSET = 6.0
# The SRAM grid's halo is narrower than the placement halo, so that the rails of the first
# rows beside an SRAM still get their vias up.
export PDN_SRAM_HALO = 5 5

# Scan
export SCAN_CHAINS = 4
export SCAN_BALANCE = 2
export SCAN_SWAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                   sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_MUX = u_scan_out_mux
export SCAN_BAND = 30
export SCAN_ENABLE_BUFFER = sg13g2_buf_4
export SCAN_ENABLE_FANOUT = 8

# Placement
# Repair keeps the scan flops and adds no clock gate or latch of its own. The delay cells
# are barred here too, because with them free repair_design took 21 of them as slew buffers.
# Hold repair frees them alone (HOLD_DELAY_CELLS).
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* \
                        sg13g2_dlygate4sd*
# The fences hold the band's units at the fill that the band above the columns needs, about
# 72% (reports/place_units.txt), so the target density stands a little above it. The
# crossbar and the reader in the spine are held lower.
export PLACE_DENSITY = 0.76
export SPINE_FILL = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export TIMING_DERATE = 0.05
# The panel outputs, clock and reset cells belong to no fence. The pixel side's fence and the
# spine's open stretch keep this far inside the core's edge, so that those cells have rows
# beside their pads.
export PAD_SIDE_MARGIN = 20
# Registers that drive these front-end pins stand beside them, on a short clock branch.
export FE_OUTPUT_REGISTER_PINS = LANE*_DLY*

# Spare cells
# Clusters for metal-only changes, near the points of a 200 um lattice over the logic area, so
# that every logic cell and every free row lies within 150 um of one. A lattice point with no free box within
# 40 um (over an SRAM, a halo or the guard band) is dropped, and clusters are then added where
# cells are still out of reach. The mix is kind, cell and count.
export SPARE_PITCH = 200
export SPARE_REACH = 150
export SPARE_SHIFT = 40
# The reach is also kept over the free rows, sampled on this grid.
export SPARE_SAMPLE = 5
export SPARE_CELLS = flop sg13g2_sdfrbpq_1 2 mux2 sg13g2_mux2_1 1 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 \
                     inv sg13g2_inv_1 2 xor2 sg13g2_xor2_1 1 aoi21 sg13g2_a21oi_1 1 oai21 sg13g2_o21ai_1 1 \
                     buf sg13g2_buf_2 1 delay sg13g2_dlygate4sd3_1 1
export SPARE_TIE_LOW = sg13g2_tielo
export SPARE_TIE_HIGH = sg13g2_tiehi
export SPARE_TIED_HIGH = nand2 inv buf
export SPARE_TIE_FANOUT = 8
export SPARE_STRIP_WIDTH = 10
# Clusters keep this far from the delay-code registers beside the front end's pins, and from
# every cell of the pixel decode tree, the fan-in of the RGB output registers.
export SPARE_REGISTER_CLEARANCE = 10
export SPARE_CLEAR_CONES = u_core.u_scan_out.u_output.lcd_rgb*
export SPARE_CONE_CLEARANCE = 10
# The floorplan check fails on fewer full clusters than this.
export SPARE_MIN_CLUSTERS = 45
# Spare flip-flops take the clock and reset of a domain, found by its reset synchronizer. Their
# domains are chosen so that every flip-flop has a spare of its own domain within a reach this
# much short of SPARE_REACH, which leaves room for detailed placement.
export SPARE_FLOP_MARGIN = 5
export SPARE_DOMAINS = byte u_core.u_clk_rst.u_byte_reset_sync esc u_core.u_clk_rst.u_esc_reset_sync \
                       pix u_core.u_clk_rst.u_pix_reset_sync

# Routing
# Signals route on Metal2 to Metal5, and the SRAMs' own obstructions leave only Metal5 over them.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SRAM_ROUTING_LAYERS = Metal5
# The global router keeps no share of any layer in hand. It ends a route once every edge over
# its adjusted capacity still has free tracks, so with shares kept in hand it left one or two
# tracks over them at places that moved with every change of netlist. With none, it ends only
# without overflow, and the detailed router still finished with no violation.
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0 Metal3 0 Metal4 0 Metal5 0
export SPINE_MOUTH_LIMIT = 0.60
