# =============================================================================
# Makefile    Build, check and sign-off targets of the injection arbiter
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
SIGNOFF_CFG := signoff/injection_arbiter.toml
ECO1_CFG    := signoff/injection_arbiter_eco1.toml
SPARES_CFG  := signoff/injection_arbiter_spares.toml
ECO2_CFG    := signoff/injection_arbiter_eco2.toml
COMPACT_CFG := signoff/injection_arbiter_compact.toml
REPAIR_CFG  := signoff/injection_arbiter_repair.toml

# Constraints, flow settings and grid of the releases. The 1 GHz grade runs
# the same rules with its own.
CONSTRAINTS_DIR ?= constraints
FLOW_CONFIG     ?= flow/config.mk
FLOW_GRID       ?= flow/pdn.tcl
FLOW_PLACE_GP_EXTRA ?=

.PHONY: all ci signoff signoff-own signoff-route signoff-front early-synth power-sources power-sources-check \
        signoff-eco1 signoff-own-eco1 signoff-front-eco1 signoff-grade signoff-own-grade signoff-front-grade \
        signoff-spares signoff-own-spares signoff-eco2 signoff-own-eco2 signoff-front-eco2 \
        signoff-compact signoff-own-compact signoff-front-compact \
        signoff-repair signoff-own-repair signoff-front-repair
all: eco eco1 grade spares eco2 compact repaired

include platform/platform.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/repair.mk
include eco/grade.mk
include tools/tools.mk
include tools/eco1.mk
include tools/eco2.mk
include flow/flow.mk
include flow/eco1.mk
include flow/spares.mk
include flow/eco2.mk
include flow/grade.mk
include flow/compact.mk
include flow/repaired.mk
include flow/handoff.mk
include tools/scan.mk
include tools/bench.mk
include scripts/targets.mk
include scripts/eco_checks.mk
include scripts/compact_checks.mk
include model/model.mk

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

.PHONY: bench bench-fault bench-reset-edge-fault reset-falls
bench:
	bash tests/run_bench.sh

# The stream run fails on a copy of the RTL whose acknowledges hold their bank
# while they wait, on the reference model's bound of a lone request's wait,
# and on the unchanged RTL with the model's former 200-cycle check put back.
bench-fault:
	bash tests/bench_fault.sh

# The reset-edge run fails, naming the position and the period, at a period
# whose clk low phase cannot hold its early position (0.03 ns).
bench-reset-edge-fault:
	bash tests/reset_edge_fault.sh

# Every bench run of releases 1.0 and 1.1 at their period, compared fall for
# fall and line for line with the bench of another revision (REVISION=v1.2).
reset-falls:
	@test -n "$(REVISION)" || { echo "reset-falls: give REVISION, the bench to compare with"; exit 1; }
	bash tests/reset_falls.sh $(REVISION) $(PERIOD)

# -----------------------------------------------------------------------------
# Sign-off runs
# -----------------------------------------------------------------------------

# Lock, design description, testbench and mutants on the RTL.
signoff-front:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants --out $(BUILD)/signoff/front

# Every level: release 1.0, which must still pass unchanged, ECO 1
# (release 1.1), the 1 GHz grade, the spares (release 1.3), ECO 2
# (release 1.3.1), the compact outline (release 1.4) and the repaired RTL on
# it (release 1.4.1), each with every check of the command, and then the
# project's own checks on each layout. The seven sign-off runs share the
# machine, two threads each. The command's
# verdict is OPEN while every miss stands in tb/pending or signoff/pending.
SIGNOFF_RUNS    := $(SIGNOFF_CFG):full $(ECO1_CFG):eco1_full $(GRADE_CFG):grade_full \
                   $(SPARES_CFG):spares_full $(ECO2_CFG):eco2_full $(COMPACT_CFG):compact_full \
                   $(REPAIR_CFG):repair_full
SIGNOFF_JOBS    := 7
SIGNOFF_THREADS := 2

signoff: eco eco1-sources eco1 grade spares eco2-sources eco2-synth eco2 compact repair-sources repaired
	@rm -f $(BUILD)/signoff_status.txt
	@printf '%s\n' $(SIGNOFF_RUNS) | xargs -P $(SIGNOFF_JOBS) -I RUN bash -c \
	  'config=$${0%%:*}; out=$${0#*:}; \
	   signoff run $$config -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$$out > $(BUILD)/signoff_$$out.log 2>&1; \
	   echo "$$config $$?" >> $(BUILD)/signoff_status.txt' RUN
	@failed=""; \
	for run in $(SIGNOFF_RUNS); do \
	  tail -n 3 $(BUILD)/signoff_$${run#*:}.log; \
	  grep -qx "$${run%%:*} 0" $(BUILD)/signoff_status.txt || failed="$$failed $${run%%:*}"; \
	done; \
	$(MAKE) --no-print-directory signoff-own || failed="$$failed signoff-own"; \
	$(MAKE) --no-print-directory signoff-own-eco1 || failed="$$failed signoff-own-eco1"; \
	$(MAKE) --no-print-directory signoff-own-grade || failed="$$failed signoff-own-grade"; \
	$(MAKE) --no-print-directory signoff-own-spares || failed="$$failed signoff-own-spares"; \
	$(MAKE) --no-print-directory signoff-own-eco2 || failed="$$failed signoff-own-eco2"; \
	$(MAKE) --no-print-directory signoff-own-compact || failed="$$failed signoff-own-compact"; \
	$(MAKE) --no-print-directory signoff-own-repair || failed="$$failed signoff-own-repair"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: no check failed outside the pending lists, and every own check passed; the verdicts are above"

# Release 1.0 alone, as before ECO 1
signoff-release: eco
	signoff run $(SIGNOFF_CFG) --out $(BUILD)/signoff/full
	$(MAKE) signoff-own

# ECO 1 alone
signoff-eco1: eco1-sources eco1
	signoff run $(ECO1_CFG) --out $(BUILD)/signoff/eco1_full
	$(MAKE) signoff-own-eco1

signoff-front-eco1: eco1-sources
	signoff run $(ECO1_CFG) --only lock,design,bench,mutants --out $(BUILD)/signoff/eco1_front

# The project's own checks of what the command does not measure, on the
# block after its ECO: scan shift through every chain, control outputs after
# reset, floorplan settings, the remaining targets, the GDS layers, the clock
# trees, the skew window between clk and aclk and the hand-off views. The
# floorplan check reads the placed DEF, because it would count the fill cells
# of a routed one as placed area.
OWN_CHECKS := "scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v" \
              "xcheck" \
              "check-floorplan" \
              "check-targets TARGETS_DEF=$(ECO_DEF)" \
              "check-gds-layers LAYERS_GDS=$(ECO_RESULTS)/6_final.gds" \
              "report-clock-trees ROUTED_DEF=$(ECO_DEF) ROUTED_SPEF=$(ECO_RESULTS)/6_final.spef" \
              "check-clock-crossings" \
              "handoff-check HANDOFF_RELEASE=1.0" \
              "power-sources-check"

signoff-own: eco
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: failed:$$failed"; exit 1; fi; \
	echo "signoff-own: every own check passed"

# The same checks on the layout of ECO 1: scan shift through every chain with
# the new flops, the four-state check of the patched RTL, floorplan settings
# of the layout before fill, the remaining targets, GDS layers, clock trees
# and skew window, and the hand-off views of release 1.1.
OWN_CHECKS_ECO1 := "scan-shift SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_CHAINS=$(ECO1_RESULTS)/scan_chains.csv SCAN_SHIFT_DIR=$(BUILD)/scan_shift_eco1" \
                   "xcheck-eco1" \
                   "check-floorplan PLACED_DEF=$(ECO1_RESULTS)/6_0_eco1_unfilled.def" \
                   "check-targets TARGETS_DEF=$(ECO1_DEF)" \
                   "check-gds-layers LAYERS_GDS=$(ECO1_RESULTS)/6_final.gds" \
                   "report-clock-trees ROUTED_DEF=$(ECO1_DEF) ROUTED_SPEF=$(ECO1_RESULTS)/6_final.spef" \
                   "check-clock-crossings-eco1" \
                   "handoff-check HANDOFF_RELEASE=1.1" \
                   "power-sources-check"

signoff-own-eco1: eco1
	@failed=""; \
	for check in $(OWN_CHECKS_ECO1); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own-eco1: failed:$$failed"; exit 1; fi; \
	echo "signoff-own-eco1: every own check passed"

# The same checks on release 1.3's layout, with the check of the spares
OWN_CHECKS_SPARES := "scan-shift SCAN_NETLIST=$(SPARES_RESULTS)/6_final.v SCAN_CHAINS=$(SPARES_RESULTS)/scan_chains.csv SCAN_SHIFT_DIR=$(BUILD)/scan_shift_spares" \
                     "scan-coverage SCAN_NETLIST=$(SPARES_RESULTS)/6_final.v SCAN_CHAINS=$(SPARES_RESULTS)/scan_chains.csv" \
                     "xcheck-eco1" \
                     "check-floorplan PLACED_DEF=$(SPARES_RESULTS)/6_0_spares_unfilled.def" \
                     "check-targets TARGETS_DEF=$(SPARES_DEF)" \
                     "check-gds-layers LAYERS_GDS=$(SPARES_RESULTS)/6_final.gds" \
                     "report-clock-trees ROUTED_DEF=$(SPARES_DEF) ROUTED_SPEF=$(SPARES_RESULTS)/6_final.spef" \
                     "check-clock-crossings-spares" \
                     "check-spares" \
                     "handoff-check HANDOFF_RELEASE=1.3" \
                     "power-sources-check"

signoff-own-spares: spares
	@failed=""; \
	for check in $(OWN_CHECKS_SPARES); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own-spares: failed:$$failed"; exit 1; fi; \
	echo "signoff-own-spares: every own check passed"

# The same checks on ECO 2's layout, the spares that it left, and the base
# layers, which must be release 1.3's
OWN_CHECKS_ECO2 := "scan-shift SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v SCAN_CHAINS=$(ECO2_RESULTS)/scan_chains.csv SCAN_SHIFT_DIR=$(BUILD)/scan_shift_eco2" \
                   "scan-coverage SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v SCAN_CHAINS=$(ECO2_RESULTS)/scan_chains.csv" \
                   "xcheck-eco2" \
                   "check-floorplan PLACED_DEF=$(ECO2_RESULTS)/6_0_eco2_unfilled.def" \
                   "check-targets TARGETS_DEF=$(ECO2_DEF)" \
                   "check-gds-layers LAYERS_GDS=$(ECO2_RESULTS)/6_final.gds" \
                   "report-clock-trees ROUTED_DEF=$(ECO2_DEF) ROUTED_SPEF=$(ECO2_RESULTS)/6_final.spef" \
                   "check-clock-crossings-eco2" \
                   "eco2-clock" \
                   "check-spares SPARES_DEF=$(ECO2_DEF) SPARES_USED=$(ECO2_RESULTS)/6_0_eco2.csv" \
                   "check-base-layers" \
                   "handoff-check HANDOFF_RELEASE=1.3.1" \
                   "power-sources-check"

signoff-own-eco2: eco2
	@failed=""; \
	for check in $(OWN_CHECKS_ECO2); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own-eco2: failed:$$failed"; exit 1; fi; \
	echo "signoff-own-eco2: every own check passed"

# Release 1.3 and ECO 2 alone
signoff-spares: eco1-sources spares
	signoff run $(SPARES_CFG) -j 4 --out $(BUILD)/signoff/spares_full
	$(MAKE) signoff-own-spares

signoff-eco2: eco2-sources eco2-synth eco2
	signoff run $(ECO2_CFG) -j 4 --out $(BUILD)/signoff/eco2_full
	$(MAKE) signoff-own-eco2

signoff-front-eco2: eco2-sources
	signoff run $(ECO2_CFG) --only lock,design,bench,mutants --out $(BUILD)/signoff/eco2_front

# The checks of a new layout on the compact outline (release 1.4), run with
# its settings: scan shift through every chain with FREEZE on one, scan
# coverage, the four-state check of ECO 2's RTL, the floorplan check with the
# level's band on the layout before the final fill, the remaining targets,
# GDS layers, clock trees, the skew window, the spares, the feed points
# against the level's own file and the hand-off views against release
# 1.3.1's by name, direction, layer and order, and the pin order by die edge
# against release 1.3.1's final DEF. The checks that judge a metal-only
# change against release 1.3 do not apply.
OWN_CHECKS_COMPACT := "scan-shift SCAN_NETLIST=$(COMPACT_FINAL)/6_final.v SCAN_CHAINS=$(COMPACT_FINAL)/scan_chains.csv" \
                      "scan-coverage SCAN_NETLIST=$(COMPACT_FINAL)/6_final.v SCAN_CHAINS=$(COMPACT_FINAL)/scan_chains.csv" \
                      "check-floorplan PLACED_DEF=$(COMPACT_FINAL)/6_0_spares_unfilled.def" \
                      "check-targets TARGETS_DEF=$(COMPACT_DEF)" \
                      "check-gds-layers LAYERS_GDS=$(COMPACT_FINAL)/6_final.gds" \
                      "report-clock-trees ROUTED_DEF=$(COMPACT_DEF) ROUTED_SPEF=$(COMPACT_FINAL)/6_final.spef" \
                      "check-clock-crossings-compact" \
                      "check-spares SPARES_FOLDER=$(COMPACT_FINAL)"

signoff-own-compact: compact
	@failed=""; \
	for check in $(OWN_CHECKS_COMPACT); do \
	  $(COMPACT_MAKE) $$check || failed="$$failed $${check%% *}"; \
	done; \
	$(MAKE) --no-print-directory xcheck-eco2 || failed="$$failed xcheck-eco2"; \
	$(MAKE) --no-print-directory power-sources-check-compact || failed="$$failed power-sources-check-compact"; \
	$(MAKE) --no-print-directory check-pin-order || failed="$$failed check-pin-order"; \
	$(MAKE) --no-print-directory handoff-check HANDOFF_RELEASE=1.4 || failed="$$failed handoff-check-1.4"; \
	if [ -n "$$failed" ]; then echo "signoff-own-compact: failed:$$failed"; exit 1; fi; \
	echo "signoff-own-compact: every own check passed"

# The checks of the repaired RTL's layout (release 1.4.1), with the compact
# outline's settings: the list of release 1.4, the four-state check of the
# repaired RTL, the repairs' tests on the RTL before the repairs, the feed
# points of the repaired floorplan, and pins and views against release 1.4.
OWN_CHECKS_REPAIR := "scan-shift SCAN_NETLIST=$(REPAIRED_FINAL)/6_final.v SCAN_CHAINS=$(REPAIRED_FINAL)/scan_chains.csv" \
                     "scan-coverage SCAN_NETLIST=$(REPAIRED_FINAL)/6_final.v SCAN_CHAINS=$(REPAIRED_FINAL)/scan_chains.csv" \
                     "check-floorplan PLACED_DEF=$(REPAIRED_FINAL)/6_0_spares_unfilled.def" \
                     "check-targets TARGETS_DEF=$(REPAIRED_DEF)" \
                     "check-gds-layers LAYERS_GDS=$(REPAIRED_FINAL)/6_final.gds" \
                     "report-clock-trees ROUTED_DEF=$(REPAIRED_DEF) ROUTED_SPEF=$(REPAIRED_FINAL)/6_final.spef" \
                     "check-spares SPARES_FOLDER=$(REPAIRED_FINAL)" \
                     "check-clock-crossings-repair"

signoff-own-repair: repaired
	@failed=""; \
	for check in $(OWN_CHECKS_REPAIR); do \
	  $(REPAIRED_MAKE) $$check || failed="$$failed $${check%% *}"; \
	done; \
	$(MAKE) --no-print-directory xcheck-repair || failed="$$failed xcheck-repair"; \
	$(MAKE) --no-print-directory repair-bench-before || failed="$$failed repair-bench-before"; \
	$(MAKE) --no-print-directory power-sources-check-repaired || failed="$$failed power-sources-check-repaired"; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_START=$(COMPACT_DEF) PIN_ORDER_FINAL=$(REPAIRED_DEF) || failed="$$failed check-pin-order"; \
	$(MAKE) --no-print-directory handoff-check HANDOFF_RELEASE=1.4.1 || failed="$$failed handoff-check-1.4.1"; \
	if [ -n "$$failed" ]; then echo "signoff-own-repair: failed:$$failed"; exit 1; fi; \
	echo "signoff-own-repair: every own check passed"

# The repaired floorplan must give the compact outline's committed feed points
.PHONY: power-sources-check-repaired

power-sources-check-repaired: repaired-floorplan
	tail -n +$$(($(COMPACT_SOURCES_HEADER) + 1)) $(COMPACT_SOURCES) | cmp - $(REPAIRED_RESULTS)/power_sources.toml || \
	  { echo "$@: $(COMPACT_SOURCES) is not the repaired floorplan's"; exit 1; }
	@echo "$@: the committed feed points are the repaired floorplan's"

# Release 1.4.1 alone
signoff-repair: repaired
	signoff run $(REPAIR_CFG) -j 4 --out $(BUILD)/signoff/repair_full
	$(MAKE) signoff-own-repair

signoff-front-repair: repair-sources
	signoff run $(REPAIR_CFG) --only lock,design,bench --out $(BUILD)/signoff/repair_front

# Release 1.4 alone
signoff-compact: compact
	signoff run $(COMPACT_CFG) -j 4 --out $(BUILD)/signoff/compact_full
	$(MAKE) signoff-own-compact

signoff-front-compact: eco2-sources
	signoff run $(COMPACT_CFG) --only lock,design,bench --out $(BUILD)/signoff/compact_front

# The same checks on the grade's layout, run with the grade's settings:
# scan shift through every chain, floorplan settings, the remaining targets,
# GDS layers, clock trees, the skew window at the grade's clocks and the feed
# points, which must be release 1.1's.
# Then the four-state check of the grade's RTL, the check that its sources
# are release 1.1's, the hand-off views of release 1.2 against 1.1's, and
# those of release 1.2.1, which must equal release 1.2's.
OWN_CHECKS_GRADE := "scan-shift SCAN_NETLIST=$(GRADE_ECO)/6_final.v" \
                    "check-floorplan" \
                    "check-targets TARGETS_DEF=$(GRADE_ECO)/6_final.def" \
                    "check-gds-layers LAYERS_GDS=$(GRADE_ECO)/6_final.gds" \
                    "report-clock-trees ROUTED_DEF=$(GRADE_ECO)/6_final.def ROUTED_SPEF=$(GRADE_ECO)/6_final.spef" \
                    "check-clock-crossings-grade" \
                    "power-sources-check"

signoff-own-grade: grade
	@failed=""; \
	for check in $(OWN_CHECKS_GRADE); do \
	  $(GRADE_MAKE) $$check || failed="$$failed $${check%% *}"; \
	done; \
	$(MAKE) --no-print-directory xcheck-grade || failed="$$failed xcheck-grade"; \
	$(MAKE) --no-print-directory grade-sources-check || failed="$$failed grade-sources-check"; \
	$(MAKE) --no-print-directory handoff-check HANDOFF_RELEASE=1.2 || failed="$$failed handoff-check-1.2"; \
	$(MAKE) --no-print-directory handoff-check HANDOFF_RELEASE=1.2.1 || failed="$$failed handoff-check-1.2.1"; \
	if [ -n "$$failed" ]; then echo "signoff-own-grade: failed:$$failed"; exit 1; fi; \
	echo "signoff-own-grade: every own check passed"

# The grade alone
signoff-grade: grade
	signoff run $(GRADE_CFG) -j 4 --out $(BUILD)/signoff/grade_full
	$(MAKE) signoff-own-grade

signoff-front-grade: grade-sources
	signoff run $(GRADE_CFG) --only lock,design,bench --out $(BUILD)/signoff/grade_front

# Feed points for the sign-off configuration, as the floorplan writes them
POWER_SOURCES_HEADER := 7

power-sources: floorplan
	{ head -$(POWER_SOURCES_HEADER) signoff/power_sources.toml; cat $(FLOW_RESULTS)/power_sources.toml; } \
	  > $(BUILD)/power_sources.toml
	mv $(BUILD)/power_sources.toml signoff/power_sources.toml

# The committed feed points must be those of the current floorplan.
power-sources-check: floorplan
	tail -n +$$(($(POWER_SOURCES_HEADER) + 1)) signoff/power_sources.toml | cmp - $(FLOW_RESULTS)/power_sources.toml || \
	  { echo "power-sources-check: signoff/power_sources.toml is not the floorplan's; run make power-sources"; exit 1; }
	@echo "power-sources-check: the committed feed points are the floorplan's"

# Timing and layout of the block after its ECO, between layouts
signoff-route: eco
	signoff run $(SIGNOFF_CFG) --only slack,electrical,clocks,sdc,constrained,exceptions,parasitics,corners --out $(BUILD)/signoff/route_timing
	signoff run $(SIGNOFF_CFG) --only placement,macros,grid,routing,antenna --out $(BUILD)/signoff/route_layout

# Constraints against the limits on the synthesized netlist.
early-synth: synth
	signoff run $(SIGNOFF_CFG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early_synth

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	bash scripts/ci_steps.sh
