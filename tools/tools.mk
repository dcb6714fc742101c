# =============================================================================
# tools.mk    Synthesis, layout tool call and equivalence targets
# =============================================================================

PYTHON        ?= python3
TOOL_THREADS  := 4

# Lines of the layout tool's logs about its own run time and memory
TOOL_RUN_LINES := tools/run_time_lines.txt
DESIGN_TOP    := injection_arbiter
RTL_FILES     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC     := $(SYNTH_DIR)/$(DESIGN_TOP).sdc
SYNTH_STAMP   := $(SYNTH_DIR)/inputs.sha256

.PHONY: synth synth-inputs equivalence

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Keyed on the content of the RTL, constraints, script, platform and tool
$(SYNTH_STAMP): synth-inputs $(PLATFORM_STAMP)
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_FILES) $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/flow.sdc tools/synthesis.tcl; \
	   cat $(PLATFORM_STAMP); gatesyn --version; } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# The flow copies its SDC into its own folders, so the copy gets the file
# that flow.sdc sources written in place of the source line.
$(SYNTH_NETLIST): $(SYNTH_STAMP) $(PLATFORM_DIR)/config.mk
	@mkdir -p $(@D)
	rm -rf $(SYNTH_DIR)/stages
	awk '/^source \[file join \[file dirname \[info script\]\] [^]]+\]$$/ { \
	       file = "$(CONSTRAINTS_DIR)/" $$NF; sub(/\]$$/, "", file); \
	       while ((getline line < file) > 0) print line; close(file); next } \
	     { print }' $(CONSTRAINTS_DIR)/flow.sdc > $(SYNTH_SDC)
	set -o pipefail; gatesyn tools/synthesis.tcl $(SYNTH_DIR) $(PLATFORM_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	  2>&1 | tee $(SYNTH_DIR)/synth.log

$(SYNTH_SDC): $(SYNTH_NETLIST)
	@test -s $@

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

synth-inputs:

# -----------------------------------------------------------------------------
# Layout flow
# -----------------------------------------------------------------------------

LAYPNR        := $(shell command -v laypnr)

# Layout tool for scripts outside the flow's stages
PNR_RUN       := laypnr -no_init -exit
FLOW_WORK     := build/flow
FLOW_PLATFORM := asap7_m7
FLOW_RESULTS  := $(FLOW_WORK)/results/$(FLOW_PLATFORM)/$(DESIGN_TOP)/base
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The flow takes the netlist and SDC as its own synthesis results. They are
# copied in only when their content changes, and the flow's first database is
# removed then, so that every later stage is rebuilt from the new netlist.
# Make is told that the two results are old, or the flow would synthesize
# again. The platform's list of barred cells can only be replaced on make's
# command line.
FLOW_INPUTS = test -n "$(LAYPNR)" && mkdir -p $(FLOW_RESULTS) && \
  if ! cmp -s $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || ! cmp -s $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; then \
    cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
    rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc; \
  fi

# The ECO repairs only the hold endpoints under the margin. By default
# laypnr also pads endpoints that meet it narrowly, which cost 1,335 buffers
# for 5 endpoints under the margin on the routed block.
ECO_HOLD_OPTIONS := -hold_missed_only

FLOW_MAKE = $(FLOW_INPUTS) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  PLATFORM=$(FLOW_PLATFORM) \
  PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(SYNTH_SDC)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(TOOL_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real path of the build folder with its inputs one level
# below. The placed netlist comes from the flow's own rules.
EQ_DIR     := build/eqcheck
EQ_NETLIST  = $(PLACED_NETLIST)
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS    := $(foreach vt,RVT LVT SLVT, \
                $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(EQ_LIB_DIR)/fakeregfile_128x64.lib

equivalence: $(SYNTH_NETLIST) $(EQ_NETLIST)
	@test -s "$(EQ_NETLIST)" || { echo "equivalence: no placed netlist '$(EQ_NETLIST)'"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs/lib

# Reference from the RTL, without the scan outputs
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(EQ_DIR)/inputs/reference.v --findings $(EQ_DIR)/inputs/findings.txt $(RTL_FILES)

# Candidate without the scan outputs and the tap cells, which have no function
	$(PYTHON) tools/equivalence_netlist.py --top $(DESIGN_TOP) --remove-port scan_out \
	  --remove-cells 'TAPCELL*' --remove-cells 'FILLER*' --remove-cells 'DECAP*' \
	  $(EQ_NETLIST) $(EQ_DIR)/inputs/netlist.v

# Stages and libraries as plain files
	cp -rL $(SYNTH_DIR)/stages $(EQ_DIR)/inputs/stages
	for lib in $(EQ_LIBS); do zcat -f $$lib > $(EQ_DIR)/inputs/lib/$$(basename $$lib .gz); done

# Job
# An x that the RTL leaves open may take any value in the netlist, and the
# reference findings tell whether the RTL has one.
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/inputs/findings.txt; then \
	  golden_x=dont_care; else golden_x=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$$(cd $(EQ_DIR) && ls inputs/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'aclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQ_DIR)/job.yaml

# Only exit 0 is a proof
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml

# -----------------------------------------------------------------------------
# Tool presence
# -----------------------------------------------------------------------------

.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	  echo "tools-check: $$tool found"; \
	done
