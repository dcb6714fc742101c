# =============================================================================
# eco1.mk    Synthesis of ECO 1's patched RTL
# =============================================================================

# The patched RTL, with the release's script, settings and constraints
ECO1_SYNTH_DIR     := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v
ECO1_SYNTH_STAMP   := $(ECO1_SYNTH_DIR)/inputs.sha256

.PHONY: eco1-synth

$(ECO1_SYNTH_STAMP): synth-inputs $(PLATFORM_STAMP) $(ECO1_STAMP) $(SYNTH_SDC)
	@mkdir -p $(@D)
	@{ sha256sum $(ECO1_RTL_FILES) $(SYNTH_SDC) tools/synthesis.tcl; \
	   cat $(PLATFORM_STAMP); gatesyn --version; } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_STAMP) $(PLATFORM_DIR)/config.mk
	@mkdir -p $(@D)
	rm -rf $(ECO1_SYNTH_DIR)/stages
	set -o pipefail; gatesyn tools/synthesis.tcl $(ECO1_SYNTH_DIR) $(PLATFORM_DIR) $(SYNTH_SDC) $(ECO1_RTL_FILES) \
	  2>&1 | tee $(ECO1_SYNTH_DIR)/synth.log

eco1-synth: $(ECO1_SYNTH_NETLIST)
