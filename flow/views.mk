# Hand-off views

CORNERS = $(SLOW_CORNER) $(TYP_CORNER) $(FAST_CORNER)

# Views of the final stage
# The final stage writes the abstract, both netlists and each corner's parasitics beside its
# database, so these rules only make sure that it did.
FINAL_VIEWS = $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME)_physical.v \
              $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).spef)

$(FINAL_VIEWS): $(call backend_odb,final)
	@test -s $@ || { echo "views: the final stage wrote no $@"; exit 1; }

# Timing views
# Each corner's Liberty comes from a session of its own, with constraints that leave out
# set_driving_cell.
VIEW_SDC := $(VIEWS)/$(DESIGN_NAME)_views.sdc
LIB_FILES_$(SLOW_CORNER) = $(SLOW_LIB_FILES)
LIB_FILES_$(TYP_CORNER) = $(TYP_LIB_FILES)
LIB_FILES_$(FAST_CORNER) = $(FAST_LIB_FILES)

$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(call backend_odb,final) $(VIEWS)/$(DESIGN_NAME)_%.spef $(VIEW_SDC) flow/final.tcl
	$(call backend_timed,view_$*,$(backend_env) VIEW_CORNER=$* VIEW_LIB_FILES="$(LIB_FILES_$*)" VIEW_SDC=$(VIEW_SDC) \
	  $(call pnr_run,$(BACKEND_LOGS)/view_$*.log) flow/final.tcl | $(progress))

# Constraints of each mode
MODE_SDC_FILES = $(patsubst constraints/%,$(VIEWS)/%,$(wildcard constraints/$(DESIGN_NAME)_*.sdc))

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Layout with seal ring and fill
$(VIEWS)/$(DESIGN_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Package pin table
# The committed table must match the one made from the final DEF, so a change of the pad
# list or the ring shows up as a failure here until the table is written again.
PAD_TABLE := doc/package.rst
PAD_TABLE_DOC ?= $(PAD_TABLE)
PAD_TABLE_BUILT := $(VIEWS)/package.rst
pad_table = $(or $(PYTHON_EXE),python3) scripts/pad_table.py --pads $(PAD_LIST) --def $(BACKEND)/final/$(DESIGN_NAME).def \
            --lef $(IO_LEF) $(BONDPAD_LEF) --sites $(IO_SITES) --pitch $(IO_SITE_PITCH) --bondpad $(IO_BONDPAD_NAME) --output $(1)

.PHONY: pad-table pad-table-check
pad-table: $(call backend_odb,final)
	$(call pad_table,$(PAD_TABLE))

pad-table-check: $(call backend_odb,final)
	@mkdir -p $(VIEWS)
	@$(call pad_table,$(PAD_TABLE_BUILT))
	@if ! diff -u $(PAD_TABLE_DOC) $(PAD_TABLE_BUILT) > $(VIEWS)/package.diff; then \
	   head -n 20 $(VIEWS)/package.diff; \
	   echo "pad_table: FAIL $(PAD_TABLE_DOC) differs from the table of the final layout; run make pad-table"; exit 1; \
	 fi
	@echo "pad_table: PASS $(PAD_TABLE_DOC) matches the final layout"

# Spare cells
# The report reads the global route and the final layout in two runs of its script, because a
# session holds one database. The list gives each spare's placement point as DEF does, the
# lower-left corner, beside its centre.
SPARE_LIST := $(VIEWS)/$(DESIGN_NAME)_spares.csv
SPARE_TABLE ?= $(FLOW_BUILD)/reports/spares.txt
# Route use is measured in windows of 40 um, rounded to whole gcells, and marked above 80%.
export SPARE_USE_WINDOW = 40
export SPARE_USE_MARK = 0.8
define spare_report
$(backend_env) SPARE_REPORT_PART=route \
  $(call pnr_run,$(BACKEND_LOGS)/spare_report_route.log) scripts/report_spares.tcl | $(progress) && \
 $(backend_env) SPARE_TABLE=$(SPARE_TABLE) SPARE_REPORT_PART=final SPARE_LIST=$(SPARE_LIST) \
  $(call pnr_run,$(BACKEND_LOGS)/spare_report.log) scripts/report_spares.tcl | $(progress)
endef

$(SPARE_LIST): $(call backend_odb,final) $(call backend_odb,route_global) scripts/report_spares.tcl
	$(call backend_timed,spare_report,$(spare_report))

.PHONY: spare-report
spare-report: $(call backend_odb,final) $(call backend_odb,route_global)
	$(call backend_timed,spare_report,$(spare_report))

# Show the report failing on a layout without spares and on one spare pin that the router
# cannot reach
SPARE_BROKEN := $(BACKEND)/spare_broken
spare_broken_report = $(backend_env) FLOW_REPORTS=$(SPARE_BROKEN) SPARE_TABLE=$(SPARE_TABLE) SPARE_REPORT_PART=final \
                      SPARE_FINAL_ODB=$(SPARE_BROKEN)/$(1).odb SPARE_LIST=$(SPARE_BROKEN)/$(1).csv \
                      $(call pnr_run,$(SPARE_BROKEN)/$(1).log) scripts/report_spares.tcl > $(SPARE_BROKEN)/$(1).txt

.PHONY: spare-report-broken
spare-report-broken: $(call backend_odb,final) $(call backend_odb,route_global)
	@mkdir -p $(SPARE_BROKEN)
	@$(backend_env) SPARE_BROKEN_INPUT=$(call backend_odb,final) SPARE_BROKEN_FOLDER=$(SPARE_BROKEN) \
	  $(call pnr_run,$(SPARE_BROKEN)/broken.log) tests/cases/spare_broken.tcl | $(progress)
	@$(backend_env) FLOW_REPORTS=$(SPARE_BROKEN) SPARE_REPORT_PART=route \
	  $(call pnr_run,$(SPARE_BROKEN)/route.log) scripts/report_spares.tcl | $(progress)
	@if $(call spare_broken_report,no_spares); then echo "spare_report: passed a layout without spares"; exit 1; fi
	@grep -q '^spare_report: FAIL no spares found' $(SPARE_BROKEN)/no_spares.txt
	@grep '^spare_report: FAIL' $(SPARE_BROKEN)/no_spares.txt
	@if $(call spare_broken_report,walled_pin); then echo "spare_report: passed a spare pin without access"; exit 1; fi
	@grep -q '^spare_report: no access point on spare_c00_inv_0/A$$' $(SPARE_BROKEN)/walled_pin.txt
	@grep '^spare_report: FAIL' $(SPARE_BROKEN)/walled_pin.txt
	@echo "spare_report: failed on both broken copies, as it must"

.PHONY: views
views: $(FINAL_VIEWS) $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib) $(MODE_SDC_FILES) \
       $(VIEWS)/$(DESIGN_NAME).gds pad-table-check $(SPARE_LIST)
