# Kathmandu-DSIRX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:

include flow/settings.mk

# Design
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export RTL_FILES

CLOCK_PORTS := $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))
SPACE := $(subst ,, )
COMMA := ,

include tools/tools.mk

FLOW := $(FLOW_BUILD)
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
REPORTS := $(FLOW)/reports
export FLOW_REPORTS := $(REPORTS)

.PHONY: FORCE

# Stage stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage runs again when the content of its inputs changes, not their dates.
# $(call stamp_rule,STAGE,FILES)
define stamp_rule
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$$(strip $$(foreach v,$(STAGE_VARS),$$(v)=$$($$(v))))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

STAGE_VARS = NUM_CORES FE_LEF FE_SLOW_LIB SDC_FILE SLOW_LIB_FILES RTL_FILES PLACE_DENSITY GPL_ROUTABILITY_DRIVEN \
             SPARE_PITCH SPARE_REACH SPARE_SHIFT SPARE_SAMPLE SPARE_CELLS SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_TIED_HIGH SPARE_TIE_FANOUT SPARE_STRIP_WIDTH SPARE_DOMAINS SPARE_REGISTER_CLEARANCE SPARE_CLEAR_CONES SPARE_CONE_CLEARANCE SPARE_FLOP_MARGIN FE_OUTPUT_REGISTER_PINS
LAYOUT_INPUTS = flow/settings.mk tools/tools.mk flow/load.tcl $(FE_LEF) $(FE_SLOW_LIB) $(SDC_FILE)

# Show a stage's own progress lines and its errors
progress = awk '/^[a-z_]+: |ERROR|^Error/ { print; fflush() }'

# Run a stage and report its time
# $(call timed,STAGE,COMMAND)
define timed
@mkdir -p $(LOGS) $(REPORTS) $(@D)
@echo "flow: $(1) started"
@start=$$(date +%s); $(2); status=$$?; \
 echo "flow: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/run_times.txt; exit $$status
endef

# Synthesis
SYNTH_OUT := $(FLOW)/synth
SYNTH_NETLIST := $(SYNTH_OUT)/$(DESIGN_NAME).v
$(eval $(call stamp_rule,synth,$(SYNTH_RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_LIB_FILES) flow/settings.mk $(FE_LEF) $(SDC_FILE)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(call timed,synth,SYNTH_OUT=$(SYNTH_OUT) $(synth_run) 2>&1 | tee $(LOGS)/synth.log)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Layout stages
# Each stage restarts from the checkpoint of the one before it.
# $(call layout_stage,STAGE,PREVIOUS_OUTPUT,EXTRA_INPUTS)
define layout_stage
$(eval $(call stamp_rule,$(1),flow/$(1).tcl $(LAYOUT_INPUTS) $(2) $(3)))
$(FLOW)/$(1)/$(DESIGN_NAME).odb: $(STAMPS)/$(1).sha
	$$(call timed,$(1),SYNTH_NETLIST=$(SYNTH_NETLIST) $$(call pnr_run,$(LOGS)/$(1).log) flow/$(1).tcl | $(progress))

.PHONY: $(1)
$(1): $(FLOW)/$(1)/$(DESIGN_NAME).odb
endef

stage_odb = $(FLOW)/$(1)/$(DESIGN_NAME).odb
STAGES = floorplan scan_swap pdn place_global scan_stitch spares place groute

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),$(PAD_LIST)))
$(eval $(call layout_stage,scan_swap,$(call stage_odb,floorplan)))
$(eval $(call layout_stage,pdn,$(call stage_odb,scan_swap)))
$(eval $(call layout_stage,place_global,$(call stage_odb,pdn)))
$(eval $(call layout_stage,scan_stitch,$(call stage_odb,place_global)))
$(eval $(call layout_stage,spares,$(call stage_odb,scan_stitch)))
$(eval $(call layout_stage,place,$(call stage_odb,spares)))
$(eval $(call layout_stage,groute,$(call stage_odb,place)))

# Floorplan check
# The project's own check of the placed design against the settings and the pad list.
CHECK_STAGE ?= place
check_floorplan = CHECK_SETTINGS="$(1)" CHECK_DEF=$(2) openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-broken
check-floorplan: $(call stage_odb,$(CHECK_STAGE))
	@$(call check_floorplan,flow/settings.mk,$(FLOW)/$(CHECK_STAGE)/$(DESIGN_NAME).def) | tee $(REPORTS)/check_floorplan.txt | grep '^check_floorplan:'

# Show the check failing on a broken copy of the placed design and settings, with each fault
# that the copy holds
BROKEN := $(FLOW)/broken
check-floorplan-broken: $(call stage_odb,$(CHECK_STAGE))
	@mkdir -p $(BROKEN)
	@sed -f tests/cases/floorplan_broken.sed $(FLOW)/$(CHECK_STAGE)/$(DESIGN_NAME).def > $(BROKEN)/$(DESIGN_NAME).def
	@if $(call check_floorplan,flow/settings.mk tests/cases/floorplan_broken_settings.mk,$(BROKEN)/$(DESIGN_NAME).def) \
	    > $(BROKEN)/check_floorplan.txt; then \
	  echo "check_floorplan: passed a broken floorplan"; exit 1; \
	fi
	@grep '^check_floorplan:' $(BROKEN)/check_floorplan.txt
	@while read -r expected; do \
	  grep -qF "$$expected" $(BROKEN)/check_floorplan.txt || { echo "check_floorplan: missed the broken case \"$$expected\""; exit 1; }; \
	done < tests/cases/floorplan_broken.expected
	@echo "check_floorplan: failed on the broken copy with each of its $$(wc -l < tests/cases/floorplan_broken.expected) faults, as it must"

# Equivalence of the last netlist of the flow through global placement with the RTL
EQUIVALENCE := $(FLOW)/equivalence
.PHONY: equivalence
equivalence: $(call stage_odb,spares) $(EQUIVALENCE_INPUTS) $(SYNTH_VIEWS)
	$(call timed,equivalence,($(call equivalence_run,$(FLOW)/spares/$(DESIGN_NAME).v,$(EQUIVALENCE))) 2>&1 | tee $(LOGS)/equivalence.log | $(equivalence_verdict))

# Pictures of the placed design and its congestion
PICTURES := $(FLOW)/pictures
.PHONY: pictures
pictures: $(PICTURES)/congestion.png

$(PICTURES)/congestion.png: $(call stage_odb,groute) flow/picture.tcl
	$(call timed,pictures,PICTURE_DEF=$(FLOW)/place/$(DESIGN_NAME).def PICTURE_FOLDER=$(PICTURES) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -log $(LOGS)/pictures.log -exit flow/picture.tcl | $(progress))

# Whole flow
.PHONY: flow
flow: groute pictures check-floorplan

# Continuous integration
# The flow through global placement, scan stitching and the spare cells, held to the floorplan check and
# proved equal to the RTL, with its DEF placed where the early sign-off run reads it.
EARLY_DEF := $(FLOW)/early/$(DESIGN_NAME).def
.PHONY: ci-flow early-def
ci-flow: equivalence early-def
	@$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=spares

early-def: $(call stage_odb,spares)
	@mkdir -p $(dir $(EARLY_DEF))
	cp $(FLOW)/spares/$(DESIGN_NAME).def $(EARLY_DEF)

.PHONY: clean-flow versions
clean-flow:
	rm -rf $(STAMPS) $(LOGS) $(REPORTS) $(SYNTH_OUT) $(foreach stage,$(STAGES),$(FLOW)/$(stage)) \
	  $(EQUIVALENCE) $(PICTURES) $(dir $(EARLY_DEF)) $(BROKEN)

versions:
	@$(tool_versions)

# Back end, own checks, verification and sign-off
include flow/backend.mk
include scripts/checks.mk
include scripts/power.mk
include ci.mk
include tests/bench/grade.mk

# Failing setup paths by class (clock, start and end unit, worst slack, logic levels, distance)
# CLASS_BUILD=build/backend CLASS_STAGE=cts reads a stage of the back end.
CLASS_BUILD ?= $(FLOW)
CLASS_STAGE ?= place
CLASS_DEPTH ?= 3
.PHONY: path-classes
path-classes: $(CLASS_BUILD)/$(CLASS_STAGE)/$(DESIGN_NAME).odb
	@FLOW_BUILD=$(CLASS_BUILD) CLASS_STAGE=$(CLASS_STAGE) CLASS_DEPTH=$(CLASS_DEPTH) $(call pnr_run,$(LOGS)/path_classes.log) \
	  scripts/report_path_classes.tcl | $(progress)
	@cat $(REPORTS)/path_classes_$(CLASS_STAGE).txt
