# Power of the workload and the idle states

POWER := build/power
POWER_THREADS := 4
POWER_STATES ?= workload ulps_on ulps_off
# The whole workload run, as sign-off's power check takes it, to compare the two methods
POWER_CROSS_CHECK ?= workload_run
POWER_SCOPE ?= power_tb/dut
POWER_NETLIST ?= build/backend/final/$(DESIGN_NAME).v
POWER_DEF ?= build/backend/final/$(DESIGN_NAME).def
POWER_CORNER ?= typ_1p20V_25C
POWER_SPEF ?= build/backend/views/$(DESIGN_NAME)_$(POWER_CORNER).spef
POWER_SDC ?= $(SDC_FILE)
POWER_BYTE_PERIOD_NS ?= 8.0
POWER_PIXEL_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
POWER_WINDOW_US ?= 20
POWER_SETTLE_US ?= 10
POWER_BENCH_ARGS ?=
# At most this share of the pins may take a default activity instead of a simulated one.
POWER_UNANNOTATED_MAX ?= 0.1
SIGNOFF_INSTANCES ?= build/signoff/$(DESIGN_NAME)/power/instances.tsv
POWER_TABLE = $(PYTHON_EXE) scripts/power_table.py
power_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_STDCELL_LIB = $(firstword $(TYP_LIB_FILES))

export POWER_DEF POWER_SPEF POWER_SDC POWER_UNANNOTATED_MAX
export POWER_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
export POWER_LIBS = $(TYP_LIB_FILES)
export POWER_PERIOD_NS = $(POWER_BYTE_PERIOD_NS)

.PHONY: power-states power-tables power-selftest $(addprefix power-,$(POWER_STATES) $(POWER_CROSS_CHECK))

# Zero-delay cell models from the typical Liberty, and the file list of the bench
$(POWER)/cells.v: $(POWER_STDCELL_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.body"
	@{ echo '`timescale 1ns/1ps'; cat $@.body; } > $@ && rm $@.body

$(POWER)/files.f: $(POWER)/cells.v FORCE
	@test -r $(POWER_NETLIST) || { echo "power_states: FAIL cannot run: no netlist $(POWER_NETLIST)"; exit 1; }
	@printf '%s\n' +incdir+tb +incdir+views $(POWER)/cells.v scripts/check_scan_shift.v \
	  $(POWER_KIT)/sg13g2_io/verilog/sg13g2_io.v $(POWER_KIT)/sg13g2_sram/verilog/$(SRAM_MASTER).v \
	  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/power/bondpad_stub.sv \
	  $(POWER_NETLIST) tb/dphy_lane_pkg.sv tb/dsirx_model_pkg.sv tb/dsi_host_pkg.sv tb/dsirx_bench_pkg.sv \
	  views/dphy_fe_model.sv tb/panel_monitor.sv tests/power/power_tb.sv > $@

# One state: the bench run, its window cut out of the dump, then the power engine
# The dump goes on after the window with unknown values and a late time stamp, which the
# activity reader would count, so the file is cut at the bench's $$dumpoff.
define power_state
power-$(1): $(POWER)/files.f
	@mkdir -p $(POWER)/$(1)
	@echo "power_states: $(1): simulating the final netlist"
	@start=$$$$(date +%s); \
	 $(call check_sim,$(POWER)/files.f,power_tb) +state=$(1) +vcd=$(POWER)/$(1)/run.vcd \
	   +byte_period_ns=$(POWER_BYTE_PERIOD_NS) +period_ns=$(POWER_PIXEL_PERIOD_NS) +window_us=$(POWER_WINDOW_US) +settle_us=$(POWER_SETTLE_US) \
	   $(POWER_BENCH_ARGS) > $(POWER)/$(1)/bench.log 2>&1; \
	 echo "power_states: $(1): simulation took $$$$(( $$$$(date +%s) - start )) s"
	@grep -E 'holds:|state not reached|WINDOW|ERROR' $(POWER)/$(1)/bench.log | sed 's/^/power_states: $(1): bench: /'
	@grep -q '^STATE PASS $(1)$$$$' $(POWER)/$(1)/bench.log || { echo "power_states: FAIL $(1): the bench did not reach the state"; exit 1; }
	@grep -q '^\$$$$dumpoff' $(POWER)/$(1)/run.vcd || { echo "power_states: FAIL $(1): the dump has no window end"; exit 1; }
	@awk '/^\$$$$dumpoff/ { exit } { print }' $(POWER)/$(1)/run.vcd > $(POWER)/$(1)/window.vcd && rm $(POWER)/$(1)/run.vcd
	@start=$$$$(date +%s); set -o pipefail; \
	 POWER_STATE=$(1) POWER_OUT=$(POWER)/$(1) POWER_VCD=$(POWER)/$(1)/window.vcd POWER_SCOPE=$(POWER_SCOPE) \
	   openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_states.tcl 2>&1 \
	   | tee $(POWER)/$(1)/power.log | grep --line-buffered '^power_states:'; status=$$$$?; \
	 echo "power_states: $(1): power engine took $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
	@rm $(POWER)/$(1)/window.vcd
endef
$(foreach state,$(POWER_STATES) $(POWER_CROSS_CHECK),$(eval $(call power_state,$(state))))

power-states: $(addprefix power-,$(POWER_STATES) $(POWER_CROSS_CHECK))
	@$(power_make) power-tables

# Tables of sign-off's workload power and of each state
power-tables:
	@mkdir -p $(POWER)
	$(POWER_TABLE) --instances $(SIGNOFF_INSTANCES) --netlist $(POWER_NETLIST) --title "Sign-off workload" \
	  > $(POWER)/tables_signoff.txt
	@for state in $(POWER_STATES) $(POWER_CROSS_CHECK); do \
	   $(POWER_TABLE) --instances $(POWER)/$$state/instances.tsv --netlist $(POWER_NETLIST) --title "State $$state" \
	     --clocks $(POWER)/$$state/clocks.tsv \
	     > $(POWER)/tables_$$state.txt || exit 1; \
	 done
	$(PYTHON_EXE) scripts/clock_gating_census.py --netlist $(POWER_NETLIST) > $(POWER)/clock_gating.txt
	@cat $(POWER)/tables_signoff.txt $(foreach state,$(POWER_STATES) $(POWER_CROSS_CHECK),$(POWER)/tables_$(state).txt) \
	  $(POWER)/clock_gating.txt

# Self-test on bad inputs
# Each case must fail with its message. The bench cases skip a step with a plusarg and run
# only the bench, so they stop before the power engine.
POWER_CASES := tests/cases/power
POWER_SELFTEST := $(POWER)/selftest

# $(call power_expect_failure,CASE,MESSAGE,COMMAND)
define power_expect_failure
	@echo "power-selftest: $(1)"
	@mkdir -p $(POWER_SELFTEST)
	@if $(3) > $(POWER_SELFTEST)/$(1).txt 2>&1; then \
	   echo "power-selftest: FAIL $(1): passed a bad input"; exit 1; \
	 fi
	@grep -q -e '$(2)' $(POWER_SELFTEST)/$(1).txt || \
	   { echo "power-selftest: FAIL $(1): failed without \"$(2)\""; tail -n 3 $(POWER_SELFTEST)/$(1).txt; exit 1; }
	@echo "power-selftest: $(1) failed as it must: $$(grep -m 1 -e '$(2)' $(POWER_SELFTEST)/$(1).txt)"
endef

power_case_make = $(power_make) POWER=$(POWER_SELFTEST)/$(1) POWER_WINDOW_US=2 POWER_SETTLE_US=2

power-selftest: $(POWER)/files.f
	$(call power_expect_failure,ulps_skipped,state not reached: BYTE_CLK stopped,$(call power_case_make,ulps_skipped) power-ulps_off POWER_BENCH_ARGS=+skip_ulps)
	$(call power_expect_failure,display_left_on,state not reached: POWER_MODE reads 0x009c,$(call power_case_make,display_left_on) power-ulps_off POWER_BENCH_ARGS=+skip_display_off)
	$(call power_expect_failure,wrong_scope,no pin activity annotated,$(call power_case_make,wrong_scope) power-ulps_off POWER_SCOPE=power_tb/no_such_dut)
	$(call power_expect_failure,table_missing_file,cannot read,$(POWER_TABLE) --instances $(POWER_SELFTEST)/no_such.tsv --netlist $(POWER_NETLIST))
	$(call power_expect_failure,table_bad_line,line 3 is not,$(POWER_TABLE) --instances $(POWER_CASES)/bad_line.tsv --netlist $(POWER_NETLIST))
	$(call power_expect_failure,table_unpowered,has no power,$(POWER_TABLE) --instances $(POWER_CASES)/unpowered.tsv --netlist $(POWER_NETLIST))
	$(call power_expect_failure,table_missing_instance,instances of the netlist have no power,$(POWER_TABLE) --instances $(POWER_CASES)/short.tsv --netlist $(POWER_NETLIST))
	$(call power_expect_failure,table_clocks_short,registers have no clock density,$(POWER_TABLE) --instances $(SIGNOFF_INSTANCES) --netlist $(POWER_NETLIST) --clocks $(POWER_CASES)/clocks_short.tsv)
	$(call power_expect_failure,census_missing_file,cannot read,$(PYTHON_EXE) scripts/clock_gating_census.py --netlist $(POWER_SELFTEST)/no_such.v)
	$(call power_expect_failure,census_no_flops,no flip-flop,$(PYTHON_EXE) scripts/clock_gating_census.py --netlist $(POWER_CASES)/no_flops.v)
	@echo "power-selftest: every check failed on its bad input"
