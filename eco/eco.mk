# Release 2.2.1: metal-only change of MODE[0] on release 2.2's routed database

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN_JSON := eco/design.json
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.sh))
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)_eco.toml
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT)/$(DESIGN_NAME)-eco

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

# Synthesis of the patched RTL with the frozen script and views, the reference for equivalence
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH := $(ECO)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/$(DESIGN_NAME).v
$(eval $(call stamp_rule,eco_synth,$(ECO_PATCHES) $(ECO_SOURCES) $(SYNTH_SCRIPT) $(SYNTH_LIB_FILES) flow/settings.mk $(FE_LEF) $(SDC_FILE)))

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sha $(ECO_SRC)/applied $(SYNTH_VIEWS)
	$(call timed,eco_synth,SYNTH_OUT=$(ECO_SYNTH) SLOW_LIB_FILES="$(SYNTH_LIB_FILES)" RTL_FILES="$(ECO_RTL_FILES)" \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS)/eco_synth.log)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# Function of the patched RTL: bench, coverage and mutants
.PHONY: eco-function
eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_function

# Layout of the change level
# The change applies eco/change_list.tsv to release 2.2's final database and routes the changed
# nets again. It saves where the fill stage saves, and the frozen final stage then runs
# unchanged on this level's folder.
ECO_BACKEND := $(ECO)/backend
ECO_REPORTS := $(ECO_BACKEND)/reports
ECO_LOGS := $(ECO_BACKEND)/logs
ECO_VIEWS := $(ECO_BACKEND)/views
ECO_CHANGE_LIST := eco/change_list.tsv
ECO_START := $(BACKEND)/final
eco_env = FLOW_BUILD=$(ECO_BACKEND) FLOW_REPORTS=$(ECO_REPORTS) VIEWS_DIR=$(ECO_VIEWS) \
          ECO_START_ODB=$(ECO_START)/$(DESIGN_NAME).odb ECO_CHANGE_LIST=$(ECO_CHANGE_LIST) \
          ECO_START_SLOW_SPEF=$(VIEWS)/$(DESIGN_NAME)_$(SLOW_CORNER).spef \
          ECO_START_FAST_SPEF=$(VIEWS)/$(DESIGN_NAME)_$(FAST_CORNER).spef
eco_odb = $(ECO_BACKEND)/$(1)/$(DESIGN_NAME).odb

# $(call eco_stage,OUTPUT_STAGE,SCRIPT,INPUTS)
define eco_stage
$(eval $(call stamp_rule,eco_$(1),$(2) $(BACKEND_INPUTS) $(3)))
$(call eco_odb,$(1)): $(STAMPS)/eco_$(1).sha $(3)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$$(call timed,eco_$(1),$(eco_env) $$(call pnr_run,$(ECO_LOGS)/$(1).log) $(2) | $$(progress))
endef

$(eval $(call eco_stage,fill,flow/eco_spares.tcl,$(ECO_CHANGE_LIST) $(call backend_odb,final) $(FINAL_VIEWS)))
$(eval $(call eco_stage,final,flow/final.tcl,$(call eco_odb,fill)))

.PHONY: eco-route eco-final
eco-route: $(call eco_odb,fill)
eco-final: $(call eco_odb,final)

# Nets whose wiring differs from release 2.2's, each a change net or a neighbour
ECO_REROUTED := $(ECO_REPORTS)/eco_rerouted.txt
$(ECO_REROUTED): $(call eco_odb,final) $(ECO_CHANGE_LIST) scripts/eco_rerouted.py
	python3 scripts/eco_rerouted.py --start $(ECO_START)/$(DESIGN_NAME).def --final $(ECO_BACKEND)/final/$(DESIGN_NAME).def \
	  --change-list $(ECO_CHANGE_LIST) --output $@

.PHONY: eco-rerouted
eco-rerouted: $(ECO_REROUTED)

# GDS of the change level, made as release 2.2's
# The merge lays the Activ and GatPoly fill from the cells alone, which the change leaves in
# place, and the metal fill in tiles, so only tiles that the new wires cross change.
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

# Mask list: the layers on which release 2.2.1's GDS differs from 2.2's
ECO_MASKS := $(ECO_VIEWS)/$(DESIGN_NAME)_masks.txt
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

$(ECO_MASKS): $(ECO_GDS) $(FINAL_GDS) scripts/gds_xor.py
	@mkdir -p $(@D)
	$(call timed,eco_masks,$(PYTHON_EXE) scripts/gds_xor.py --before $(FINAL_GDS) --after $(ECO_GDS) --lyp $(KIT_LAYERS) --output $@)

.PHONY: eco-masks eco-masks-broken
eco-masks: $(ECO_MASKS)

# Show the mask list failing on a copy of release 2.2's GDS with one cell moved
ECO_MASKS_BROKEN := $(ECO)/masks_broken
eco-masks-broken: $(FINAL_GDS) scripts/gds_xor.py tests/cases/gds_moved_cell.py
	@mkdir -p $(ECO_MASKS_BROKEN)
	$(PYTHON_EXE) tests/cases/gds_moved_cell.py --input $(FINAL_GDS) --output $(ECO_MASKS_BROKEN)/moved_cell.gds
	@if $(PYTHON_EXE) scripts/gds_xor.py --before $(FINAL_GDS) --after $(ECO_MASKS_BROKEN)/moved_cell.gds --lyp $(KIT_LAYERS) \
	     --output $(ECO_MASKS_BROKEN)/masks.txt > $(ECO_MASKS_BROKEN)/gds_xor.txt 2>&1; then \
	   echo "gds_xor: passed a GDS with a moved cell"; exit 1; \
	 fi
	@grep -q '^gds_xor: FAIL layers outside the routing metals and vias differ: .*Activ' $(ECO_MASKS_BROKEN)/gds_xor.txt
	@grep '^gds_xor: FAIL' $(ECO_MASKS_BROKEN)/gds_xor.txt
	@echo "gds_xor: failed on the GDS with a moved cell, as it must"

# Hand-off views of the change level
ECO_FINAL_VIEWS = $(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(FINAL_VIEWS))

$(ECO_FINAL_VIEWS): $(call eco_odb,final)
	@test -s $@ || { echo "views: the change level's final stage wrote no $@"; exit 1; }

$(ECO_VIEWS)/$(DESIGN_NAME)_%.lib: $(call eco_odb,final) $(ECO_VIEWS)/$(DESIGN_NAME)_%.spef $(VIEW_SDC) flow/final.tcl
	$(call timed,eco_view_$*,$(eco_env) VIEW_CORNER=$* VIEW_LIB_FILES="$(LIB_FILES_$*)" VIEW_SDC=$(VIEW_SDC) \
	  $(call pnr_run,$(ECO_LOGS)/view_$*.log) flow/final.tcl | $(progress))

$(ECO_VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN_NAME).gds: $(ECO_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN_NAME)_changes.tsv: $(ECO_CHANGE_LIST)
	@mkdir -p $(@D)
	cp $< $@

# Spare list after the change, with the used spares marked
# The route part reads release 2.2's global route, which the change leaves as it was.
ECO_SPARE_LIST := $(ECO_VIEWS)/$(DESIGN_NAME)_spares.csv
$(ECO_SPARE_LIST): $(call eco_odb,final) $(call backend_odb,route_global) scripts/report_spares.tcl
	$(call timed,eco_spare_report,$(eco_env) SPARE_REPORT_PART=route SPARE_ROUTE_ODB=$(call backend_odb,route_global) \
	  $(call pnr_run,$(ECO_LOGS)/spare_report_route.log) scripts/report_spares.tcl | $(progress) && \
	 $(eco_env) SPARE_TABLE=$(SPARE_TABLE) SPARE_REPORT_PART=final SPARE_LIST=$@ \
	  $(call pnr_run,$(ECO_LOGS)/spare_report.log) scripts/report_spares.tcl | $(progress))

.PHONY: eco-views eco-pad-table-check
eco-pad-table-check: $(call eco_odb,final)
	@mkdir -p $(ECO_VIEWS)
	@$(or $(PYTHON_EXE),python3) scripts/pad_table.py --pads $(PAD_LIST) --def $(ECO_BACKEND)/final/$(DESIGN_NAME).def \
	  --lef $(IO_LEF) $(BONDPAD_LEF) --sites $(IO_SITES) --pitch $(IO_SITE_PITCH) --bondpad $(IO_BONDPAD_NAME) \
	  --output $(ECO_VIEWS)/package.rst
	@if ! diff -u $(PAD_TABLE) $(ECO_VIEWS)/package.rst > $(ECO_VIEWS)/package.diff; then \
	   head -n 20 $(ECO_VIEWS)/package.diff; echo "pad_table: FAIL the change level's pads differ from $(PAD_TABLE)"; exit 1; \
	 fi
	@echo "pad_table: PASS $(PAD_TABLE) matches the change level's layout"

eco-views: $(ECO_FINAL_VIEWS) $(foreach corner,$(CORNERS),$(ECO_VIEWS)/$(DESIGN_NAME)_$(corner).lib) \
           $(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(MODE_SDC_FILES)) $(ECO_VIEWS)/$(DESIGN_NAME).gds \
           $(ECO_VIEWS)/$(DESIGN_NAME)_changes.tsv $(ECO_SPARE_LIST) $(ECO_MASKS) $(ECO_REROUTED) eco-pad-table-check

# Sign-off of the change level, its power states and its own checks
ECO_POWER := $(POWER)/eco
ECO_POWER_VARS = POWER=$(ECO_POWER) POWER_NETLIST=$(ECO_BACKEND)/final/$(DESIGN_NAME).v \
                 POWER_DEF=$(ECO_BACKEND)/final/$(DESIGN_NAME).def \
                 POWER_SPEF=$(ECO_VIEWS)/$(DESIGN_NAME)_$(POWER_CORNER).spef \
                 SIGNOFF_INSTANCES=$(ECO_SIGNOFF_OUT)/power/instances.tsv
ECO_CHECK_VARS = CHECK_RUN=$(CHECKS)/eco CHECK_DEF=$(ECO_BACKEND)/final/$(DESIGN_NAME).def \
                 IR_FOLDER=$(ECO_SIGNOFF_OUT)/ir ANTENNA_GDS=$(ECO_GDS) DESIGN_JSON=$(ECO_DESIGN_JSON) \
                 SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) FINAL_NETLIST=$(ECO_BACKEND)/final/$(DESIGN_NAME).v \
                 SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json SIGNOFF_TIMING=$(ECO_SIGNOFF_OUT)/timing \
                 SIGNOFF_INSTANCES=$(ECO_SIGNOFF_OUT)/power/instances.tsv \
                 IDLE_SUMMARY=$(ECO_POWER)/ulps_off/summary.txt

.PHONY: eco-signoff eco-power-states eco-check-all
eco-signoff: eco-gds eco-views fe-views eco-synth eco-src
	@status=0; \
	 signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	 $(MAKE) --no-print-directory eco-power-states || status=1; \
	 $(MAKE) --no-print-directory eco-check-all || status=1; \
	 $(MAKE) --no-print-directory eco-masks-broken eco-rerouted-broken || status=1; \
	 exit $$status

eco-power-states:
	$(MAKE) --no-print-directory power-states $(ECO_POWER_VARS)

eco-check-all:
	$(MAKE) --no-print-directory check-all $(ECO_CHECK_VARS)

# Constraints of the change level on its synthesized netlist, which continuous integration does
# not place
.PHONY: eco-early
eco-early: $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(ECO_SYNTH_NETLIST) --out $(SIGNOFF_OUT)/eco_early

# Slack of each path through the change's new nets, at slow and fast in both modes
.PHONY: eco-paths
eco-paths: $(call eco_odb,final)
	@$(eco_env) $(call pnr_run,$(ECO_LOGS)/eco_paths.log) scripts/report_eco_paths.tcl | $(progress)

# Show the rerouted-net list failing on a copy of the final DEF in which a net outside the
# change list has lost a pin
ECO_REROUTED_BROKEN := $(ECO)/rerouted_broken
.PHONY: eco-rerouted-broken
eco-rerouted-broken: $(call eco_odb,final) scripts/eco_rerouted.py tests/cases/eco_rerouted_broken.sed
	@mkdir -p $(ECO_REROUTED_BROKEN)
	@sed -f tests/cases/eco_rerouted_broken.sed $(ECO_BACKEND)/final/$(DESIGN_NAME).def > $(ECO_REROUTED_BROKEN)/$(DESIGN_NAME).def
	@if python3 scripts/eco_rerouted.py --start $(ECO_START)/$(DESIGN_NAME).def --final $(ECO_REROUTED_BROKEN)/$(DESIGN_NAME).def \
	     --change-list $(ECO_CHANGE_LIST) --output $(ECO_REROUTED_BROKEN)/rerouted.txt > $(ECO_REROUTED_BROKEN)/check.txt 2>&1; then \
	   echo "eco_rerouted: passed a DEF with a net outside the list changed"; exit 1; \
	 fi
	@grep -q '^eco_rerouted: FAIL nets outside the list changed their pins: _01217_' $(ECO_REROUTED_BROKEN)/check.txt
	@grep '^eco_rerouted: FAIL' $(ECO_REROUTED_BROKEN)/check.txt
	@echo "eco_rerouted: failed on the broken copy, as it must"

# The hand-off views of both levels
views: eco-views

include eco/bench.mk

# Map of the change on the final layout: the change nets' wires and the used spares
$(ECO_BACKEND)/pictures/change.png: $(call eco_odb,final) $(ECO_CHANGE_LIST) scripts/eco_map.py scripts/spare_map.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_map.py --def $(ECO_BACKEND)/final/$(DESIGN_NAME).def --lef $(SPARE_MAP_LEFS) \
	  --change-list $(ECO_CHANGE_LIST) --front-end $(FE_MASTER) --output $@

.PHONY: eco-map
eco-map: $(ECO_BACKEND)/pictures/change.png
