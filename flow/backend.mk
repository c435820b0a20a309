# Back-end stages and hand-off views

# Run alone (make -f flow/backend.mk STAGE) or included by the Makefile
ifeq ($(origin PNR),undefined)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
include flow/settings.mk
include tools/tools.mk
endif

BACKEND := build/backend
BACKEND_STAMPS := $(BACKEND)/stamps
BACKEND_LOGS := $(BACKEND)/logs
BACKEND_REPORTS := $(BACKEND)/reports
VIEWS := $(BACKEND)/views
PLACED_ODB ?= $(FLOW_BUILD)/place/$(DESIGN_NAME).odb

# Modes
# Every stage that times or repairs reads scan shift beside the functional mode.
export SHIFT_SDC_FILE = constraints/dsirx_chip_shift.sdc

# Clock trees
# Leaves drive 8 sinks at most, because the kit's Liberty sets a fanout limit of 8 that
# holds on clock nets too.
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
# The leaves are buf_2 and aim at 0.13 ns at the register clock pins at the slow corner,
# which leaves room for the routed wires under sign-off's 150 ps at the typical corner. Left
# to the kit's own aim of 84 ps the tree took buf_4 and buf_8 leaves, which drew 1.4 mW more
# on the workload.
export CTS_MAX_SLEW = 0.13
export CTS_LEAF_BUFFER = sg13g2_buf_2
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export FE_REGISTER_CLOCK_BUFFER = sg13g2_buf_4
# The scan shift's port skew limit is 1.2 ns, and the routed tree moves a branch by up to 0.2 ns.
export FE_CODE_MAX_LEAD = 1.0
export SRAM_DATA_PINS = A_DIN*
export LCD_CLOCK_PORT = lcd_clk
export LCD_DATA_PORTS = lcd_rgb* lcd_de lcd_hsync lcd_vsync

# Timing repair, in every stage that repairs
# The hold margin of 0.1 ns is what the SRAM inputs needed at sign-off on this kit.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1
export HOLD_BUFFER_PERCENT = 20
# Hold repair may take the kit's delay cells, which give 3 to 6 times a buf_1's delay in the
# same area, so one cell replaces a chain.
export HOLD_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# Buffers that hold repair may not use, so that it pads with delay cells: with buffers allowed it
# strung up to 39 of them on one scan hop, and a layout took 2,115 hold cells
export HOLD_PLAIN_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The SRAM clock's tap must leave its DOUT path this much setup slack at the tree, because the
# routed wires read up to 0.38 ns worse than the placement estimate there (bank 2: +0.313 ns at
# the tree, -0.067 ns routed, in the first pass at 8.0 ns).
export SRAM_DOUT_MARGIN = 0.5
# The ECO times the routed wires with the extraction that sign-off uses, whose fast-corner
# hold it matched within 3 ps. It pads each clock to its own floor, its worst hold in release
# 1.1 plus 10 ps for that difference and for the wires that the round reroutes, so that no
# group keeps less hold than that release. The round raises each clock's hold uncertainty by
# its floor while it repairs. Its margin stands just under zero, because from zero up the repair also
# pads every endpoint that meets hold narrowly, up to a share of the area (1,902 buffers for
# 69 endpoints in a trial).
export HOLD_UNCERTAINTY = 0.05
export ECO_HOLD_FLOORS = func byte_clk 0.123 func esc_clk 0.129 func pix_clk 0.162 shift scan_clk 0.123
export ECO_HOLD_MARGIN = -0.001

# Global route and antennas
# Detailed routing starts only from a global route with no overflow.
export ROUTE_OVERFLOW_LIMIT = 0
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 20

# Detailed route
# Decap of about 37 fF a decap_8 and 18 fF a decap_4, from their gate areas, up to 0.2 nF
export DECAP_CAPACITANCE = 200
export DECAP_CELLS = sg13g2_decap_8 0.037 sg13g2_decap_4 0.018
# Extraction takes the kit's reference rules, which are nominal, with the capacitance scaled
# about 12% up and down for the slow and fast corners, as sign-off does. The kit's
# max.magic set gave long wires three times that capacitance (0.62 fF/um).
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RCX_SCALE_SLOW = 1.12
export RCX_SCALE_TYP = 1.0
export RCX_SCALE_FAST = 0.88

# Filler cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS
# The kit's seal ring reaches 44.8 um into the die at its corners, so Activ and GatPoly fill
# keeps 47 um from the die edge.
export SEAL_RING_CLEARANCE = 47

# Final views
export PHYSICAL_CELLS = $(FILL_CELLS) sg13g2_decap_8 sg13g2_decap_4
export SLOW_CORNER = slow_1p08V_125C
export TYP_CORNER = typ_1p20V_25C
export FAST_CORNER = fast_1p32V_m40C

# Stage inputs
BACKEND_INPUTS = flow/settings.mk tools/tools.mk flow/load.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(FE_LEF) $(FE_SLOW_LIB) $(FE_FAST_LIB)
BACKEND_VARS = NUM_CORES SDC_FILE SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_VARS = CTS_BUFFERS CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_MAX_SLEW CTS_LEAF_BUFFER SRAM_CLOCK_BUFFER FE_REGISTER_CLOCK_BUFFER FE_CODE_MAX_LEAD SRAM_DOUT_MARGIN SRAM_DATA_PINS \
           LCD_CLOCK_PORT LCD_DATA_PORTS SETUP_SLACK_MARGIN \
           HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT HOLD_DELAY_CELLS HOLD_PLAIN_BUFFERS
ROUTE_VARS = ROUTING_LAYER_ADJUSTMENTS ROUTE_OVERFLOW_LIMIT ANTENNA_CELL SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT \
             HOLD_DELAY_CELLS HOLD_PLAIN_BUFFERS
ANTENNA_VARS = ANTENNA_CELL ANTENNA_MARGIN
DETAIL_VARS = DECAP_CAPACITANCE DECAP_CELLS RCX_RULES RCX_SCALE_SLOW RCX_SCALE_FAST
ECO_VARS = RCX_RULES RCX_SCALE_SLOW RCX_SCALE_FAST ECO_HOLD_MARGIN HOLD_UNCERTAINTY ECO_HOLD_FLOORS HOLD_BUFFER_PERCENT HOLD_DELAY_CELLS HOLD_PLAIN_BUFFERS
FILL_VARS = FILL_CELLS
FINAL_VARS = PHYSICAL_CELLS SLOW_CORNER TYP_CORNER FAST_CORNER RCX_RULES RCX_SCALE_SLOW RCX_SCALE_TYP RCX_SCALE_FAST

# Stage stamps, hashed by content as in the Makefile
# $(call backend_stamp_rule,STAGE,FILES,VARIABLES)
define backend_stamp_rule
$(BACKEND_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$$(strip $$(foreach v,$(BACKEND_VARS) $(3),$$(v)=$$($$(v))))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "backend: $(1) inputs changed"; fi
endef

.PHONY: FORCE

# Show a stage's progress lines and errors
progress ?= awk '/^[a-z_]+: |ERROR|^Error/ { print; fflush() }'

# Run a stage and report its time
# $(call backend_timed,STAGE,COMMAND)
define backend_timed
@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS) $(@D)
@echo "backend: $(1) started"
@start=$$(date +%s); $(2); status=$$?; \
 echo "backend: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BACKEND_REPORTS)/run_times.txt; exit $$status
endef

backend_env = FLOW_BUILD=$(BACKEND) FLOW_REPORTS=$(BACKEND_REPORTS) VIEWS_DIR=$(VIEWS)
backend_odb = $(BACKEND)/$(1)/$(DESIGN_NAME).odb

# Layout stages, each from the checkpoint of the one before
# $(call backend_stage,TARGET,STAGE,PREVIOUS,VARIABLES)
define backend_stage
$(eval $(call backend_stamp_rule,$(2),flow/$(2).tcl $(BACKEND_INPUTS) $(call backend_odb,$(3)),$(4)))
$(call backend_odb,$(2)): $(BACKEND_STAMPS)/$(2).sha
	$$(call backend_timed,$(2),$(backend_env) $$(call pnr_run,$(BACKEND_LOGS)/$(2).log) flow/$(2).tcl | $$(progress))

.PHONY: $(1)
$(1): $(call backend_odb,$(2))
endef

# Start from a copy of the placed design
$(call backend_odb,place): $(PLACED_ODB)
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call backend_stage,cts,cts,place,$(CTS_VARS)))
$(eval $(call backend_stage,route_global,route_global,cts,$(ROUTE_VARS)))
$(eval $(call backend_stage,antenna,antenna,route_global,$(ANTENNA_VARS)))
$(eval $(call backend_stage,route,route_detail,antenna,$(DETAIL_VARS)))
$(eval $(call backend_stage,eco,eco,route_detail,$(ECO_VARS)))
$(eval $(call backend_stage,fill,fill,eco,$(FILL_VARS)))
$(eval $(call backend_stage,final,final,fill,$(FINAL_VARS)))

# GDS
# The merge, the kit's seal ring, then the kit's metal fill, which fills only inside a seal
# ring. Its Activ and GatPoly step takes too long at this size, so the merge lays those. Its
# Metal1 to Metal5 squares leave the rows of cells too bare, so the merge fills those layers
# first, and the kit's squares then go where the merge leaves room, mostly in the pad ring.
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
DIE_SIZE = $(shell echo $$(( 2 * ($(IO_SEALRING_OFFSET) + $(IO_BONDPAD_SIZE) + $(IO_LENGTH)) + $(IO_SITES) * $(IO_SITE_PITCH) )))
GDS_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
GDS_CELLS = $(KIT_GDS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_GDS)/sg13g2_io/gds/sg13g2_io.gds \
            $(PLATFORM_DIR)/gds/$(IO_BONDPAD_NAME).gds $(KIT_GDS)/sg13g2_sram/gds/$(SRAM_MASTER).gds
# The SRAM layouts hold empty bit-cell placeholders.
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
FINAL_GDS := $(BACKEND)/final/$(DESIGN_NAME).gds
GDS_PAD_CELLS = sg13g2_(IOPad|Corner|Filler[0-9])|$(IO_BONDPAD_NAME)

$(BACKEND)/gds/merged.gds: $(call backend_odb,final) flow/gds.py
	$(call backend_timed,gds_merge,$(PYTHON_EXE) flow/gds.py --def $(BACKEND)/final/$(DESIGN_NAME).def --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --black-box $(FE_MASTER) --allow-empty '$(GDS_ALLOW_EMPTY)' --guard-band $(FE_GUARD_BAND) \
	  --seal-ring $(SEAL_RING_CLEARANCE) --pads '$(GDS_PAD_CELLS)' --macros $(SRAM_MASTER) \
	  --output $@ 2>&1 | tee $(BACKEND_LOGS)/gds_merge.log | $(progress))

$(BACKEND)/gds/sealed.gds: $(BACKEND)/gds/merged.gds
	$(call backend_timed,gds_seal_ring,$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd input=$< -rd output=$@ > $(BACKEND_LOGS)/gds_seal_ring.log 2>&1)

$(FINAL_GDS): $(BACKEND)/gds/sealed.gds
	$(call backend_timed,gds_fill,$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $< \
	  > $(BACKEND_LOGS)/gds_fill.log 2>&1)

.PHONY: gds
gds: $(FINAL_GDS)

# Picture of the final layout
$(BACKEND)/pictures/layout.png: $(call backend_odb,final) flow/picture.tcl
	$(call backend_timed,picture,$(backend_env) PICTURE_DEF=$(BACKEND)/final/$(DESIGN_NAME).def PICTURE_FOLDER=$(@D) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -log $(BACKEND_LOGS)/picture.log -exit flow/picture.tcl | $(progress))

.PHONY: final-picture
final-picture: $(BACKEND)/pictures/layout.png

# Map of the spare clusters on the final layout, by the domains of their flip-flops
SPARE_MAP_LEFS = $(SC_LEF) $(SRAM_LEF) $(FE_LEF)
$(BACKEND)/pictures/spares.png: $(call backend_odb,final) $(VIEWS)/$(DESIGN_NAME)_spares.csv scripts/spare_map.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/spare_map.py --def $(BACKEND)/final/$(DESIGN_NAME).def --lef $(SPARE_MAP_LEFS) \
	  --spare-list $(VIEWS)/$(DESIGN_NAME)_spares.csv --guard-band $(FE_GUARD_BAND) --reach $(SPARE_REACH) \
	  --front-end $(FE_MASTER) --output $@

.PHONY: spare-map
spare-map: $(BACKEND)/pictures/spares.png

# Hand-off views
include flow/views.mk

# Hold cells by chain endpoint and clock domain
HOLD_CENSUS_STAGE ?= final
.PHONY: hold-census
hold-census: $(call backend_odb,$(HOLD_CENSUS_STAGE))
	@mkdir -p $(BACKEND_REPORTS)
	$(PYTHON_EXE) scripts/hold_census.py --def $(BACKEND)/$(HOLD_CENSUS_STAGE)/$(DESIGN_NAME).def \
	  --liberty $(SLOW_LIB_FILES) --sdc $(SDC_FILE) --shift-sdc $(SHIFT_SDC_FILE) --sram '$(SRAM_MASTER)' \
	  --front-end $(FE_MASTER) --output $(BACKEND_REPORTS)/hold_census_$(HOLD_CENSUS_STAGE).txt
