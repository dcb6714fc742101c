# =============================================================================
# eco2.mk    Synthesis of ECO 2's patched RTL
# =============================================================================

# The patched RTL, with the release's script, settings and constraints
ECO2_SYNTH_DIR     := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v
ECO2_SYNTH_STAMP   := $(ECO2_SYNTH_DIR)/inputs.sha256

.PHONY: eco2-synth

$(ECO2_SYNTH_STAMP): synth-inputs $(PLATFORM_STAMP) $(ECO2_STAMP) $(SYNTH_SDC)
	@mkdir -p $(@D)
	@{ sha256sum $(ECO2_RTL_FILES) $(SYNTH_SDC) tools/synthesis.tcl; \
	   cat $(PLATFORM_STAMP); gatesyn --version; } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_STAMP) $(PLATFORM_DIR)/config.mk
	@mkdir -p $(@D)
	rm -rf $(ECO2_SYNTH_DIR)/stages
	set -o pipefail; gatesyn tools/synthesis.tcl $(ECO2_SYNTH_DIR) $(PLATFORM_DIR) $(SYNTH_SDC) $(ECO2_RTL_FILES) \
	  2>&1 | tee $(ECO2_SYNTH_DIR)/synth.log

eco2-synth: $(ECO2_SYNTH_NETLIST)
