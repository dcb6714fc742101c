# =============================================================================
# Makefile    Build, check and sign-off targets of the injection arbiter
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
SIGNOFF_CFG := signoff/injection_arbiter.toml

.PHONY: all ci signoff signoff-own signoff-route signoff-front early-synth power-sources power-sources-check
all: eco

include platform/platform.mk
include eco/eco1.mk
include tools/tools.mk
include tools/eco1.mk
include flow/flow.mk
include flow/eco1.mk
include flow/handoff.mk
include tools/scan.mk
include tools/bench.mk
include scripts/targets.mk
include model/model.mk

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

.PHONY: bench bench-fault
bench:
	bash tests/run_bench.sh

# The stream run fails on a copy of the RTL whose acknowledges hold their bank
# while they wait, on the reference model's bound of a lone request's wait,
# and on the unchanged RTL with the model's former 200-cycle check put back.
bench-fault:
	bash tests/bench_fault.sh

# -----------------------------------------------------------------------------
# Sign-off runs
# -----------------------------------------------------------------------------

# Lock, design description, testbench and mutants on the RTL.
signoff-front:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants --out $(BUILD)/signoff/front

# Every check of the block after its ECO, then the project's own checks. The
# command's verdict is OPEN while every miss stands in signoff/pending.
signoff: eco
	signoff run $(SIGNOFF_CFG) --out $(BUILD)/signoff/full
	$(MAKE) signoff-own

# The project's own checks of what the command does not measure, on the
# block after its ECO: scan shift through every chain, control outputs after
# reset, floorplan settings, the remaining targets, the GDS layers, the clock
# trees and the hand-off views. The floorplan check reads the placed DEF,
# because it would count the fill cells of a routed one as placed area.
OWN_CHECKS := "scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v" \
              "xcheck" \
              "check-floorplan" \
              "check-targets TARGETS_DEF=$(ECO_DEF)" \
              "check-gds-layers LAYERS_GDS=$(ECO_RESULTS)/6_final.gds" \
              "report-clock-trees ROUTED_DEF=$(ECO_DEF) ROUTED_SPEF=$(ECO_RESULTS)/6_final.spef" \
              "handoff-check" \
              "power-sources-check"

signoff-own: eco
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: failed:$$failed"; exit 1; fi; \
	echo "signoff-own: every own check passed"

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
