# Own sign-off checks

CHECKS := build/checks
CHECK_RUN ?= $(CHECKS)
CHECK_THREADS := 4
checks_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
check_layout_tool = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Inputs
# The layout checks judge the final layout. Give CHECK_DEF=$(FLOW_BUILD)/place/$(DESIGN_NAME).def
# to try them on the placed design.
FINAL_DEF ?= build/backend/final/$(DESIGN_NAME).def
CHECK_DEF ?= $(FINAL_DEF)
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.txt
IR_FOLDER ?= build/signoff/$(DESIGN_NAME)/ir
EM_NETS ?= VDD VSS
BENCH_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN_JSON))
CHECK_NETLIST ?=
XPROP_SOURCE ?= layout
XPROP_RUN_NS ?= 20000
FE_STUB ?= views/dphy_fe_stub.sv
ANTENNA_GDS ?= build/backend/final/$(DESIGN_NAME).gds
ANTENNA_TOP ?= $(DESIGN_NAME)

# Targets of the requirements
UTILIZATION_TARGET ?= 52
UTILIZATION_TOLERANCE ?= 2
CELL_TARGET ?= 31000
CELL_TOLERANCE_PCT ?= 10
READ_LATENCY_MAX ?= 6
LANE_BYTE_DELAY_NS ?= 4.3
FE_SETUP_NS ?= 4.8
FIFO_DEPTH_RANGE ?= 8 32

export CHECK_DEF CHECK_NETLIST SCAN_REPORT IR_FOLDER EM_NETS XPROP_SOURCE XPROP_RUN_NS FE_STUB DESIGN_JSON SYNTH_NETLIST
export UTILIZATION_TARGET UTILIZATION_TOLERANCE CELL_TARGET CELL_TOLERANCE_PCT READ_LATENCY_MAX
export LANE_BYTE_DELAY_NS FE_SETUP_NS FIFO_DEPTH_RANGE

# Simulator command
# $(call check_sim,FILE_LIST,TOP) runs TOP from a list of source files in four states, on at
# most 4 threads. tools/tools.mk defines it, and the simulation checks fail while it is empty.

# Run a check script, keep its whole output and show its own lines
# $(call run_check,NAME,FOLDER,COMMAND)
define run_check
	@mkdir -p $(2)
	@echo "$(1): started"
	@set -o pipefail; $(3) 2>&1 | tee $(2)/check.txt | grep --line-buffered '^$(1):'
endef

.PHONY: check-scan check-xprop check-util check-em check-targets check-route-layers check-antenna-strict check-all check-selftest

check-scan:
	$(call run_check,check_scan_shift,$(CHECK_RUN)/scan,CHECK_FOLDER=$(CHECK_RUN)/scan \
	  CHECK_FILE_LIST=$(CHECK_RUN)/scan/files.f \
	  CHECK_SIM='$(call check_sim,$(CHECK_RUN)/scan/files.f,scan_shift_tb)' \
	  $(check_layout_tool) scripts/check_scan_shift.tcl)

check-xprop:
	$(call run_check,check_xprop,$(CHECK_RUN)/xprop,CHECK_FOLDER=$(CHECK_RUN)/xprop \
	  CHECK_FILE_LIST=$(CHECK_RUN)/xprop/files.f \
	  CHECK_SIM='$(call check_sim,$(CHECK_RUN)/xprop/files.f,xprop_tb)' \
	  $(check_layout_tool) scripts/check_xprop.tcl)

check-util:
	$(call run_check,check_utilization,$(CHECK_RUN)/util,$(check_layout_tool) scripts/check_utilization.tcl)

check-em:
	$(call run_check,check_em,$(CHECK_RUN)/em,$(check_layout_tool) scripts/check_em.tcl)

# Signal routing stays on Metal1 to Metal5; the ports' bond pads are the pad cells' own shapes
check-route-layers:
	$(call run_check,check_route_layers,$(CHECK_RUN)/route_layers,python3 scripts/check_route_layers.py $(CHECK_DEF))

# Antenna rules on the final GDS, with a diode counted only where it joins the net
# (the kit's deck takes a diode that only a higher metal joins; about half an hour)
check-antenna-strict:
	$(call run_check,check_antenna_strict,$(CHECK_RUN)/antenna,python3 scripts/check_antenna_strict.py \
	  --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --out $(CHECK_RUN)/antenna --threads $(CHECK_THREADS))

# Bench runs at the grade's clocks: the pixel period of design.json's first clock and an 8.0 ns
# byte clock, which every run passes to the front-end model. design.json's runs and the grade
# testbench's run on the RTL, NETLIST_RUNS on every netlist of BENCH_NETLISTS, and a named netlist
# that does not exist fails the check. A build that stops at global placement has no final
# netlist, so it must name the synthesized netlist alone (BENCH_NETLISTS=$(SYNTH_NETLIST)).
FINAL_NETLIST ?= build/backend/final/$(DESIGN_NAME).v
BENCH_NETLISTS ?= $(SYNTH_NETLIST) $(FINAL_NETLIST)
NETLIST_RUNS ?= tests/cases/bench_runs_grade_netlist.txt
GRADE_BYTE_NS ?= 8.0

# The grade testbench's full runs take minutes in the four-state simulator. A build without a
# final layout (CI) takes their short forms, and GRADE_FORM=full or short chooses either.
GRADE_FORM ?= $(if $(filter 0,$(LAYOUT_TARGETS)),short,full)
GRADE_RUNS ?= $(if $(filter short,$(GRADE_FORM)),tests/cases/bench_runs_grade_short.txt,tests/cases/bench_runs_grade.txt)
GRADE_SECONDS ?= 600

# Release 2.1's targets on the final layout: core power on sign-off's workload at least 15% below
# release 2.0's (110.777 mW less 69.627 mW of pads), a third fewer hold cells than 2.0's 2,804,
# hold at fast at least release 1.1's in each clock group that 2.0's ECO round pads, and core
# power with the display off in ULPS at most a quarter of the workload's. CI builds no final
# layout and gives LAYOUT_TARGETS=0.
LAYOUT_TARGETS ?= 1
SIGNOFF_REPORT ?= build/signoff/$(DESIGN_NAME)/report.json
SIGNOFF_TIMING ?= build/signoff/$(DESIGN_NAME)/timing
POWER_RUN ?= +test=workload +byte_period_ns=8.0, mode func, corner typ_1p20V_25C
POWER_BASELINE_VERSION ?= 1.6d
CORE_POWER_BASELINE_MW ?= 41.150
CORE_POWER_CUT_PCT ?= 15
HOLD_CELL_NAMES ?= hold*
HOLD_CELL_BASELINE ?= 2804
FAST_CORNER ?= fast_1p32V_m40C
HOLD_FLOORS ?= func byte_clk 0.113 func esc_clk 0.119 func pix_clk 0.152 shift scan_clk 0.113
IDLE_SUMMARY ?= build/power/ulps_off/summary.txt
TARGET_MISSES ?=
export LAYOUT_TARGETS SIGNOFF_REPORT SIGNOFF_TIMING POWER_RUN POWER_BASELINE_VERSION CORE_POWER_BASELINE_MW
export CORE_POWER_CUT_PCT HOLD_CELL_NAMES HOLD_CELL_BASELINE FAST_CORNER HOLD_FLOORS IDLE_SUMMARY
export TARGET_MISSES

# Release 2.2's spare targets on the final layout: at least SPARE_MIN_CLUSTERS clusters of the
# full mix, every logic cell within SPARE_REACH of a cluster, and the spares' area at most 1.5%
# of the core left by the SRAMs, their halos and the keep-out. Release 3.0 adds a spare
# flip-flop of its own domain within SPARE_REACH of every flip-flop, and a delay cell of
# HOLD_DELAY_CELLS in every full cluster. The spares' share of sign-off's power
# (SIGNOFF_INSTANCES, from the power make include) is reported without a bound.
SPARE_AREA_MAX_PCT ?= 1.5
export SPARE_AREA_MAX_PCT

check-targets:
	$(call run_check,check_targets,$(CHECK_RUN)/targets,CHECK_FOLDER=$(CHECK_RUN)/targets \
	  CHECK_FILE_LIST=$(CHECK_RUN)/targets/files.f \
	  CHECK_SIM='$(call check_sim,$(CHECK_RUN)/targets/files.f,$(BENCH_TOP))' \
	  GRADE_BYTE_NS=$(GRADE_BYTE_NS) PAYLOAD_RATE_MIN=4.0 GRADE_LOGS='$(GRADE_LOGS)' \
	  GRADE_TOP=dsirx_grade_tb GRADE_FILE=tests/bench/dsirx_grade_tb.sv GRADE_RUNS=$(GRADE_RUNS) \
	  GRADE_SECONDS=$(GRADE_SECONDS) GRADE_EXTRA_LOGS='$(GRADE_EXTRA_LOGS)' \
	  GRADE_FILE_LIST=$(CHECK_RUN)/targets/grade_files.f \
	  GRADE_SIM='$(call check_sim,$(CHECK_RUN)/targets/grade_files.f,dsirx_grade_tb)' \
	  BENCH_NETLISTS='$(BENCH_NETLISTS)' NETLIST_RUNS=$(NETLIST_RUNS) NETLIST_GRADE_LOGS='$(NETLIST_GRADE_LOGS)' \
	  SIGNOFF_INSTANCES='$(SIGNOFF_INSTANCES)' tclsh scripts/check_targets.tcl)

# Run every check, and report each verdict before failing on any
check-all:
	@status=0; \
	 for check in check-scan check-xprop check-util check-em check-route-layers check-targets check-antenna-strict; do \
	   $(checks_make) $$check || status=1; \
	 done; \
	 exit $$status

# Self-test on bad inputs
# Each case runs one check on a bad input from tests/cases/checks and passes only when the
# check fails with the expected message. The scan, X and spare cases edit a copy of CHECK_DEF.
SELFTEST := $(CHECKS)/selftest
CASES := tests/cases/checks
comma := ,

# The targets cases simulate the synthesized netlist with the workload alone, and the grade
# testbench's short forms, to keep them short.
selftest_targets = check-targets BENCH_NETLISTS=$(SYNTH_NETLIST) NETLIST_RUNS=$(CASES)/netlist_workload.txt GRADE_FORM=short

# $(call expect_failure,CASE,MESSAGE,TARGET VARIABLES)
define expect_failure
	@echo "check-selftest: $(1)"
	@mkdir -p $(SELFTEST)/$(1)
	@if $(checks_make) CHECK_RUN=$(SELFTEST)/$(1) $(3) > $(SELFTEST)/$(1).txt 2>&1; then \
	   echo "check-selftest: FAIL $(1): the check passed a bad input"; exit 1; \
	 fi
	@if ! grep -q -e '$(2)' $(SELFTEST)/$(1).txt; then \
	   echo "check-selftest: FAIL $(1): the check failed without \"$(2)\":"; tail -n 3 $(SELFTEST)/$(1).txt; exit 1; \
	 fi
	@echo "check-selftest: $(1) failed as it must: $$(grep -m 1 -e '$(2)' $(SELFTEST)/$(1).txt)"
endef

check-selftest:
	@test -r $(CHECK_DEF) || { echo "check-selftest: FAIL no layout $(CHECK_DEF) to break"; exit 1; }
	@mkdir -p $(SELFTEST)
	@sed -f $(CASES)/scan_open_input.sed $(CHECK_DEF) > $(SELFTEST)/scan_open_input.def
	@sed -f $(CASES)/xprop_no_reset.sed $(CHECK_DEF) > $(SELFTEST)/xprop_no_reset.def
	$(call expect_failure,scan_open_input,FAIL chain 0,check-scan CHECK_DEF=$(SELFTEST)/scan_open_input.def)
	$(call expect_failure,scan_chains_short,shifts through [0-9]* flops$(comma) not 1000,check-scan SCAN_REPORT=$(CASES)/scan_chains_short.txt)
	$(call expect_failure,xprop_no_reset,control outputs are unknown after reset,check-xprop CHECK_DEF=$(SELFTEST)/xprop_no_reset.def)
	$(call expect_failure,utilization_guard_band,guard band holds,check-util CHECK_DEF=$(CASES)/utilization_guard_band.def)
	$(call expect_failure,em_overload,VDD Metal1 carries,check-em CHECK_DEF=$(CASES)/em_overload.def IR_FOLDER=$(CASES)/em_overload EM_NETS=VDD)
	$(call expect_failure,em_stray_segment,VDD: 2 segments lie on no shape,check-em CHECK_DEF=$(CASES)/em_stray_segment.def IR_FOLDER=$(CASES)/em_stray_segment EM_NETS=VDD)
	$(call expect_failure,grade_latency_bank5_slow,read latency of bank 5 at 12.987 ns$(comma) byte clock 8.0 ns: 7 cycles,$(selftest_targets) GRADE_LOGS=$(CASES)/grade_latency_bank5_slow.log)
	$(call expect_failure,grade_payload_short,payload at 12.987 ns$(comma) byte clock 8.0 ns: 3.900 bytes,$(selftest_targets) GRADE_LOGS=$(CASES)/grade_payload_short.log)
	$(call expect_failure,grade_underrun,underrun at 12.987 ns$(comma) byte clock 8.0 ns: 12 cycles,$(selftest_targets) GRADE_LOGS=$(CASES)/grade_underrun.log)
	$(call expect_failure,grade_reset_random_fail,run reset_random seed 1 at 12.987 ns$(comma) byte clock 8.0 ns: BENCH FAIL,$(selftest_targets) GRADE_LOGS=$(CASES)/grade_reset_random_fail.log)
	$(call expect_failure,grade_wrong_period,run workload at 12.987 ns$(comma) byte clock 8.0 ns: BENCH PASS at 14.440 ns,$(selftest_targets) GRADE_LOGS=$(CASES)/grade_wrong_period.log)
	$(call expect_failure,grade_byte_period_default,run workload at 12.987 ns$(comma) byte clock 8.0 ns: BENCH PASS at 12.987 ns$(comma) byte clock 9.624 ns,$(selftest_targets) GRADE_LOGS=$(CASES)/grade_byte_period_default.log)
	$(call expect_failure,grade_extra_fail,run wuxga_video at 12.987 ns$(comma) byte clock 8.0 ns$(comma) dsirx_grade_tb: BENCH FAIL,$(selftest_targets) GRADE_EXTRA_LOGS=$(CASES)/grade_wuxga_video_fail.log)
	$(call expect_failure,netlist_missing,cannot run: no netlist,check-targets BENCH_NETLISTS=$(SELFTEST)/netlist_missing/$(DESIGN_NAME).v)
	$(call expect_failure,netlist_none,cannot run: BENCH_NETLISTS is not set,check-targets BENCH_NETLISTS=)
	$(call expect_failure,netlist_log_unnamed,which BENCH_NETLISTS does not name,$(selftest_targets) NETLIST_GRADE_LOGS=$(FINAL_NETLIST)=$(CASES)/grade_wrong_period.log)
	$(call expect_failure,netlist_workload_fail,run workload at 12.987 ns$(comma) byte clock 8.0 ns$(comma) synth netlist: BENCH FAIL,$(selftest_targets) NETLIST_GRADE_LOGS=$(SYNTH_NETLIST)=$(CASES)/netlist_workload_fail.log)
	$(call expect_failure,netlist_byte_period_default,run workload at 12.987 ns$(comma) byte clock 8.0 ns$(comma) synth netlist: BENCH PASS at 12.987 ns$(comma) byte clock 9.624 ns,$(selftest_targets) NETLIST_GRADE_LOGS=$(SYNTH_NETLIST)=$(CASES)/grade_byte_period_default.log)
	$(call expect_failure,core_power_release_2_0,core power on the workload: 41.15 mW,$(selftest_targets) SIGNOFF_REPORT=$(CASES)/power_release_2_0.json)
	$(call expect_failure,core_power_other_run,power run is,$(selftest_targets) SIGNOFF_REPORT=$(CASES)/power_other_run.json)
	@python3 $(CASES)/hold_cells_def.py $(SELFTEST)/hold_cells_2_0.def
	$(call expect_failure,hold_cells_release_2_0,hold cells: 2804 cells,$(selftest_targets) CHECK_DEF=$(SELFTEST)/hold_cells_2_0.def)
	$(call expect_failure,hold_below_floor,hold of byte_clk in func: +0.100 ns,$(selftest_targets) SIGNOFF_TIMING=$(CASES)/hold_below_floor)
	$(call expect_failure,idle_power_over,core power$(comma) display off in ULPS: 12.500 mW,$(selftest_targets) IDLE_SUMMARY=$(CASES)/idle_over.txt)
	@for case in spares_few_clusters spares_cell_out_of_reach spares_area_over spares_flop_far spares_no_delay_cell; do \
	   sed -f $(CASES)/$$case.sed $(CHECK_DEF) > $(SELFTEST)/$$case.def || exit 1; \
	 done
	$(call expect_failure,spares_few_clusters,FAIL full spare clusters: 0 of,$(selftest_targets) CHECK_DEF=$(SELFTEST)/spares_few_clusters.def)
	$(call expect_failure,spares_cell_out_of_reach,FAIL spare reach: [0-9.]* um$(comma) u_core.u_clk_rst.u_byte_reset_sync.stage2_reg,$(selftest_targets) CHECK_DEF=$(SELFTEST)/spares_cell_out_of_reach.def)
	$(call expect_failure,spares_area_over,FAIL spare cell area:,$(selftest_targets) CHECK_DEF=$(SELFTEST)/spares_area_over.def)
	$(call expect_failure,spares_flop_far,FAIL spare flip-flop reach: [0-9.]* um$(comma) u_core.u_scan_out.u_timing.de,$(selftest_targets) CHECK_DEF=$(SELFTEST)/spares_flop_far.def)
	$(call expect_failure,spares_no_delay_cell,FAIL spare delay cells: 0 of,$(selftest_targets) CHECK_DEF=$(SELFTEST)/spares_no_delay_cell.def)
	$(call expect_failure,spares_power_table_missing,cannot run: no file $(SELFTEST)/no_such.tsv,$(selftest_targets) SIGNOFF_INSTANCES=$(SELFTEST)/no_such.tsv)
	@$(PYTHON_EXE) $(CASES)/antenna_long_wire.py $(SELFTEST)/antenna_long_wire.gds
	$(call expect_failure,antenna_long_wire,antenna markers: Ant.b_Metal1,check-antenna-strict ANTENNA_GDS=$(SELFTEST)/antenna_long_wire.gds ANTENNA_TOP=antenna_long_wire)
	$(call expect_failure,route_above_metal5,routed above Metal5,check-route-layers CHECK_DEF=$(CASES)/route_above_metal5.def)
	@echo "check-selftest: every check failed on its bad input"
