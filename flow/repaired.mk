# =============================================================================
# repaired.mk    Layout flow of the repaired RTL (release 1.4.1)
# =============================================================================

# The repaired RTL laid out by release 1.4's flow, outline, settings and
# rules, in a build folder of its own. Only the RTL differs from the compact
# outline's flow, so the pins, grid and memory row are release 1.4's.
REPAIRED_DIR  := build/repaired
REPAIRED_CFG  := signoff/injection_arbiter_repair.toml
REPAIRED_FLOW_VARS = FLOW_WORK=$(REPAIRED_DIR)/flow SYNTH_DIR=$(REPAIRED_DIR)/synth EQ_DIR=$(REPAIRED_DIR)/equivalence \
                     TARGETS_DIR=$(REPAIRED_DIR)/targets SCAN_SHIFT_DIR=$(REPAIRED_DIR)/scan_shift \
                     EARLY_CONFIG=$(REPAIRED_CFG) EARLY_OUT=build/signoff/repaired_early_place \
                     FLOW_CONFIG=flow/config_compact.mk FLOW_GRID=flow/pdn_compact.tcl \
                     FLOW_FLOORPLAN_EXTRA="flow/outline_compact.tcl flow/footprint_compact.tcl flow/scan_pins_compact.tcl $(COMPACT_RELEASE_DEF) $(COMPACT_PIN_ORDER)" \
                     FLOW_PLACE_GP_EXTRA="flow/global_place_outputs_compact.tcl" \
                     RTL_FILES="$(REPAIR_RTL_FILES)"
REPAIRED_MAKE      = $(MAKE) --no-print-directory $(REPAIRED_FLOW_VARS)

REPAIRED_RESULTS := $(REPAIRED_DIR)/flow/results/asap7_m7/injection_arbiter/base
REPAIRED_FINAL   := $(REPAIRED_DIR)/flow/results/asap7_m7/injection_arbiter/spares
REPAIRED_DEF     := $(REPAIRED_FINAL)/6_final.def

.PHONY: repaired

repaired: repaired-spares-after-repair

# Any flow target on the repaired RTL: repaired-synth, repaired-place-gp,
# repaired-global-route, repaired-eco and so on
repaired-%: repair-sources $(FLOW_STAMPS)/place_gp.done
	$(REPAIRED_MAKE) $*
