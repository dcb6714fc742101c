# =============================================================================
# grade.mk    Layout flow of the 1 GHz grade
# =============================================================================

# The grade runs the release's rules on its own sources, constraints, flow
# settings and grid, in a build folder of its own. The released files and
# databases are never touched by it.
GRADE_FLOW_VARS = FLOW_WORK=$(GRADE_DIR)/flow SYNTH_DIR=$(GRADE_DIR)/synth EQ_DIR=$(GRADE_DIR)/equivalence \
                  TARGETS_DIR=$(GRADE_DIR)/targets SCAN_SHIFT_DIR=$(GRADE_DIR)/scan_shift \
                  CLOCK_SDC=constraints/1ghz/func.sdc EARLY_CONFIG=$(GRADE_CFG) EARLY_OUT=build/signoff/grade_early_place \
                  CONSTRAINTS_DIR=constraints/1ghz FLOW_CONFIG=flow/config_1ghz.mk FLOW_GRID=flow/pdn_1ghz.tcl \
                  FLOW_PLACE_GP_EXTRA="flow/global_place_outputs_1ghz.tcl flow/scan_pins_1ghz.tcl $(GRADE_PIN_ORDER)" \
                  RTL_FILES="$(GRADE_RTL_FILES)"
GRADE_MAKE      = $(MAKE) --no-print-directory $(GRADE_FLOW_VARS)

# Release 1.1's pins, from the release's own layout
GRADE_PIN_ORDER := $(FLOW_RESULTS)/pin_order.csv

GRADE_CFG      := signoff/injection_arbiter_1ghz.toml
GRADE_RESULTS  := $(GRADE_DIR)/flow/results/asap7_m7/injection_arbiter/base
GRADE_ECO      := $(GRADE_DIR)/flow/results/asap7_m7/injection_arbiter/eco

.PHONY: grade

grade: grade-eco

# Any flow target of the release, on the grade: grade-synth, grade-place,
# grade-global-route, grade-eco, grade-check-floorplan and so on
grade-%: grade-sources $(FLOW_STAMPS)/place_gp.done
	$(GRADE_MAKE) $*
