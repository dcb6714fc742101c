# =============================================================================
# eco1.mk    ECO 1: grant counters on the release 1.0 database (release 1.1)
# =============================================================================

# The RTL and bench of release 1.0 stay as released in rtl/ and tb/. ECO 1 is
# one patch to both, applied to a copy in the build folder, which the patched
# design description names.
ECO1_DIR    := build/eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_PATCH  := eco/eco1.patch
ECO1_DESIGN := eco/design_eco1.json
ECO1_STAMP  := $(ECO1_SRC)/inputs.sha256

ECO1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

.PHONY: eco1-sources eco1-sources-inputs

eco1-sources-inputs:

# Keyed on the content of the released sources and of the patch
$(ECO1_STAMP): eco1-sources-inputs
	@mkdir -p $(@D)
	@{ sha256sum rtl/*.sv tb/*.sv $(ECO1_PATCH); } | sha256sum > $(ECO1_DIR)/sources.new
	@if ! cmp -s $(ECO1_DIR)/sources.new $@; then \
	  rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/ && \
	  patch --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < $(ECO1_PATCH) && \
	  mv $(ECO1_DIR)/sources.new $@; \
	fi
	@rm -f $(ECO1_DIR)/sources.new

$(ECO1_RTL_FILES): $(ECO1_STAMP)
	@test -s $@

eco1-sources: $(ECO1_STAMP)

# -----------------------------------------------------------------------------
# Four-state check of the patched RTL
# -----------------------------------------------------------------------------

.PHONY: xcheck-eco1

xcheck-eco1: $(ECO1_STAMP)
	rm -rf $(ECO1_DIR)/xcheck
	mkdir -p $(ECO1_DIR)/xcheck
	$(call xcheck_run,$(ECO1_RTL_FILES),$(ECO1_DIR)/xcheck) || { cat $(ECO1_DIR)/xcheck/sim.log; exit 1; }
	cat $(ECO1_DIR)/xcheck/sim.log
	@grep -q "^xcheck: PASS" $(ECO1_DIR)/xcheck/sim.log || { echo "xcheck: no PASS line in $(ECO1_DIR)/xcheck/sim.log"; exit 1; }

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

ECO1_BENCH_OUT := $(ECO1_DIR)/bench

.PHONY: eco1-bench eco1-bench-fault

eco1-bench: eco1-sources
	DESIGN_JSON=$(ECO1_DESIGN) BENCH_OUT=$(ECO1_BENCH_OUT) bash tests/run_bench.sh

# The patched bench must fail on a grant counter check, and on nothing else,
# when grant bus 1 goes uncounted and when a clear clears only the register
# written.
eco1-bench-fault: eco1-sources
	bash tests/eco1_bench_fault.sh
