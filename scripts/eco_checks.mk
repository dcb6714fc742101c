# =============================================================================
# eco_checks.mk    Spare cell, base layer and scan coverage checks
# =============================================================================

ECO_CHECKS_DIR := $(BUILD)/own_checks_work
CELL_LEFS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: check-spares check-spares-fault check-base-layers check-base-layers-fault \
        scan-coverage scan-coverage-fault

# -----------------------------------------------------------------------------
# Spare clusters of release 1.3
# -----------------------------------------------------------------------------

# ECO 2's trial mapping took spares up to 33 um from its gates, so every
# register of these groups must have a spare of every kind within 35 um.
# After an ECO, SPARES_USED names its mapping: the spares it took are held
# to nothing, and the distances to the others are printed with no budget,
# since an ECO takes the nearest spares by design.
SPARES_USED         ?=
SPARES_FOLDER       ?= $(FLOW_WORK)/results/asap7_m7/injection_arbiter/spares
SPARES_DEF          ?= $(SPARES_FOLDER)/6_final.def
SPARES_CLUSTERS     ?= $(SPARES_FOLDER)/spare_clusters.csv
SPARES_MIX          ?= flow/spare_mix.csv
SPARES_MAX_DISTANCE ?= 35
SPARES_FAULT_DIR    := $(ECO_CHECKS_DIR)/spares

SPARES_CHECK = $(PYTHON) scripts/check_spares.py $(addprefix --lef ,$(CELL_LEFS)) --mix $(SPARES_MIX)

check-spares:
	@test -n "$(SPARES_MAX_DISTANCE)" || { echo "check-spares: give SPARES_MAX_DISTANCE, the budget in um"; exit 1; }
	@mkdir -p $(ECO_CHECKS_DIR)
	$(SPARES_CHECK) --def $(SPARES_DEF) --clusters $(SPARES_CLUSTERS) \
	  $(if $(SPARES_USED),--used $(SPARES_USED),--max-distance $(SPARES_MAX_DISTANCE)) \
	  --distances $(ECO_CHECKS_DIR)/spare_distances.csv

# Synthetic clusters on release 1.1's routed DEF. The clean case must pass
# and each other case must fail on its own item. Its farthest register is
# 17.0 um from a spare, so the budget of 18 um passes it, while the dropped
# cluster leaves grant arbiter registers 23.3 um away. All distances are
# between cell centres.
SPARES_FAULT_BUDGET := 18
spares_case = $(SPARES_CHECK) --def $(SPARES_FAULT_DIR)/$(1).def --clusters $(SPARES_FAULT_DIR)/$(1)_clusters.csv \
              --max-distance $(SPARES_FAULT_BUDGET)

# The centres case holds a grant arbiter register that only its centre puts
# over the budget, and a counter that only its origin would. Without the SL
# LEF the same case must stop, because a cell without a size can't be measured.
SPARES_UNSIZED = $(PYTHON) scripts/check_spares.py $(addprefix --lef ,$(filter-out %_SL_1x_220121a.lef,$(CELL_LEFS))) \
                 --mix $(SPARES_MIX) --def $(SPARES_FAULT_DIR)/centres.def \
                 --clusters $(SPARES_FAULT_DIR)/centres_clusters.csv --max-distance $(SPARES_FAULT_BUDGET)

check-spares-fault:
	@mkdir -p $(SPARES_FAULT_DIR)
	$(PYTHON) tests/cases/spares_def.py --def $(ECO1_DEF) $(addprefix --lef ,$(CELL_LEFS)) --mix $(SPARES_MIX) \
	  --budget $(SPARES_FAULT_BUDGET) --out $(SPARES_FAULT_DIR)
	$(call spares_case,clean) > $(SPARES_FAULT_DIR)/clean.log 2>&1 || \
	  { cat $(SPARES_FAULT_DIR)/clean.log; echo "$@: the clean case failed"; exit 1; }
	$(call expect_failure,spares_count,$(call spares_case,count),FAIL  mix: cluster 00 holds 2 and2)
	$(call expect_failure,spares_lvt,$(call spares_case,lvt),FAIL  RVT: spare_c01_nand2_0 is NAND2x1_ASAP7_75t_L)
	$(call expect_failure,spares_foreign_tie,$(call spares_case,foreign_tie),FAIL  ties: spare_c02_xor2_0 A is on spare_c01_low)
	$(call expect_failure,spares_loaded_output,$(call spares_case,loaded_output),FAIL  outputs: spare_c02_inv_small_0 Y drives 1 pins)
	$(call expect_failure,spares_unlisted,$(call spares_case,unlisted),FAIL  clusters: spare_c[0-9]*_flop_0 belongs to cluster)
	$(call expect_failure,spares_cluster_missing,$(call spares_case,cluster_missing),FAIL  distance: [0-9]* grant_arbiter registers are over)
	$(call expect_failure,spares_centres,$(call spares_case,centres),FAIL  distance: 1 grant_arbiter registers .* worst u_grant_arbiter.centre_beyond)
	@! grep "FAIL  distance: .* counters registers" $(TARGETS_DIR)/fault_spares_centres.log || \
	  { echo "$@: case spares_centres failed on the counter, whose centre is within the budget"; exit 1; }
	$(call expect_failure,spares_unsized,$(SPARES_UNSIZED),FAIL  input: u_config_registers.select.0. is DFFHQNx1_ASAP7_75t_SL, which is in no LEF)
	@echo "$@: the clean case passed and every other case failed as it must"

# -----------------------------------------------------------------------------
# Layers below M1, release 1.3 against release 1.3.1
# -----------------------------------------------------------------------------

# The metal-only change is expected in a folder named eco2, beside eco1.
BASE_GDS ?= $(SPARES_FOLDER)/6_final.gds
ECO_GDS  ?= $(FLOW_WORK)/results/asap7_m7/injection_arbiter/eco2/6_final.gds
BASE_LAYERS_CHECK = $(PYTHON_EXE) scripts/check_base_layers.py --layers $(KIT_KLAYOUT)/asap7.lyp \
                    $(addprefix --cells ,$(CELL_GDS)) --threads 4

check-base-layers:
	$(BASE_LAYERS_CHECK) $(BASE_GDS) $(ECO_GDS)

# Release 1.1's GDS against a copy with one logic cell moved by one site
check-base-layers-fault:
	@mkdir -p $(ECO_CHECKS_DIR)/base_layers
	$(PYTHON_EXE) tests/cases/gds_cell_moved.py $(ECO1_RESULTS)/6_final.gds $(ECO_CHECKS_DIR)/base_layers/cell_moved.gds
	$(call expect_failure,base_layers_cell_moved,$(BASE_LAYERS_CHECK) $(ECO1_RESULTS)/6_final.gds \
	  $(ECO_CHECKS_DIR)/base_layers/cell_moved.gds,FAIL  LISD 17/0: [1-9][0-9]* XOR shapes)
	@echo "$@: the case failed as it must"

# -----------------------------------------------------------------------------
# Scan coverage
# -----------------------------------------------------------------------------

# SCAN_NETLIST and SCAN_CHAINS are those of the scan shift run. The fault
# case is cut from release 1.1's netlist and chain file.
SCAN_COVERAGE_DIR := $(ECO_CHECKS_DIR)/scan

scan-coverage:
	$(PYTHON) scripts/check_scan_coverage.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

scan-coverage-fault:
	@mkdir -p $(SCAN_COVERAGE_DIR)
	$(PYTHON) tests/cases/scan_flop_off_chain.py --netlist $(ECO1_RESULTS)/6_final.v \
	  --chains $(ECO1_RESULTS)/scan_chains.csv --out-netlist $(SCAN_COVERAGE_DIR)/off_chain.v \
	  --out-chains $(SCAN_COVERAGE_DIR)/off_chain.csv --name-file $(SCAN_COVERAGE_DIR)/off_chain.name
	$(call expect_failure,scan_off_chain,$(PYTHON) scripts/check_scan_coverage.py \
	  --netlist $(SCAN_COVERAGE_DIR)/off_chain.v --chains $(SCAN_COVERAGE_DIR)/off_chain.csv,FAIL  .*on no chain)
	@grep -F "FAIL  $$(cat $(SCAN_COVERAGE_DIR)/off_chain.name): " $(TARGETS_DIR)/fault_scan_off_chain.log || \
	  { echo "$@: the check failed, but not on $$(cat $(SCAN_COVERAGE_DIR)/off_chain.name)"; exit 1; }
	@echo "$@: the case failed as it must"

# -----------------------------------------------------------------------------
# Slack at the cut pins, release 1.1 and release 1.3.1
# -----------------------------------------------------------------------------

# Each layout is extracted as sign-off extracts it and timed at SS for setup
# and FF for hold, through the pins that ECO 2 cuts.
CUT_SLACK_DIR := $(BUILD)/eco2_cut_slack

.PHONY: eco2-cut-slack

eco2-cut-slack: $(FLOW_STAMPS)/eco2.done
	rm -rf $(CUT_SLACK_DIR)
	mkdir -p $(CUT_SLACK_DIR)
	for release in 1.1:$(ECO1_RESULTS) 1.3.1:$(ECO2_RESULTS); do \
	  tag=$${release%%:*}; folder=$${release#*:}; \
	  EXTRACT_LEFS="$(LAYOUT_LEFS)" EXTRACT_DEF=$$folder/6_final.def EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    EXTRACT_SPEF=$(CUT_SLACK_DIR)/$$tag.spef \
	    $(OPENROAD) -no_splash -no_init -threads $(TOOL_THREADS) -exit scripts/signoff_extraction.tcl \
	    > $(CUT_SLACK_DIR)/$$tag.extraction.log 2>&1 || exit 1; \
	  for corner in SS FF; do \
	    libs="$(HANDOFF_LIBS_ss)"; [ $$corner = FF ] && libs="$(HANDOFF_LIBS_ff)"; \
	    TIMING_LIBS="$$libs" TIMING_LEFS="$(LAYOUT_LEFS)" TIMING_DEF=$$folder/6_final.def \
	      TIMING_SPEF=$(CUT_SLACK_DIR)/$$tag.spef TIMING_SDC=constraints/func.sdc TIMING_CORNER=$$corner \
	      TIMING_TAG=$$tag TIMING_PINS=flow/eco2_cut_pins.txt TIMING_TABLE=$(CUT_SLACK_DIR)/table.txt \
	      $(OPENROAD) -no_splash -no_init -exit scripts/cut_slack.tcl > $(CUT_SLACK_DIR)/$$tag.$$corner.log 2>&1 || \
	      { tail -5 $(CUT_SLACK_DIR)/$$tag.$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(CUT_SLACK_DIR)/table.txt

# -----------------------------------------------------------------------------
# Clock of the FREEZE register
# -----------------------------------------------------------------------------

# The spare flip-flop that holds FREEZE joins a leaf of the clk tree in the
# ECO. Its clock arrival at SS must lie within 5 ps of the range of the
# other registers on that leaf.
LEAF_LIMIT ?= 5

.PHONY: eco2-clock

eco2-clock: $(FLOW_STAMPS)/eco2.done
	register=$$(awk -F, '$$1 == "register" { print $$3 }' $(ECO2_RESULTS)/6_0_eco2.csv); \
	test -n "$$register" || { echo "eco2-clock: no register in $(ECO2_RESULTS)/6_0_eco2.csv"; exit 1; }; \
	TIMING_LIBS="$(HANDOFF_LIBS_ss)" TIMING_LEFS="$(LAYOUT_LEFS)" TIMING_DEF=$(ECO2_DEF) \
	  TIMING_SPEF=$(ECO2_RESULTS)/6_final.spef TIMING_SDC=constraints/func.sdc \
	  LEAF_REGISTER=$$register LEAF_LIMIT=$(LEAF_LIMIT) \
	  $(OPENROAD) -no_splash -no_init -exit scripts/leaf_skew.tcl > $(BUILD)/eco2_clock.log 2>&1 || status=$$?; \
	grep '^leaf skew' $(BUILD)/eco2_clock.log || tail -5 $(BUILD)/eco2_clock.log; exit $${status:-0}

# With a limit under the measured 0.5 ps the check must fail.
.PHONY: eco2-clock-fault

eco2-clock-fault:
	@if $(MAKE) --no-print-directory eco2-clock LEAF_LIMIT=0.1 > $(BUILD)/eco2_clock_fault.log 2>&1; then \
	   cat $(BUILD)/eco2_clock_fault.log; echo "$@: a limit of 0.1 ps passed"; exit 1; \
	 fi
	@grep 'leaf skew: FAIL' $(BUILD)/eco2_clock_fault.log
	@echo "$@: the check failed as it must"
