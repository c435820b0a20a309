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
include eco/bench.mk
