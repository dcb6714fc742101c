# =============================================================================
# repair.mk    Repaired RTL, bench and model (release 1.4.1)
# =============================================================================

# The repairs are one patch to ECO 2's patched RTL, bench and reference
# model, applied to a copy of ECO 2's sources in the build folder. rtl/, tb/
# and the ECO patches stay unchanged.
REPAIR_DIR    := build/repair
REPAIR_SRC    := $(REPAIR_DIR)/src
REPAIR_PATCH  := eco/repair.patch
REPAIR_DESIGN := eco/design_repair.json
REPAIR_STAMP  := $(REPAIR_SRC)/inputs.sha256

REPAIR_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REPAIR_DESIGN)"))["files"]))')

.PHONY: repair-sources repair-sources-inputs

repair-sources-inputs:

# Keyed on the content of the released sources and of every patch
$(REPAIR_STAMP): repair-sources-inputs $(ECO2_STAMP)
	@mkdir -p $(@D)
	@{ sha256sum rtl/*.sv tb/*.sv $(ECO1_PATCH) $(ECO2_PATCH) $(REPAIR_PATCH); } | sha256sum > $(REPAIR_DIR)/sources.new
	@if ! cmp -s $(REPAIR_DIR)/sources.new $@; then \
	  rm -rf $(REPAIR_SRC) && mkdir -p $(REPAIR_SRC) && cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(REPAIR_SRC)/ && \
	  patch --no-backup-if-mismatch -p1 -d $(REPAIR_SRC) < $(REPAIR_PATCH) && \
	  mv $(REPAIR_DIR)/sources.new $@; \
	fi
	@rm -f $(REPAIR_DIR)/sources.new

$(REPAIR_RTL_FILES): $(REPAIR_STAMP)
	@test -s $@

repair-sources: $(REPAIR_STAMP)

# -----------------------------------------------------------------------------
# Four-state check of the repaired RTL
# -----------------------------------------------------------------------------

.PHONY: xcheck-repair

xcheck-repair: $(REPAIR_STAMP)
	rm -rf $(REPAIR_DIR)/xcheck
	mkdir -p $(REPAIR_DIR)/xcheck
	$(call xcheck_run,$(REPAIR_RTL_FILES),$(REPAIR_DIR)/xcheck) || { cat $(REPAIR_DIR)/xcheck/sim.log; exit 1; }
	cat $(REPAIR_DIR)/xcheck/sim.log
	@grep -q "^xcheck: PASS" $(REPAIR_DIR)/xcheck/sim.log || { echo "xcheck: no PASS line in $(REPAIR_DIR)/xcheck/sim.log"; exit 1; }

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

REPAIR_BENCH_OUT := $(REPAIR_DIR)/bench

.PHONY: repair-bench repair-bench-before

repair-bench: repair-sources
	DESIGN_JSON=$(REPAIR_DESIGN) BENCH_OUT=$(REPAIR_BENCH_OUT) bash tests/run_bench.sh

# The repaired bench on ECO 2's RTL, as released before the repairs: each
# run that holds a test of a repair must fail on that test.
repair-bench-before: repair-sources eco2-sources
	bash tests/repair_bench_before.sh

# The check above on the repaired RTL, where every test passes, must fail
.PHONY: repair-bench-before-fault

repair-bench-before-fault: repair-sources
	@mkdir -p $(REPAIR_DIR)
	@if REPAIR_BEFORE_RTL=$(REPAIR_SRC)/rtl REPAIR_BEFORE_OUT=$(REPAIR_DIR)/bench_before_fault \
	    bash tests/repair_bench_before.sh > $(REPAIR_DIR)/bench_before_fault.log 2>&1; then \
	   cat $(REPAIR_DIR)/bench_before_fault.log; echo "$@: the check passed on the repaired RTL"; exit 1; \
	 fi
	@grep "passed on the RTL before the repairs" $(REPAIR_DIR)/bench_before_fault.log || \
	  { cat $(REPAIR_DIR)/bench_before_fault.log; echo "$@: the check failed, but not on a passing test"; exit 1; }
	@echo "$@: the check failed on the repaired RTL, as it must"
