# Release 2.2.1 bench runs of the MODE[0] change

ECO_BENCH := $(ECO)/bench
ECO_BENCH_CASES := switches packets resets
ECO_BENCH_FAULT := tests/cases/eco_mode_fault.patch
ECO_BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(ECO_DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# Kit models of the pads, cells and SRAM, then the bench, as the chip bench uses them
define eco_bench_files
{ for name in $(notdir $(RTL_FILES)); do echo $(1)/rtl/$$name; done | grep -v dphy_fe_stub; \
  echo $(ECO_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
  echo $(ECO_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
  echo $(ECO_BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v; \
  echo $(ECO_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v; \
  echo $(ECO_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
  for name in dphy_lane_pkg.sv dsirx_model_pkg.sv dsi_host_pkg.sv dsirx_bench_pkg.sv; do echo $(ECO_SRC)/tb/$$name; done; \
  echo views/dphy_fe_model.sv; echo $(ECO_SRC)/tb/panel_monitor.sv; echo $(ECO_SRC)/tb/dsirx_tb.sv; } > $(2)/bench.f
endef

# $(call eco_bench_run,TREE,VERDICT): build the patched bench on TREE's RTL and run each group of
# the MODE[0] cases; VERDICT is pass (every group passes), fail (every group fails) or any (one fails)
define eco_bench_run
	@mkdir -p $(ECO_BENCH)/$(1)/logs
	@echo "eco bench: building the patched bench on the $(1) RTL"
	@$(call eco_bench_files,$(ECO_BENCH)/$(1)/src,$(ECO_BENCH)/$(1))
	@verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL -I$(ECO_SRC)/tb \
	  --top dsirx_tb -Mdir $(ECO_BENCH)/$(1)/obj -f $(ECO_BENCH)/$(1)/bench.f -o sim \
	  > $(ECO_BENCH)/$(1)/logs/build.log 2>&1 || { echo "eco bench: build failed, see $(ECO_BENCH)/$(1)/logs/build.log"; exit 1; }
	@passed=0; failed=0; \
	for group in $(ECO_BENCH_CASES); do \
	  log=$(ECO_BENCH)/$(1)/logs/$$group.log; \
	  echo "eco bench: $(1) RTL, MODE[0] cases '$$group'"; \
	  start=$$(date +%s); \
	  $(ECO_BENCH)/$(1)/obj/sim +test=mode_change +mode_cases=$$group +period_ns=$(ECO_BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  simulated=$$(grep -o '^\[ *[0-9.]* us\]' $$log | tail -n 1 | tr -d '[]'); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    passed=$$((passed + 1)); echo "eco bench:   PASS, $$simulated simulated in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "eco bench:   FAIL, $$simulated simulated in $$(( $$(date +%s) - start )) s"; \
	    grep -E 'ERROR|BENCH FAIL' $$log | head -n 8 | sed 's/^/eco bench:     /'; \
	  fi; \
	done; \
	echo "eco bench: $(1) RTL, $$passed groups passed and $$failed failed"; \
	case "$(2)" in \
	  pass) [ $$failed -eq 0 ] ;; \
	  fail) [ $$passed -eq 0 ] || { echo "eco bench: a group passed on the $(1) RTL"; exit 1; } ;; \
	  any) [ $$failed -gt 0 ] || { echo "eco bench: no group failed on the $(1) RTL"; exit 1; } ;; \
	esac
endef

# Patched RTL: every group passes
.PHONY: eco-bench-new
eco-bench-new: eco-src
	@rm -rf $(ECO_BENCH)/new/src && mkdir -p $(ECO_BENCH)/new/src && cp -r $(ECO_SRC)/rtl $(ECO_BENCH)/new/src/
	$(call eco_bench_run,new,pass)

# Release 2.2's own RTL under the patched bench: every group fails
.PHONY: eco-bench-2.2
eco-bench-2.2: eco-src
	@rm -rf $(ECO_BENCH)/2.2/src && mkdir -p $(ECO_BENCH)/2.2/src && cp -r rtl $(ECO_BENCH)/2.2/src/
	$(call eco_bench_run,2.2,fail)

# Planted fault on the patched RTL, the reader switching on the raw byte copy: some group fails
.PHONY: eco-bench-fault
eco-bench-fault: eco-src
	@rm -rf $(ECO_BENCH)/fault/src && mkdir -p $(ECO_BENCH)/fault/src && cp -r $(ECO_SRC)/rtl $(ECO_BENCH)/fault/src/
	@patch -s -p1 -d $(ECO_BENCH)/fault/src < $(ECO_BENCH_FAULT)
	$(call eco_bench_run,fault,any)
