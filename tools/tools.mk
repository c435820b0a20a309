# Tool commands

# Synthesis
# Synthesis and the equivalence reference read run-time copies of the views in which the
# analog pads pass their pad pin to padres and the front end takes its lane and supply pins
# as inputs. The kit's analog pad has an arc from its pad pin to itself that cannot be mapped
# (MAP-001), and inout pins on both ends of the lane nets cost the synthesis stages and stop
# the reference (FLOW-008, UTIL-011).
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_LIB_DIR = $(FLOW_BUILD)/synth/views
SYNTH_IO_LIB = $(filter %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIB_FILES))
FE_PORTS := $(shell grep -l '^module $(FE_MASTER)\b' $(RTL_FILES))
SYNTH_LIB_FILES = $(foreach lib,$(SLOW_LIB_FILES),$(if $(filter $(SYNTH_IO_LIB) $(FE_SLOW_LIB),$(lib)),$(SYNTH_LIB_DIR)/$(notdir $(lib)),$(lib)))
SYNTH_RTL_FILES = $(patsubst $(FE_PORTS),$(SYNTH_LIB_DIR)/$(notdir $(FE_PORTS)),$(RTL_FILES))
SYNTH_VIEWS = $(filter $(SYNTH_LIB_DIR)/%,$(SYNTH_LIB_FILES) $(SYNTH_RTL_FILES))
synth_run = SLOW_LIB_FILES="$(SYNTH_LIB_FILES)" RTL_FILES="$(SYNTH_RTL_FILES)" $(SYNTH) $(SYNTH_SCRIPT)

$(SYNTH_LIB_DIR)/$(notdir $(SYNTH_IO_LIB)): $(SYNTH_IO_LIB) tools/inout_liberty.tcl
	@mkdir -p $(@D)
	tclsh tools/inout_liberty.tcl $< $@ sg13g2_IOPadAnalog padres pad

$(SYNTH_LIB_DIR)/$(notdir $(FE_SLOW_LIB)): $(FE_SLOW_LIB) tools/inout_liberty.tcl
	@mkdir -p $(@D)
	tclsh tools/inout_liberty.tcl $< $@ $(FE_MASTER)

$(SYNTH_LIB_DIR)/$(notdir $(FE_PORTS)): $(FE_PORTS)
	@mkdir -p $(@D)
	sed 's/\binout\b/input/' $< > $@

# Reference for the equivalence check, from the same sources and views
synth_reference = $(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) \
                  --blackbox $(FE_MASTER) --threads $(NUM_CORES) --findings $(1).findings -o $(1) $(SYNTH_RTL_FILES)

# Layout
PNR = laypnr
pnr_run = $(PNR) -no_init -no_splash -threads $(NUM_CORES) -log $(1) -exit

# Equivalence
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below, the synthesis stages copied beside them.
# It compares pad cells at their pins as boxes, so the constant on scan_en would not reach
# the scan flops: it reads the pads' Liberty without their pad attributes, as buffers.
# $(call equivalence_run,NETLIST,FOLDER)
EQCHECK = eqcheck
EQCHECK_JOB = tools/eqcheck_job.yaml
EQCHECK_IO_LIB = $(FLOW_BUILD)/equivalence/views/$(notdir $(SYNTH_IO_LIB))
EQUIVALENCE_INPUTS = $(EQCHECK_IO_LIB)
EQCHECK_LIB_FILES = $(patsubst $(SYNTH_LIB_DIR)/$(notdir $(SYNTH_IO_LIB)),$(EQCHECK_IO_LIB),$(SYNTH_LIB_FILES))

$(EQCHECK_IO_LIB): $(SYNTH_LIB_DIR)/$(notdir $(SYNTH_IO_LIB))
	@mkdir -p $(@D)
	sed -E '/^\s*(pad_cell|is_pad)\s*:\s*true\s*;/d' $< > $@

define equivalence_run
mkdir -p $(2)/in && rm -rf $(2)/in/stages && \
 $(call synth_reference,$(2)/in/reference.v) --three-state > $(2)/reference.log 2>&1 && \
 cp $(1) $(2)/in/netlist.v && cp -r $(SYNTH_OUT)/stages $(2)/in/stages && \
 sed -e 's|@REFERENCE@|in/reference.v|g; s|@NETLIST@|in/netlist.v|; s|@TOP@|$(DESIGN_NAME)|' \
     -e 's|@LIBERTY@|$(subst $(SPACE),$(COMMA) ,$(foreach lib,$(EQCHECK_LIB_FILES),'$(abspath $(lib))'))|' \
     -e 's|@SCAN_ENABLE@|$(SCAN_ENABLE_PORT)|; s|@CLOCKS@|$(subst $(SPACE),$(COMMA) ,$(CLOCK_PORTS))|' \
     -e 's|@STAGES@|in/stages|; s|@THREADS@|$(NUM_CORES)|; s|@REPORT@|report.json|; s|@LOG@|eqcheck.log|' \
     $(EQCHECK_JOB) > $(2)/job.yaml && \
 cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml
endef

# The verdict line of a check
equivalence_verdict = grep -E 'Verdict|ERROR'

# Simulation
SIM = poppy

# Versions
tool_versions = $(SYNTH) --version; $(PNR) -version; $(EQCHECK) --version; $(SIM) --version

# Four-state simulation of the own checks
# $(call check_sim,FILE_LIST,TOP) on at most 4 threads, without specify blocks
check_sim = $(SIM) sim --threads 4 -nospecify -f $(1) --top $(2)
