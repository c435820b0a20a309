# Functional ECO of release 1.1 on the routed database of release 1.0

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN_JSON := eco/design.json
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh))

# Patched copy of the RTL and bench
$(eval $(call stamp_rule,eco_src,$(ECO_PATCHES) $(ECO_SOURCES)))

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	   if [ -s $$patch ]; then patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; fi; \
	 done
	@echo "eco: patched copy in $(ECO_SRC)"
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# Synthesis of the patched copy with the frozen script and views
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH := $(ECO)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/$(DESIGN_NAME).v
$(eval $(call stamp_rule,eco_synth,$(ECO_PATCHES) $(ECO_SOURCES) $(SYNTH_SCRIPT) $(SYNTH_LIB_FILES) flow/settings.mk $(FE_LEF) $(SDC_FILE)))

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sha $(ECO_SRC)/applied $(SYNTH_VIEWS)
	$(call timed,eco_synth,SYNTH_OUT=$(ECO_SYNTH) SLOW_LIB_FILES="$(SYNTH_LIB_FILES)" RTL_FILES="$(ECO_RTL_FILES)" \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS)/eco_synth.log)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# Patch of the routed database
# The patch carries the changed registers' fan-in cones of the patched synthesis into the
# netlist of release 1.0's final database.
ECO_PATCH := $(ECO)/patch
ECO_START := $(BACKEND)/final
ECO_START_NETLIST := $(ECO_START)/$(DESIGN_NAME).v
ECO_PHYSICAL = $(IO_FILLER_CELLS) $(IO_CORNER) $(IO_BONDPAD_NAME)

$(ECO_PATCH)/patch.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(call backend_odb,final) scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --layout $(ECO_START_NETLIST) \
	  --liberty $(SYNTH_LIB_FILES) --physical $(ECO_PHYSICAL) --scan-swap $(SCAN_SWAP) \
	  --tcl $@ --report $(ECO_PATCH)/report.txt

# Layout stages of the ECO level
# The functional ECO saves its routed database and extracted wires where the frozen flow's
# routing stage does, its hold round saves where the fill stage reads, and the frozen fill and
# final stages then run unchanged on the ECO level's folder.
ECO_BACKEND := $(ECO)/backend
ECO_REPORTS := $(ECO_BACKEND)/reports
ECO_LOGS := $(ECO_BACKEND)/logs
ECO_VIEWS := $(ECO_BACKEND)/views
eco_env = FLOW_BUILD=$(ECO_BACKEND) FLOW_REPORTS=$(ECO_REPORTS) VIEWS_DIR=$(ECO_VIEWS) \
          ECO_START_ODB=$(ECO_START)/$(DESIGN_NAME).odb ECO_PATCH_TCL=$(ECO_PATCH)/patch.tcl \
          ECO_START_SLOW_SPEF=$(VIEWS)/$(DESIGN_NAME)_$(SLOW_CORNER).spef \
          ECO_START_FAST_SPEF=$(VIEWS)/$(DESIGN_NAME)_$(FAST_CORNER).spef
eco_odb = $(ECO_BACKEND)/$(1)/$(DESIGN_NAME).odb

# The ECO level's hold round pads hold to 0.06 ns on its extracted wires. With release 1.0's
# 0.03 ns two new scan links missed at sign-off by 11 and 14 ps, and 0.1 ns took 492 buffers.
eco_env += ECO_HOLD_MARGIN=0.06

# $(call eco_stage,STAGE,SCRIPT,INPUTS)
define eco_stage
$(eval $(call stamp_rule,eco_$(1),$(2) $(BACKEND_INPUTS) $(3)))
$(call eco_odb,$(1)): $(STAMPS)/eco_$(1).sha $(3)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$$(call timed,eco_$(1),$(eco_env) $$(call pnr_run,$(ECO_LOGS)/$(1).log) $(2) | $$(progress))
endef

$(eval $(call eco_stage,route_detail,flow/eco_function.tcl,$(ECO_PATCH)/patch.tcl $(call backend_odb,final) $(FINAL_VIEWS)))
$(eval $(call eco_stage,eco,flow/eco_hold.tcl,$(call eco_odb,route_detail) eco/eco.mk))
$(eval $(call eco_stage,fill,flow/fill.tcl,$(call eco_odb,eco)))
$(eval $(call eco_stage,final,flow/final.tcl,$(call eco_odb,fill)))

.PHONY: eco-route eco-final
eco-route: $(call eco_odb,route_detail)
eco-final: $(call eco_odb,final)

# GDS of the ECO level, made as release 1.0's
ECO_GDS := $(ECO_BACKEND)/final/$(DESIGN_NAME).gds

$(ECO_BACKEND)/gds/merged.gds: $(call eco_odb,final) flow/gds.py
	@mkdir -p $(@D)
	$(call timed,eco_gds_merge,$(PYTHON_EXE) flow/gds.py --def $(ECO_BACKEND)/final/$(DESIGN_NAME).def --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --black-box $(FE_MASTER) --allow-empty '$(GDS_ALLOW_EMPTY)' --guard-band $(FE_GUARD_BAND) \
	  --seal-ring $(SEAL_RING_CLEARANCE) --pads '$(GDS_PAD_CELLS)' --macros $(SRAM_MASTER) \
	  --output $@ 2>&1 | tee $(ECO_LOGS)/gds_merge.log | $(progress))

$(ECO_BACKEND)/gds/sealed.gds: $(ECO_BACKEND)/gds/merged.gds
	$(call timed,eco_gds_seal_ring,$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd input=$< -rd output=$@ > $(ECO_LOGS)/gds_seal_ring.log 2>&1)

$(ECO_GDS): $(ECO_BACKEND)/gds/sealed.gds
	$(call timed,eco_gds_fill,$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $< \
	  > $(ECO_LOGS)/gds_fill.log 2>&1)

.PHONY: eco-gds
eco-gds: $(ECO_GDS)

# Hand-off views of the ECO level
ECO_FINAL_VIEWS = $(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(FINAL_VIEWS))

$(ECO_FINAL_VIEWS): $(call eco_odb,final)
	@test -s $@ || { echo "views: the ECO's final stage wrote no $@"; exit 1; }

$(ECO_VIEWS)/$(DESIGN_NAME)_%.lib: $(call eco_odb,final) $(ECO_VIEWS)/$(DESIGN_NAME)_%.spef $(VIEW_SDC) flow/final.tcl
	$(call timed,eco_view_$*,$(eco_env) VIEW_CORNER=$* VIEW_LIB_FILES="$(LIB_FILES_$*)" VIEW_SDC=$(VIEW_SDC) \
	  $(call pnr_run,$(ECO_LOGS)/view_$*.log) flow/final.tcl | $(progress))

$(ECO_VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN_NAME).gds: $(ECO_GDS)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco-views eco-pad-table-check
eco-pad-table-check: $(call eco_odb,final)
	@mkdir -p $(ECO_VIEWS)
	@$(or $(PYTHON_EXE),python3) scripts/pad_table.py --pads $(PAD_LIST) --def $(ECO_BACKEND)/final/$(DESIGN_NAME).def \
	  --lef $(IO_LEF) $(BONDPAD_LEF) --sites $(IO_SITES) --pitch $(IO_SITE_PITCH) --bondpad $(IO_BONDPAD_NAME) \
	  --output $(ECO_VIEWS)/package.rst
	@if ! diff -u $(PAD_TABLE) $(ECO_VIEWS)/package.rst > $(ECO_VIEWS)/package.diff; then \
	   head -n 20 $(ECO_VIEWS)/package.diff; echo "pad_table: FAIL the ECO level's pads differ from $(PAD_TABLE)"; exit 1; \
	 fi
	@echo "pad_table: PASS $(PAD_TABLE) matches the ECO level's layout"

eco-views: $(ECO_FINAL_VIEWS) $(foreach corner,$(CORNERS),$(ECO_VIEWS)/$(DESIGN_NAME)_$(corner).lib) \
           $(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(MODE_SDC_FILES)) $(ECO_VIEWS)/$(DESIGN_NAME).gds eco-pad-table-check

# Sign-off of the ECO level and its own checks
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)_eco.toml
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT)/$(DESIGN_NAME)-eco
ECO_CHECKS = CHECK_RUN=$(CHECKS)/eco CHECK_DEF=$(ECO_BACKEND)/final/$(DESIGN_NAME).def \
             SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt IR_FOLDER=$(ECO_SIGNOFF_OUT)/ir \
             ANTENNA_GDS=$(ECO_GDS) DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)

.PHONY: eco-signoff eco-check-all eco-function
eco-signoff: eco-gds eco-views fe-views
	@status=0; \
	 signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	 $(MAKE) --no-print-directory check-all $(ECO_CHECKS) || status=1; \
	 exit $$status

eco-check-all:
	$(MAKE) --no-print-directory check-all $(ECO_CHECKS)

# Constraints of the ECO level on its synthesized netlist, which continuous integration does not place
.PHONY: eco-early
eco-early: $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(ECO_SYNTH_NETLIST) --out $(SIGNOFF_OUT)/eco_early

# Function of the patched RTL, as in continuous integration
eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_function

# Floorplan and scan targets on the ECO level's layout
# The check reads a placed view: the final layout without the cells that the flow adds after
# placement. eco/settings.mk allows the chains the spread that the ECO's new flops give them.
ECO_PLACED_VIEW := $(ECO)/check/$(DESIGN_NAME)_placed.def

$(ECO_PLACED_VIEW): $(call eco_odb,final) scripts/eco_placed_view.tcl $(ECO_PATCH)/patch.tcl
	@mkdir -p $(@D)
	@PLACED_DEF=$(FLOW_BUILD)/place/$(DESIGN_NAME).def ECO_PATCH_TCL=$(ECO_PATCH)/patch.tcl \
	  VIEW_ODB=$(call eco_odb,final) VIEW_DEF=$@ $(call pnr_run,$(ECO)/check/placed_view.log) \
	  scripts/eco_placed_view.tcl | grep '^eco_placed_view:'

.PHONY: eco-check-floorplan
eco-check-floorplan: $(ECO_PLACED_VIEW)
	@$(call check_floorplan,flow/settings.mk eco/settings.mk,$(ECO_PLACED_VIEW)) \
	  | tee $(ECO_REPORTS)/check_floorplan.txt | grep '^check_floorplan:'

# Picture of the ECO level's layout
$(ECO_BACKEND)/pictures/layout.png: $(call eco_odb,final) flow/picture.tcl
	$(call timed,eco_picture,$(eco_env) PICTURE_DEF=$(ECO_BACKEND)/final/$(DESIGN_NAME).def PICTURE_FOLDER=$(@D) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) -log $(ECO_LOGS)/picture.log \
	  -exit flow/picture.tcl | $(progress))

.PHONY: eco-picture
eco-picture: $(ECO_BACKEND)/pictures/layout.png
