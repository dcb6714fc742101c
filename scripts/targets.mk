# =============================================================================
# targets.mk    Target checks outside the sign-off command
# =============================================================================

PYTHON_EXE      ?= python3
TARGETS_DIR     := build/targets
TARGETS_DEF     ?= $(PLACED_DEF)
TARGETS_SOURCES ?= $(FLOW_RESULTS)/power_sources.csv
KIT_KLAYOUT     := $(FLOW_HOME)/platforms/asap7/KLayout

.PHONY: check-targets check-targets-fault check-gds-layers check-gds-layers-fault \
        report-clock-trees report-clock-trees-fault

# A fault case: log name, command, and the line that the failure must print.
# The command must exit non-zero, and on that item.
define expect_failure
	@mkdir -p $(TARGETS_DIR)
	@if $(2) > $(TARGETS_DIR)/fault_$(1).log 2>&1; then \
	   cat $(TARGETS_DIR)/fault_$(1).log; echo "$@: case $(1) passed"; exit 1; \
	 fi
	@grep "$(3)" $(TARGETS_DIR)/fault_$(1).log || \
	  { cat $(TARGETS_DIR)/fault_$(1).log; echo "$@: case $(1) failed, but not on '$(3)'"; exit 1; }
endef

# -----------------------------------------------------------------------------
# SLVT share, grid tracks, feed points, outline and instance count
# -----------------------------------------------------------------------------

TARGETS_CHECK = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$(TARGETS_DEF) \
                $(OPENROAD) -no_init -exit scripts/check_targets.tcl

check-targets: $(FLOW_STAMPS)/place.done
	CHECK_SOURCES=$(TARGETS_SOURCES) $(TARGETS_CHECK)

check-targets-fault: $(FLOW_STAMPS)/place.done
	@mkdir -p $(TARGETS_DIR)
	awk -f tests/cases/targets_feed_point_moved.awk $(TARGETS_SOURCES) > $(TARGETS_DIR)/power_sources_moved.csv
	$(call expect_failure,slvt,CHECK_SOURCES=$(TARGETS_SOURCES) CHECK_CASE=tests/cases/targets_slvt_swap.tcl \
	  $(TARGETS_CHECK),FAIL  SLVT share)
	$(call expect_failure,m7_strap,CHECK_SOURCES=$(TARGETS_SOURCES) CHECK_CASE=tests/cases/targets_m7_strap_added.tcl \
	  $(TARGETS_CHECK),FAIL  grid track share)
	$(call expect_failure,feed_point,CHECK_SOURCES=$(TARGETS_DIR)/power_sources_moved.csv \
	  $(TARGETS_CHECK),FAIL  feed points: .*off the grid)
	$(call expect_failure,notch,CHECK_SOURCES=$(TARGETS_SOURCES) CHECK_CASE=tests/cases/targets_cell_in_notch.tcl \
	  $(TARGETS_CHECK),FAIL  outline: .* [1-9][0-9]* placed in the notch)
	@echo "$@: every case failed as it must"

# -----------------------------------------------------------------------------
# Layers above M7 in the GDS
# -----------------------------------------------------------------------------

# The flow's final GDS is checked once it exists. Until then the placed DEF
# is streamed with the kit's layer map and cell layouts.
FINAL_GDS   := $(FLOW_RESULTS)/6_final.gds
PLACED_GDS  := $(TARGETS_DIR)/injection_arbiter_place.gds
LAYERS_GDS  ?= $(if $(wildcard $(FINAL_GDS)),$(FINAL_GDS),$(PLACED_GDS))
STREAM_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_ARGS := --def $(TARGETS_DEF) --tech $(KIT_KLAYOUT)/asap7.lyt \
               $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --cell-gds ,$(STREAM_GDS))
GDS_CHECK    = $(PYTHON_EXE) scripts/check_gds_layers.py --layers $(KIT_KLAYOUT)/asap7.lyp

check-gds-layers: $(if $(filter $(PLACED_GDS),$(LAYERS_GDS)),$(FLOW_STAMPS)/place.done)
	@mkdir -p $(TARGETS_DIR)
	$(GDS_CHECK) $(LAYERS_GDS) $(if $(filter $(PLACED_GDS),$(LAYERS_GDS)),$(STREAM_ARGS))

# The generated GDS holds one M8 strap. The derived platform's layer map has
# no M8, so reading the layer numbers from it must fail as well.
check-gds-layers-fault:
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON_EXE) tests/cases/gds_m8_shape.py $(TARGETS_DIR)/m8_shape.gds --layers $(KIT_KLAYOUT)/asap7.lyp
	$(call expect_failure,m8_shape,$(GDS_CHECK) $(TARGETS_DIR)/m8_shape.gds,FAIL  M8 shapes: 1 on)
	$(call expect_failure,layer_map,$(PYTHON_EXE) scripts/check_gds_layers.py $(TARGETS_DIR)/m8_shape.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp,FAIL  M8 shapes: M8 is missing)
	@echo "$@: both cases failed as they must"

# -----------------------------------------------------------------------------
# Clock trees on the routed design
# -----------------------------------------------------------------------------

ROUTED_DEF  ?= $(FLOW_RESULTS)/6_final.def
ROUTED_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_SDC   ?= constraints/func.sdc
SLOW_LIBS    = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

CLOCK_REPORT = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(SLOW_LIBS)" CHECK_SDC=$(CLOCK_SDC) \
               $(OPENROAD) -no_init -exit scripts/report_clock_trees.tcl

report-clock-trees:
	CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(ROUTED_SPEF) $(CLOCK_REPORT)

# The placed design with parasitics on one port net only
report-clock-trees-fault: $(FLOW_STAMPS)/place.done
	$(call expect_failure,clock_parasitics,CHECK_DEF=$(TARGETS_DEF) \
	  CHECK_SPEF=tests/cases/clock_trees_unannotated.spef $(CLOCK_REPORT),FAIL  clk tree: [0-9]* clock drivers without parasitics)
	@echo "$@: the case failed as it must"

# -----------------------------------------------------------------------------
# Paths between the two clocks
# -----------------------------------------------------------------------------

# Worst setup at SS and hold at FF between clk and aclk on a level's final
# layout, against the skew window stated for the level in CROSSING_WINDOWS.
# The hold margin is the level's flow setting.
CROSSING_WINDOWS ?= signoff/clock_windows.csv
CROSSING_SDC     ?= constraints/func.sdc
CROSSING_CONFIG  ?= flow/config.mk
CROSSING_LOG      = $(TARGETS_DIR)/clock_crossings_$(CROSSING_LEVEL)
CROSSING_MARGIN   = $(shell awk '$$2 == "HOLD_SLACK_MARGIN" { print $$4 }' $(CROSSING_CONFIG))

CROSSING_CHECKS := check-clock-crossings check-clock-crossings-eco1 check-clock-crossings-grade \
                   check-clock-crossings-spares check-clock-crossings-eco2 check-clock-crossings-compact \
                   check-clock-crossings-repair

.PHONY: $(CROSSING_CHECKS) check-clock-crossings-fault

# Levels
check-clock-crossings:         CROSSING_LEVEL   := injection_arbiter
check-clock-crossings:         CROSSING_RESULTS := $(ECO_RESULTS)
check-clock-crossings-eco1:    CROSSING_LEVEL   := injection_arbiter_eco1
check-clock-crossings-eco1:    CROSSING_RESULTS := $(ECO1_RESULTS)
check-clock-crossings-grade:   CROSSING_LEVEL   := injection_arbiter_1ghz
check-clock-crossings-grade:   CROSSING_RESULTS := $(GRADE_ECO)
check-clock-crossings-grade:   CROSSING_SDC     := constraints/1ghz/func.sdc
check-clock-crossings-grade:   CROSSING_CONFIG  := flow/config_1ghz.mk
check-clock-crossings-spares:  CROSSING_LEVEL   := injection_arbiter_spares
check-clock-crossings-spares:  CROSSING_RESULTS := $(SPARES_RESULTS)
check-clock-crossings-eco2:    CROSSING_LEVEL   := injection_arbiter_eco2
check-clock-crossings-eco2:    CROSSING_RESULTS := $(ECO2_RESULTS)
check-clock-crossings-compact: CROSSING_LEVEL   := injection_arbiter_compact
check-clock-crossings-compact: CROSSING_RESULTS := $(COMPACT_FINAL)
check-clock-crossings-compact: CROSSING_CONFIG  := flow/config_compact.mk
check-clock-crossings-repair:  CROSSING_LEVEL   := injection_arbiter_repair
check-clock-crossings-repair:  CROSSING_RESULTS := $(REPAIRED_FINAL)
check-clock-crossings-repair:  CROSSING_CONFIG  := flow/config_compact.mk
check-clock-crossings-fault:   CROSSING_LEVEL   := injection_arbiter
check-clock-crossings-fault:   CROSSING_RESULTS := $(ECO_RESULTS)

# Both corners' reports of the level, each in a session of its own
define crossing_reports
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(CROSSING_LOG)_SS.log $(CROSSING_LOG)_FF.log
	@CROSSING_CORNER=SS CROSSING_LIBRARIES="$(HANDOFF_LIBS_ss)" CROSSING_RESULTS=$(CROSSING_RESULTS) \
	  CROSSING_SDC=$(CROSSING_SDC) $(PNR_RUN) scripts/report_clock_crossings.tcl > $(CROSSING_LOG)_SS.log 2>&1 || \
	  { tail -20 $(CROSSING_LOG)_SS.log; echo "$@: FAIL, the report at SS did not run"; exit 1; }
	@CROSSING_CORNER=FF CROSSING_LIBRARIES="$(HANDOFF_LIBS_ff)" CROSSING_RESULTS=$(CROSSING_RESULTS) \
	  CROSSING_SDC=$(CROSSING_SDC) $(PNR_RUN) scripts/report_clock_crossings.tcl > $(CROSSING_LOG)_FF.log 2>&1 || \
	  { tail -20 $(CROSSING_LOG)_FF.log; echo "$@: FAIL, the report at FF did not run"; exit 1; }
endef

CROSSING_CHECK = $(PYTHON_EXE) scripts/check_clock_crossings.py --level $(CROSSING_LEVEL) --margin "$(CROSSING_MARGIN)" \
                 --slow $(CROSSING_LOG)_SS.log --fast $(CROSSING_LOG)_FF.log

$(CROSSING_CHECKS):
	$(call crossing_reports)
	$(CROSSING_CHECK) --windows $(CROSSING_WINDOWS)

# Release 1.0's window with one bound 1 ps wider than its layout allows,
# the late bound and then the early one. The first run of the check gives
# the allowed window, and its verdict on the committed window is not used.
check-clock-crossings-fault:
	$(call crossing_reports)
	$(CROSSING_CHECK) --windows $(CROSSING_WINDOWS) > $(TARGETS_DIR)/clock_crossings_allowed.log 2>&1 || true
	for bound in late early; do \
	  awk -f tests/cases/clock_window_widened.awk -v level=$(CROSSING_LEVEL) -v bound=$${bound}_ps \
	    $(TARGETS_DIR)/clock_crossings_allowed.log $(CROSSING_WINDOWS) > $(TARGETS_DIR)/clock_windows_$$bound.csv; \
	done
	$(call expect_failure,clock_window_late,$(CROSSING_CHECK) --windows $(TARGETS_DIR)/clock_windows_late.csv,FAIL  late bound: )
	$(call expect_failure,clock_window_early,$(CROSSING_CHECK) --windows $(TARGETS_DIR)/clock_windows_early.csv,FAIL  early bound: )
	@echo "$@: both cases failed as they must"

# -----------------------------------------------------------------------------
# Timing correlation with sign-off
# -----------------------------------------------------------------------------

# Seven paths of a routed layout in the layout tool on its own SPEF, in the
# layout tool on sign-off's extraction with each gate input timed alone, and
# in sign-off's timer. The layout is release 1.1's unless CORRELATION_SOURCE
# names another, with its constraints in CORRELATION_SDC.
CORRELATION_DIR    ?= build/correlation
CORRELATION_SOURCE ?= $(ECO1_RESULTS)/6_final
CORRELATION_SDC    ?= constraints/func.sdc
CORRELATION_RUN     = TIMING_LIBS="$(HANDOFF_LIBS_ss)" TIMING_SDC=$(CORRELATION_SDC) \
                      TIMING_TABLE=$(CORRELATION_DIR)/table.txt TIMING_THREADS=$(TOOL_THREADS)

.PHONY: timing-correlation

timing-correlation:
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	EXTRACT_LEFS="$(LAYOUT_LEFS)" EXTRACT_DEF=$(CORRELATION_SOURCE).def EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(CORRELATION_DIR)/signoff.spef \
	  $(OPENROAD) -no_splash -no_init -threads $(TOOL_THREADS) -exit scripts/signoff_extraction.tcl \
	  > $(CORRELATION_DIR)/extraction.log 2>&1
	$(CORRELATION_RUN) TIMING_TAG=flow TIMING_DATABASE=$(CORRELATION_SOURCE).odb TIMING_SPEF=$(CORRELATION_SOURCE).spef \
	  TIMING_REPORT=$(CORRELATION_DIR)/flow.rpt $(PNR_RUN) scripts/timing_correlation.tcl > $(CORRELATION_DIR)/flow.log 2>&1
	$(CORRELATION_RUN) TIMING_TAG=flow_signoff_spef TIMING_DATABASE=$(CORRELATION_SOURCE).odb \
	  TIMING_SPEF=$(CORRELATION_DIR)/signoff.spef TIMING_SETTINGS=tools/timing_settings.tcl \
	  TIMING_REPORT=$(CORRELATION_DIR)/corrected.rpt $(PNR_RUN) scripts/timing_correlation.tcl \
	  > $(CORRELATION_DIR)/corrected.log 2>&1
	$(CORRELATION_RUN) TIMING_TAG=signoff TIMING_LEFS="$(LAYOUT_LEFS)" TIMING_DEF=$(CORRELATION_SOURCE).def \
	  TIMING_SPEF=$(CORRELATION_DIR)/signoff.spef TIMING_REPORT=$(CORRELATION_DIR)/signoff.rpt \
	  $(OPENROAD) -no_splash -no_init -exit scripts/timing_correlation.tcl > $(CORRELATION_DIR)/signoff.log 2>&1
	cat $(CORRELATION_DIR)/table.txt

# The grade's mutant table at 1.000 ns against release 1.1's at 1.176 ns,
# from the sign-off runs of make signoff. A mutant that release 1.1's run
# catches and the grade's lets survive fails it. The fault case turns the
# grade's first caught mutant into a survivor, which must fail.
MUTANTS_RELEASE := $(BUILD)/signoff/eco1_full/mutants/mutants.csv
MUTANTS_GRADE   := $(BUILD)/signoff/grade_full/mutants/mutants.csv
MUTANTS_LABELS  := --labels "release 1.1, 1.176 ns" "grade, 1.000 ns"

.PHONY: compare-mutants compare-mutants-fault

compare-mutants:
	$(PYTHON) scripts/compare_mutants.py $(MUTANTS_RELEASE) $(MUTANTS_GRADE) $(MUTANTS_LABELS)

compare-mutants-fault:
	@mkdir -p $(BUILD)/mutants_fault
	awk -F, 'BEGIN { OFS = "," } !done && $$3 == "caught" { $$3 = "survived"; $$4 = ""; done = 1 } { print }' \
	  $(MUTANTS_GRADE) > $(BUILD)/mutants_fault/mutants.csv
	@if $(PYTHON) scripts/compare_mutants.py $(MUTANTS_RELEASE) $(BUILD)/mutants_fault/mutants.csv $(MUTANTS_LABELS) \
	    > $(BUILD)/mutants_fault/compare.log 2>&1; then \
	  cat $(BUILD)/mutants_fault/compare.log; echo "$@: the table with a new survivor passed"; exit 1; fi
	@grep "^FAIL  mutant [0-9]* (.*) caught in release 1.1, 1.176 ns, survived in grade, 1.000 ns" \
	  $(BUILD)/mutants_fault/compare.log || \
	  { cat $(BUILD)/mutants_fault/compare.log; echo "$@: failed, but not on the new survivor"; exit 1; }
	@echo "$@: the table with a new survivor failed as it must"
