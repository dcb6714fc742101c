# =============================================================================
# grade.mk    Sources and bench of the 1 GHz grade
# =============================================================================

# The grade is release 1.1's RTL and bench: the released sources with ECO 1's
# patch, and any restructuring of the grade's own applied after it, in a copy
# in the build folder that the grade's design description names.
GRADE_DIR     := build/grade
GRADE_SRC     := $(GRADE_DIR)/src
GRADE_PATCHES := $(ECO1_PATCH) $(wildcard eco/grade_1ghz.patch)
GRADE_DESIGN  := eco/design_1ghz.json
GRADE_STAMP   := $(GRADE_SRC)/inputs.sha256

GRADE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

.PHONY: grade-sources grade-sources-inputs grade-bench xcheck-grade

grade-sources-inputs:

# Keyed on the content of the released sources and of the patches
$(GRADE_STAMP): grade-sources-inputs
	@mkdir -p $(@D)
	@{ sha256sum rtl/*.sv tb/*.sv $(GRADE_PATCHES); } | sha256sum > $(GRADE_DIR)/sources.new
	@if ! cmp -s $(GRADE_DIR)/sources.new $@; then \
	  rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) && cp -r rtl tb $(GRADE_SRC)/ && \
	  for patch in $(GRADE_PATCHES); do \
	    patch --no-backup-if-mismatch -p1 -d $(GRADE_SRC) < $$patch || exit 1; \
	  done && \
	  mv $(GRADE_DIR)/sources.new $@; \
	fi
	@rm -f $(GRADE_DIR)/sources.new

$(GRADE_RTL_FILES): $(GRADE_STAMP)
	@test -s $@

grade-sources: $(GRADE_STAMP)

# Release 1.1's bench on the grade's sources, at the grade's period
grade-bench: grade-sources
	DESIGN_JSON=$(GRADE_DESIGN) BENCH_OUT=$(GRADE_DIR)/bench bash tests/run_bench.sh

# Four-state check of the grade's RTL
xcheck-grade: $(GRADE_STAMP)
	rm -rf $(GRADE_DIR)/xcheck
	mkdir -p $(GRADE_DIR)/xcheck
	$(call xcheck_run,$(GRADE_RTL_FILES),$(GRADE_DIR)/xcheck) || { cat $(GRADE_DIR)/xcheck/sim.log; exit 1; }
	cat $(GRADE_DIR)/xcheck/sim.log
	@grep -q "^xcheck: PASS" $(GRADE_DIR)/xcheck/sim.log || { echo "xcheck: no PASS line in $(GRADE_DIR)/xcheck/sim.log"; exit 1; }
