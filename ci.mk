# Verification, sign-off and continuous integration

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIGNOFF_OUT := build/signoff

# Testbench in both simulators
.PHONY: bench
bench:
	tb/run_bench.sh

# Unit tests
UNIT := build/unit
UNITS := lanes line_store scan_out escape parser unpack mem_cmd reset_sync gating shift_gate

.PHONY: unit
unit:
	tests/unit/run_unit.sh --build $(UNIT) $(UNITS)

# Faults put back into a copy of the RTL by a patch, each with the unit whose test must fail
# on it: release 3.0's RTL (see grade.mk) for the scan-out and escape tests, release 3.0.1's RTL
# for the escape test, its merger and its lane 0 preamble rule for the lane test (the lane test
# needs the lane 0 port that 3.0.1 lacks, so those two come back alone), three mutants that
# sign-off's locked bench let survive at release 3.0.1 (its draw numbers 0, 31 and 100), the
# lane's wait cleared in the wrong state (108 at release 3.0.2), an overflow of the merger left
# unreported, and the read-back response changing while it crosses
UNIT_FAULTS := release_3_0_rtl:scan_out release_3_0_rtl:escape release_3_0_1_rtl:escape \
               release_3_0_1_merge:lanes release_3_0_1_lane0:lanes mutant_reader_sof:scan_out \
               mutant_reset_sync_stage1:reset_sync mutant_lane0_preamble_found:lanes \
               mutant_read_hold:mem_cmd mutant_merge_overflow:lanes mutant_lane_wait_state:lanes

# Patch a copy of the RTL for each fault and fail unless its unit builds and then fails
.PHONY: unit-fault
unit-fault:
	@status=0; \
	 for fault in $(UNIT_FAULTS); do \
	   name=$${fault%%:*}; unit=$${fault#*:}; copy=$(UNIT)-fault/$$name; \
	   echo "unit-fault: $$name, unit $$unit"; \
	   rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl || exit 1; \
	   patch -s -d $$copy -p1 < tests/cases/$$name.patch || { echo "unit-fault: FAIL $$name does not apply"; exit 1; }; \
	   tests/unit/run_unit.sh --rtl $$copy/rtl --build $$copy/build $$unit; result=$$?; \
	   if [ $$result -eq 1 ]; then \
	     echo "unit-fault: $$name made the $$unit test fail, as it must"; \
	   elif [ $$result -eq 0 ]; then \
	     echo "unit-fault: FAIL the $$unit test passed with $$name"; status=1; \
	   else \
	     echo "unit-fault: FAIL the $$unit test could not run with $$name"; status=1; \
	   fi; \
	 done; \
	 exit $$status

# Sign-off groups that need only the sources
.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps before routing, on the stitched placement
.PHONY: signoff-early
signoff-early: early-def
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(SIGNOFF_OUT)/early

# The test command: function, the flow through global placement, equivalence, early sign-off,
# the floorplan check, the targets check with its runs on the RTL and the synthesized netlist,
# the unit tests, and the unit and grade testbench runs failing on their planted faults, each
# failing the run
.PHONY: ci
ci:
	$(MAKE) --no-print-directory signoff-function
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory check-floorplan-broken CHECK_STAGE=spares
	$(MAKE) --no-print-directory check-targets BENCH_NETLISTS=$(SYNTH_NETLIST) LAYOUT_TARGETS=0
	$(MAKE) --no-print-directory grade-bench-fault
	$(MAKE) --no-print-directory grade-bench-release-3-0
	$(MAKE) --no-print-directory grade-bench-release-3-0-1
	$(MAKE) --no-print-directory unit-fault

# A timed path through every interface pin of the front end, on the placed design
.PHONY: fe-paths
fe-paths: $(call stage_odb,place)
	@FE_PATHS_DEF=$(FLOW)/place/$(DESIGN_NAME).def openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
	  scripts/report_fe_paths.tcl | tee $(REPORTS)/fe_paths.txt | grep '^fe_paths:'

# Rebuild the front end's views
# The generator writes into build/fe_views/, never over the committed views, so that sign-off
# can compare the two.
FE_VIEWS := build/fe_views
FE_VIEW_FILES := $(addprefix $(FE_VIEWS)/,dphy_fe.lef dphy_fe_slow.lib dphy_fe_typ.lib dphy_fe_fast.lib dphy_fe_stub.sv)
$(eval $(call stamp_rule,fe_views,scripts/gen_dphy_fe_views.tcl))

$(FE_VIEW_FILES) &: $(STAMPS)/fe_views.sha
	tclsh scripts/gen_dphy_fe_views.tcl $(FE_VIEWS)

.PHONY: fe-views
fe-views: $(FE_VIEW_FILES)

# GDS and the hand-off views, then the whole sign-off run, the power states and the own checks,
# whose targets check reads the power states
# SIGNOFF_ARGS passes options to the run, such as --record or --release.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: gds views fe-views
	@status=0; \
	 signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	 $(MAKE) --no-print-directory power-states || status=1; \
	 $(MAKE) --no-print-directory check-all || status=1; \
	 exit $$status
