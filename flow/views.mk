# Hand-off views

# Each corner's Liberty comes from a session of its own, with constraints that leave out
# set_driving_cell.
VIEW_SDC := $(VIEWS)/$(DESIGN_NAME)_views.sdc
LIB_FILES_$(SLOW_CORNER) = $(SLOW_LIB_FILES)
LIB_FILES_$(TYP_CORNER) = $(TYP_LIB_FILES)
LIB_FILES_$(FAST_CORNER) = $(FAST_LIB_FILES)
CORNERS = $(SLOW_CORNER) $(TYP_CORNER) $(FAST_CORNER)

$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(call backend_odb,final) $(VIEW_SDC) flow/final.tcl
	$(call backend_timed,view_$*,$(backend_env) VIEW_CORNER=$* VIEW_LIB_FILES="$(LIB_FILES_$*)" VIEW_SDC=$(VIEW_SDC) \
	  $(call pnr_run,$(BACKEND_LOGS)/view_$*.log) flow/final.tcl | $(progress))

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib) $(VIEWS)/$(DESIGN_NAME).gds \
       $(patsubst constraints/%,$(VIEWS)/%,$(wildcard constraints/$(DESIGN_NAME)_*.sdc))
