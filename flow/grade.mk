# =============================================================================
# grade.mk    Layout flow of the 1 GHz grade
# =============================================================================

# The grade runs the release's rules on its own sources, constraints, flow
# settings and grid, in a build folder of its own. The released files and
# databases are never touched by it.
GRADE_FLOW_VARS = FLOW_WORK=$(GRADE_DIR)/flow SYNTH_DIR=$(GRADE_DIR)/synth EQ_DIR=$(GRADE_DIR)/eqcheck \
                  CONSTRAINTS_DIR=constraints/1ghz FLOW_CONFIG=flow/config_1ghz.mk FLOW_GRID=flow/pdn_1ghz.tcl \
                  RTL_FILES="$(GRADE_RTL_FILES)"
GRADE_MAKE      = $(MAKE) --no-print-directory $(GRADE_FLOW_VARS)

GRADE_RESULTS  := $(GRADE_DIR)/flow/results/asap7_m7/injection_arbiter/base
GRADE_ECO      := $(GRADE_DIR)/flow/results/asap7_m7/injection_arbiter/eco

.PHONY: grade

grade: grade-eco

# Any flow target of the release, on the grade: grade-synth, grade-place,
# grade-global-route, grade-eco, grade-check-floorplan and so on
grade-%: grade-sources
	$(GRADE_MAKE) $*
