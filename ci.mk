# Verification, sign-off and continuous integration

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIGNOFF_OUT := build/signoff

# Testbench in both simulators
.PHONY: bench
bench:
	tb/run_bench.sh

# Unit tests of the lanes, line store, scan-out and escape groups
UNIT := build/unit
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
unit_build = verilator --binary --timing --assert -j 4 -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             -Wno-SPECIFYIGN --output-split-cfuncs 0 --top-module $(1) --Mdir $(UNIT)/$(1) $(2) $(CELL_MODELS) > $(UNIT)/$(1).build.log 2>&1

.PHONY: unit
unit:
	@mkdir -p $(UNIT)
	@echo "unit: lanes"
	@$(call unit_build,lane_tb,rtl/dsirx_pkg.sv rtl/sync_ff.sv rtl/clk_gate.sv rtl/lane_rx.sv rtl/lane_merge.sv tests/unit/lane_tb.sv)
	@$(UNIT)/lane_tb/Vlane_tb | tee $(UNIT)/lane_tb.log | grep -E '^(PASS|FAIL)'
	@echo "unit: line store"
	@$(call unit_build,line_store_tb,rtl/dsirx_pkg.sv rtl/clk_gate.sv rtl/sram_1024x64.sv rtl/ls_bank.sv rtl/ls_xbar.sv rtl/line_store.sv tests/unit/line_store_tb.sv $(SRAM_MODELS))
	@$(UNIT)/line_store_tb/Vline_store_tb +seed=1 | tee $(UNIT)/line_store_tb.log | grep -E 'line_store_tb: (PASS|FAIL)'
	@echo "unit: scan-out"
	@$(call unit_build,scan_out_tb,rtl/dsirx_pkg.sv rtl/sync_ff.sv rtl/pulse_sync.sv rtl/clk_gate.sv rtl/so_fifo.sv rtl/so_reader.sv rtl/so_timing.sv rtl/so_output.sv rtl/scan_out.sv tests/unit/scan_out_tb.sv)
	@$(UNIT)/scan_out_tb/Vscan_out_tb | tee $(UNIT)/scan_out_tb.log | grep -E 'scan_out_tb (PASS|FAIL)'
	@echo "unit: escape"
	@$(call unit_build,escape_tb,rtl/dsirx_pkg.sv tests/unit/escape_tb.sv rtl/clk_rst.sv rtl/escape.sv rtl/esc_rx.sv rtl/esc_tx.sv rtl/esc_pkt.sv rtl/esc_bta.sv rtl/esc_regs.sv rtl/reg_hs_image.sv rtl/sync_ff.sv rtl/reset_sync.sv rtl/clk_mux.sv rtl/clk_buf.sv rtl/clk_gate.sv rtl/cdc_handshake.sv rtl/pulse_sync.sv)
	@$(UNIT)/escape_tb/Vescape_tb | tee $(UNIT)/escape_tb.log | grep -E 'escape_tb: (PASS|FAIL)'
	@echo "unit: idle clock gates, then each gate forced open"
	@$(call unit_build,gating_tb,$(filter-out rtl/dsirx_chip.sv %_stub.sv,$(RTL_FILES)) tests/unit/gating_tb.sv $(SRAM_MODELS))
	@$(UNIT)/gating_tb/Vgating_tb | tee $(UNIT)/gating_tb.log | grep -E 'gating_tb: (PASS|FAIL)'
	@for gate in $$(seq 0 31); do \
	  $(UNIT)/gating_tb/Vgating_tb +open=$$gate > $(UNIT)/gating_tb_open$$gate.log 2>&1; \
	  grep -q 'gating_tb: FAIL' $(UNIT)/gating_tb_open$$gate.log || { echo "gating_tb: passed with gate $$gate forced open"; exit 1; }; \
	done; echo "gating_tb: failed with each of the 32 gates forced open, as it must"
	@echo "unit: clock gate in shift"
	@$(call unit_build,shift_gate_tb,rtl/clk_gate.sv tests/unit/shift_gate_tb.sv)
	@$(UNIT)/shift_gate_tb/Vshift_gate_tb | tee $(UNIT)/shift_gate_tb.log | grep -E 'shift_gate_tb: (PASS|FAIL)'
	@grep -q 'shift_gate_tb: PASS' $(UNIT)/shift_gate_tb.log
	@$(UNIT)/shift_gate_tb/Vshift_gate_tb +test_enable=0 > $(UNIT)/shift_gate_tb_off.log 2>&1; \
	 grep -q 'shift_gate_tb: FAIL' $(UNIT)/shift_gate_tb_off.log || { echo "shift_gate_tb: passed with the test enable low"; exit 1; }; \
	 echo "shift_gate_tb: failed with the test enable low, as it must"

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
# and the grade testbench's runs failing on their planted faults, each failing the run
.PHONY: ci
ci:
	$(MAKE) --no-print-directory signoff-function
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory check-floorplan-broken CHECK_STAGE=spares
	$(MAKE) --no-print-directory check-targets BENCH_NETLISTS=$(SYNTH_NETLIST) LAYOUT_TARGETS=0
	$(MAKE) --no-print-directory grade-bench-fault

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
