# =============================================================================
# eco2.mk    ECO 2: counter freeze on release 1.3, in metal alone (release 1.3.1)
# =============================================================================

# ECO 2 is one patch to release 1.1's patched RTL, bench and reference model,
# applied to a copy of ECO 1's sources in the build folder, which the design
# description of ECO 2 names. rtl/, tb/ and eco/eco1.patch stay unchanged.
ECO2_DIR    := build/eco2
ECO2_SRC    := $(ECO2_DIR)/src
ECO2_PATCH  := eco/eco2.patch
ECO2_DESIGN := eco/design_eco2.json
ECO2_STAMP  := $(ECO2_SRC)/inputs.sha256

ECO2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

.PHONY: eco2-sources eco2-sources-inputs

eco2-sources-inputs:

# Keyed on the content of the released sources and of both patches
$(ECO2_STAMP): eco2-sources-inputs $(ECO1_STAMP)
	@mkdir -p $(@D)
	@{ sha256sum rtl/*.sv tb/*.sv $(ECO1_PATCH) $(ECO2_PATCH); } | sha256sum > $(ECO2_DIR)/sources.new
	@if ! cmp -s $(ECO2_DIR)/sources.new $@; then \
	  rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO2_SRC)/ && \
	  patch --no-backup-if-mismatch -p1 -d $(ECO2_SRC) < $(ECO2_PATCH) && \
	  mv $(ECO2_DIR)/sources.new $@; \
	fi
	@rm -f $(ECO2_DIR)/sources.new

$(ECO2_RTL_FILES): $(ECO2_STAMP)
	@test -s $@

eco2-sources: $(ECO2_STAMP)

# -----------------------------------------------------------------------------
# Four-state check of the patched RTL
# -----------------------------------------------------------------------------

.PHONY: xcheck-eco2

xcheck-eco2: $(ECO2_STAMP)
	rm -rf $(ECO2_DIR)/xcheck
	mkdir -p $(ECO2_DIR)/xcheck
	$(call xcheck_run,$(ECO2_RTL_FILES),$(ECO2_DIR)/xcheck) || { cat $(ECO2_DIR)/xcheck/sim.log; exit 1; }
	cat $(ECO2_DIR)/xcheck/sim.log
	@grep -q "^xcheck: PASS" $(ECO2_DIR)/xcheck/sim.log || { echo "xcheck: no PASS line in $(ECO2_DIR)/xcheck/sim.log"; exit 1; }

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

ECO2_BENCH_OUT := $(ECO2_DIR)/bench

.PHONY: eco2-bench

eco2-bench: eco2-sources
	DESIGN_JSON=$(ECO2_DESIGN) BENCH_OUT=$(ECO2_BENCH_OUT) bash tests/run_bench.sh

# The patched bench must fail on a counter or FREEZE check on each mutant
# of the patch: a clear under FREEZE that loads its cycle's grants, FREEZE
# that stops only the grant counters, FREEZE written without its strobe or
# kept through a core reset, FREEZE read back inverted, and SLVERR at 0x218.
.PHONY: eco2-bench-fault

eco2-bench-fault: eco2-sources
	bash tests/eco2_bench_fault.sh
