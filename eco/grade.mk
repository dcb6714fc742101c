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

# -----------------------------------------------------------------------------
# Sources against release 1.1
# -----------------------------------------------------------------------------

# Without a patch of its own, the grade's RTL must be release 1.1's, file for
# file. A grade patch needs an equivalence run against release 1.1's RTL,
# which this check does not make, so it then fails.
GRADE_RELEASE_RTL ?= $(ECO1_SRC)/rtl

define grade_sources_compare
	@if [ -n "$(filter-out $(ECO1_PATCH),$(GRADE_PATCHES))" ]; then \
	  echo "grade-sources-check: FAIL  a grade patch is applied, and no equivalence run against release 1.1 is written"; exit 1; \
	fi
	@diff -r $(1) $(GRADE_SRC)/rtl > $(GRADE_DIR)/sources_check.diff || \
	  { head -20 $(GRADE_DIR)/sources_check.diff; echo "grade-sources-check: FAIL  the grade's RTL is not release 1.1's"; exit 1; }
	@echo "grade-sources-check: PASS  $$(ls $(GRADE_SRC)/rtl | wc -l) RTL files equal release 1.1's"
endef

.PHONY: grade-sources-check grade-sources-check-fault

grade-sources-check: eco1-sources grade-sources
	$(call grade_sources_compare,$(GRADE_RELEASE_RTL))

# Release 1.1's RTL with one changed reset value must fail the check.
grade-sources-check-fault: eco1-sources grade-sources
	rm -rf $(GRADE_DIR)/sources_fault
	cp -r $(GRADE_RELEASE_RTL) $(GRADE_DIR)/sources_fault
	sed -i '0,/<= 1'"'"'b0;/s//<= 1'"'"'b1;/' $(GRADE_DIR)/sources_fault/grant_arbiter.sv
	@if $(MAKE) --no-print-directory grade-sources-check GRADE_RELEASE_RTL=$(GRADE_DIR)/sources_fault; then \
	  echo "$@: a changed RTL file passed"; exit 1; \
	fi
	@echo "$@: the changed RTL failed as it must"
