# =============================================================================
# handoff.mk    Hand-off views of the routed block and their check
# =============================================================================

# -----------------------------------------------------------------------------
# Releases
# -----------------------------------------------------------------------------

# Each release is written from its own routed database, with its own
# constraints, into its own folder. The newest is the default, and
# HANDOFF_RELEASE names an older one to build and check its views as they
# were handed off.
HANDOFF_RELEASES        := 1.0 1.1 1.2 1.2.1 1.3 1.3.1 1.4 1.4.1
HANDOFF_RELEASE         := 1.4.1

HANDOFF_SOURCE_1.0      := $(ECO_RESULTS)/6_final
HANDOFF_RTL_1.0         := rtl/$(DESIGN_TOP).sv
HANDOFF_CONFIG_1.0      := $(SIGNOFF_CFG)
HANDOFF_CONSTRAINTS_1.0 := constraints
HANDOFF_PIN_ORDER_1.0   := $(FLOW_RESULTS)/pin_order.csv
HANDOFF_DIR_1.0         := build/handoff_1.0

HANDOFF_SOURCE_1.1      := $(ECO1_RESULTS)/6_final
HANDOFF_RTL_1.1         := $(ECO1_SRC)/rtl/$(DESIGN_TOP).sv
HANDOFF_CONFIG_1.1      := signoff/injection_arbiter_eco1.toml
HANDOFF_CONSTRAINTS_1.1 := constraints
HANDOFF_PIN_ORDER_1.1   := $(FLOW_RESULTS)/pin_order.csv
HANDOFF_DIR_1.1         := build/handoff
HANDOFF_PREVIOUS_1.1    := 1.0

# The 1 GHz grade
HANDOFF_SOURCE_1.2      := $(GRADE_ECO)/6_final
HANDOFF_RTL_1.2         := $(GRADE_SRC)/rtl/$(DESIGN_TOP).sv
HANDOFF_CONFIG_1.2      := signoff/injection_arbiter_1ghz.toml
HANDOFF_CONSTRAINTS_1.2 := constraints/1ghz
HANDOFF_PIN_ORDER_1.2   := $(GRADE_RESULTS)/pin_order.csv
HANDOFF_DIR_1.2         := build/handoff_1.2
HANDOFF_PREVIOUS_1.2    := 1.1

# The signed-off grade: release 1.2 with a change to the bench alone, so its
# views are written from release 1.2's database with its constraints and
# must equal release 1.2's byte for byte.
HANDOFF_SOURCE_1.2.1      := $(HANDOFF_SOURCE_1.2)
HANDOFF_RTL_1.2.1         := $(HANDOFF_RTL_1.2)
HANDOFF_CONFIG_1.2.1      := $(HANDOFF_CONFIG_1.2)
HANDOFF_CONSTRAINTS_1.2.1 := $(HANDOFF_CONSTRAINTS_1.2)
HANDOFF_PIN_ORDER_1.2.1   := $(HANDOFF_PIN_ORDER_1.2)
HANDOFF_DIR_1.2.1         := build/handoff_1.2.1
HANDOFF_PREVIOUS_1.2.1    := 1.2
HANDOFF_SAME_1.2.1        := yes

# Release 1.3, release 1.1 with spare cells, whose pins and obstructions
# must be release 1.1's
HANDOFF_SOURCE_1.3      := $(SPARES_RESULTS)/6_final
HANDOFF_RTL_1.3         := $(HANDOFF_RTL_1.1)
HANDOFF_CONFIG_1.3      := signoff/injection_arbiter_spares.toml
HANDOFF_CONSTRAINTS_1.3 := constraints
HANDOFF_PIN_ORDER_1.3   := $(FLOW_RESULTS)/pin_order.csv
HANDOFF_DIR_1.3         := build/handoff_1.3
HANDOFF_PREVIOUS_1.3    := 1.1

# Release 1.3.1, ECO 2 in metal on release 1.3
HANDOFF_SOURCE_1.3.1      := $(ECO2_RESULTS)/6_final
HANDOFF_RTL_1.3.1         := $(ECO2_SRC)/rtl/$(DESIGN_TOP).sv
HANDOFF_CONFIG_1.3.1      := signoff/injection_arbiter_eco2.toml
HANDOFF_CONSTRAINTS_1.3.1 := constraints
HANDOFF_PIN_ORDER_1.3.1   := $(FLOW_RESULTS)/pin_order.csv
HANDOFF_DIR_1.3.1         := build/handoff_1.3.1
HANDOFF_PREVIOUS_1.3.1    := 1.3

# Release 1.4, release 1.3.1's function laid out anew from RTL in the
# compact outline. Its ports keep release 1.3.1's edges, layers and order,
# but the outline, pin positions and feed points are new, so its pins are
# compared with release 1.3.1's by order along each edge, its supply pins by
# its own feed points and its obstructions by its own DEF outline.
HANDOFF_SOURCE_1.4        := $(COMPACT_FINAL)/6_final
HANDOFF_RTL_1.4           := $(HANDOFF_RTL_1.3.1)
HANDOFF_CONFIG_1.4        := signoff/injection_arbiter_compact.toml
HANDOFF_CONSTRAINTS_1.4   := constraints
HANDOFF_PIN_ORDER_1.4     := $(COMPACT_RESULTS)/pin_order.csv
HANDOFF_DIR_1.4           := build/handoff_1.4
HANDOFF_PREVIOUS_1.4      := 1.3.1
HANDOFF_BY_ORDER_1.4      := yes
HANDOFF_FEED_POINTS_1.4   := signoff/power_sources_compact.toml

# Release 1.4.1, the repaired RTL laid out by release 1.4's flow. Its ports
# and pins are release 1.4's, checked by the same rules.
HANDOFF_SOURCE_1.4.1        := $(REPAIRED_FINAL)/6_final
HANDOFF_RTL_1.4.1           := $(REPAIR_SRC)/rtl/$(DESIGN_TOP).sv
HANDOFF_CONFIG_1.4.1        := signoff/injection_arbiter_repair.toml
HANDOFF_CONSTRAINTS_1.4.1   := constraints
HANDOFF_PIN_ORDER_1.4.1     := $(REPAIRED_RESULTS)/pin_order.csv
HANDOFF_DIR_1.4.1           := build/handoff_1.4.1
HANDOFF_PREVIOUS_1.4.1      := 1.4
HANDOFF_BY_ORDER_1.4.1      := yes
HANDOFF_FEED_POINTS_1.4.1   := signoff/power_sources_compact.toml

ifeq ($(filter $(HANDOFF_RELEASE),$(HANDOFF_RELEASES)),)
$(error HANDOFF_RELEASE is $(HANDOFF_RELEASE), not one of $(HANDOFF_RELEASES))
endif

# Routed database, GDS and DEF that every view is written from
HANDOFF_SOURCE       := $(HANDOFF_SOURCE_$(HANDOFF_RELEASE))
HANDOFF_DATABASE     := $(HANDOFF_SOURCE).odb
HANDOFF_GDS          := $(HANDOFF_SOURCE).gds
HANDOFF_DEF          := $(HANDOFF_SOURCE).def
HANDOFF_RTL          := $(HANDOFF_RTL_$(HANDOFF_RELEASE))
HANDOFF_CONFIG       := $(HANDOFF_CONFIG_$(HANDOFF_RELEASE))
HANDOFF_CONSTRAINTS  := $(HANDOFF_CONSTRAINTS_$(HANDOFF_RELEASE))
HANDOFF_PIN_ORDER    := $(HANDOFF_PIN_ORDER_$(HANDOFF_RELEASE))

HANDOFF_DIR          := $(HANDOFF_DIR_$(HANDOFF_RELEASE))
HANDOFF_WORK         := $(HANDOFF_DIR)_work
HANDOFF_STEM         := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_CORNERS      := ss tt ff
HANDOFF_MODES        := func shift
HANDOFF_RAILS        := VDD VSS
HANDOFF_SETUP_CORNER := ss
HANDOFF_HOLD_CORNER  := ff
HANDOFF_POWER_CORNER := ss
HANDOFF_POWER_MODE   := func
HANDOFF_RULES        := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_SDC          := $(HANDOFF_WORK)/func_views.sdc

# The abstract and the Liberty pins must equal those of the release before,
# whose abstract and Liberty views are built in its own folder as needed.
# A release that must equal the one before byte for byte needs all of its
# views.
HANDOFF_PREVIOUS       := $(HANDOFF_PREVIOUS_$(HANDOFF_RELEASE))
HANDOFF_SAME           := $(HANDOFF_SAME_$(HANDOFF_RELEASE))
HANDOFF_BY_ORDER       := $(HANDOFF_BY_ORDER_$(HANDOFF_RELEASE))
HANDOFF_FEED_POINTS    := $(HANDOFF_FEED_POINTS_$(HANDOFF_RELEASE))
HANDOFF_PREVIOUS_STEM  := $(HANDOFF_DIR_$(HANDOFF_PREVIOUS))/$(DESIGN_TOP)
HANDOFF_PREVIOUS_VIEWS := $(if $(HANDOFF_PREVIOUS),$(if $(HANDOFF_SAME),handoff,$(HANDOFF_PREVIOUS_STEM).lef \
                            $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PREVIOUS_STEM)_$(corner).lib)$(if \
                            $(HANDOFF_BY_ORDER), $(HANDOFF_PREVIOUS_STEM)_pin_order.csv)))

HANDOFF_TIMING_REPORTS := $(foreach mode,$(HANDOFF_MODES), \
                            $(HANDOFF_STEM)_$(mode)_setup_$(HANDOFF_SETUP_CORNER).rpt \
                            $(HANDOFF_STEM)_$(mode)_hold_$(HANDOFF_HOLD_CORNER).rpt)
HANDOFF_IR_REPORTS     := $(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_STEM)_ir_$(rail).rpt $(HANDOFF_STEM)_ir_$(rail).png)

HANDOFF_VIEWS := $(HANDOFF_STEM).odb $(HANDOFF_STEM).gds $(HANDOFF_STEM).lef $(HANDOFF_STEM).v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).lib $(HANDOFF_STEM)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STEM)_$(mode).sdc) \
                 $(HANDOFF_STEM)_pin_order.csv $(HANDOFF_DIR)/derive_stack.py \
                 $(HANDOFF_TIMING_REPORTS) $(HANDOFF_IR_REPORTS)

.PHONY: handoff handoff-check handoff-check-fault handoff-previous handoff-inputs

# The views depend on the flow's results, never on its stage stamps, so that
# building them runs no stage of the flow.
handoff: $(HANDOFF_VIEWS)

# Each session of the layout tool takes TOOL_THREADS threads, so the sessions
# run one at a time.
.NOTPARALLEL: handoff handoff-check handoff-check-fault

# Source of the folder's views
# The stamp holds the content of the source files, not their dates, so that
# the views are written again after a copy of an older database and in a
# folder that held another release's views.
HANDOFF_SOURCE_STAMP := $(HANDOFF_WORK)/source.txt

handoff-inputs:

$(HANDOFF_SOURCE_STAMP): handoff-inputs
	@mkdir -p $(@D)
	@{ echo "release $(HANDOFF_RELEASE)"; sha256sum $(HANDOFF_DATABASE) $(HANDOFF_GDS) $(HANDOFF_DEF); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# A session of the layout tool: $(1) its script, $(2) its log, $(3) its
# outputs, $(4) its own settings
define handoff_session
	@test -n "$(PNR_RUN)" || { echo "$@: PNR_RUN, the call of the layout tool, is not set"; exit 1; }
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	rm -f $(3)
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_THREADS=$(TOOL_THREADS) HANDOFF_WORK=$(HANDOFF_WORK) $(4) \
	  $(PNR_RUN) $(1) > $(2) 2>&1 || \
	  { tail -30 $(2); rm -f $(3); echo "$@: the layout tool failed (log $(2))"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Database, layout, abstract and netlist
# -----------------------------------------------------------------------------

$(HANDOFF_STEM).odb: $(HANDOFF_DATABASE) $(HANDOFF_SOURCE_STAMP)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_STEM).gds: $(HANDOFF_GDS) $(HANDOFF_SOURCE_STAMP)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_STEM).lef $(HANDOFF_STEM).v &: $(HANDOFF_DATABASE) $(HANDOFF_SOURCE_STAMP) flow/handoff_views.tcl
	$(call handoff_session,flow/handoff_views.tcl,$(HANDOFF_WORK)/abstract.log,$(HANDOFF_STEM).lef $(HANDOFF_STEM).v, \
	  HANDOFF_SESSION=abstract HANDOFF_LEF=$(HANDOFF_STEM).lef HANDOFF_NETLIST=$(HANDOFF_STEM).v)

# -----------------------------------------------------------------------------
# Parasitics and timing views per corner
# -----------------------------------------------------------------------------

# Cell libraries of a corner (SS, TT or FF), with the memory's typical view,
# which stands in for every corner
handoff_libs = $(foreach vt,RVT LVT SLVT, \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

HANDOFF_LIBS_ss := $(call handoff_libs,SS)
HANDOFF_LIBS_tt := $(call handoff_libs,TT)
HANDOFF_LIBS_ff := $(call handoff_libs,FF)

# The timing model counts the clock port's driving cell into every arc, so
# the views are written from the functional SDC without set_driving_cell
# (continued lines included).
$(HANDOFF_SDC): $(HANDOFF_CONSTRAINTS)/func.sdc
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@: set_driving_cell is left"; exit 1; }

# One session per corner, because with several corners loaded every view
# gets the slow corner's clock-to-output.
$(HANDOFF_STEM)_%.lib $(HANDOFF_STEM)_%.spef: $(HANDOFF_DATABASE) $(HANDOFF_SOURCE_STAMP) $(HANDOFF_SDC) flow/handoff_views.tcl
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "$@: no libraries for corner $*"; exit 1; }
	$(call handoff_session,flow/handoff_views.tcl,$(HANDOFF_WORK)/timing_$*.log,$(HANDOFF_STEM)_$*.lib $(HANDOFF_STEM)_$*.spef, \
	  HANDOFF_SESSION=timing HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SDC=$(HANDOFF_SDC) \
	  HANDOFF_LIBERTY=$(HANDOFF_STEM)_$*.lib HANDOFF_SPEF=$(HANDOFF_STEM)_$*.spef)

# -----------------------------------------------------------------------------
# Constraints and timing reports per mode
# -----------------------------------------------------------------------------

# The project's constraints are read in a session of one corner, as sign-off
# reads them: setup at the slow corner, hold at the fast one. Each session
# writes its report and its side of the mode's port delays.
handoff_constraints = $(call handoff_session,flow/handoff_constraints.tcl,$(HANDOFF_WORK)/constraints_$(1)_$(2).log, \
  $(HANDOFF_WORK)/$(1)_$(2).sdc $(HANDOFF_STEM)_$(1)_$(2)_$(3).rpt, \
  HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" HANDOFF_SPEF=$(HANDOFF_STEM)_$(3).spef HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS)/$(1).sdc \
  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(3) HANDOFF_HOLD_CORNER=$(HANDOFF_HOLD_CORNER) HANDOFF_SIDE=$(4) \
  HANDOFF_PART=$(HANDOFF_WORK)/$(1)_$(2).sdc HANDOFF_REPORT=$(HANDOFF_STEM)_$(1)_$(2)_$(3).rpt)

$(HANDOFF_WORK)/%_setup.sdc $(HANDOFF_STEM)_%_setup_$(HANDOFF_SETUP_CORNER).rpt: \
    $(HANDOFF_DATABASE) $(HANDOFF_SOURCE_STAMP) $(HANDOFF_STEM)_$(HANDOFF_SETUP_CORNER).spef $(HANDOFF_CONSTRAINTS)/%.sdc \
    flow/handoff_constraints.tcl
	$(call handoff_constraints,$*,setup,$(HANDOFF_SETUP_CORNER),max)

$(HANDOFF_WORK)/%_hold.sdc $(HANDOFF_STEM)_%_hold_$(HANDOFF_HOLD_CORNER).rpt: \
    $(HANDOFF_DATABASE) $(HANDOFF_SOURCE_STAMP) $(HANDOFF_STEM)_$(HANDOFF_HOLD_CORNER).spef $(HANDOFF_CONSTRAINTS)/%.sdc \
    flow/handoff_constraints.tcl
	$(call handoff_constraints,$*,hold,$(HANDOFF_HOLD_CORNER),min)

$(HANDOFF_STEM)_%.sdc: $(HANDOFF_WORK)/%_setup.sdc $(HANDOFF_WORK)/%_hold.sdc
	cat $^ > $@

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_setup.sdc $(HANDOFF_WORK)/$(mode)_hold.sdc)

# -----------------------------------------------------------------------------
# Pin order and stack script
# -----------------------------------------------------------------------------

$(HANDOFF_STEM)_pin_order.csv: $(HANDOFF_PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/derive_stack.py: platform/derive_stack.py
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# IR drop per rail
# -----------------------------------------------------------------------------

# Feed points, memory power and supply as the sign-off configuration gives them
HANDOFF_POWER_SETTINGS := $(HANDOFF_WORK)/power_settings.tcl
HANDOFF_POWER_LIBERTY   = $(firstword $(HANDOFF_LIBS_$(HANDOFF_POWER_CORNER)))

$(HANDOFF_POWER_SETTINGS): $(HANDOFF_CONFIG) $(wildcard signoff/*.toml) scripts/handoff_ir.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_ir.py settings --config $(HANDOFF_CONFIG) --corner $(HANDOFF_POWER_CORNER) \
	  --mode $(HANDOFF_POWER_MODE) --rails $(HANDOFF_RAILS) --liberty $(HANDOFF_POWER_LIBERTY) --out $@

HANDOFF_IR_FILES := $(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_WORK)/ir_$(rail).txt $(HANDOFF_WORK)/ir_$(rail).csv)

$(HANDOFF_IR_FILES) &: $(HANDOFF_DATABASE) $(HANDOFF_SOURCE_STAMP) $(HANDOFF_STEM)_$(HANDOFF_POWER_CORNER).spef \
    $(HANDOFF_POWER_SETTINGS) $(HANDOFF_CONSTRAINTS)/$(HANDOFF_POWER_MODE).sdc flow/handoff_power.tcl
	$(call handoff_session,flow/handoff_power.tcl,$(HANDOFF_WORK)/power.log,$(HANDOFF_IR_FILES), \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(HANDOFF_POWER_CORNER))" HANDOFF_SPEF=$(HANDOFF_STEM)_$(HANDOFF_POWER_CORNER).spef \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS)/$(HANDOFF_POWER_MODE).sdc HANDOFF_POWER_SETTINGS=$(HANDOFF_POWER_SETTINGS) \
	  HANDOFF_RAILS="$(HANDOFF_RAILS)")

$(HANDOFF_STEM)_ir_%.rpt $(HANDOFF_STEM)_ir_%.png: $(HANDOFF_WORK)/ir_%.txt $(HANDOFF_WORK)/ir_%.csv $(HANDOFF_DEF) \
    $(HANDOFF_CONFIG) scripts/handoff_ir.py
	$(PYTHON) scripts/handoff_ir.py report --rail $* --top $(DESIGN_TOP) --corner $(HANDOFF_POWER_CORNER) \
	  --mode $(HANDOFF_POWER_MODE) --config $(HANDOFF_CONFIG) --database $(HANDOFF_DATABASE) --def $(HANDOFF_DEF) \
	  --summary $(HANDOFF_WORK)/ir_$*.txt --voltages $(HANDOFF_WORK)/ir_$*.csv --sources $(HANDOFF_WORK)/sources_$*.csv \
	  --liberty $(HANDOFF_POWER_LIBERTY) --report $(HANDOFF_STEM)_ir_$*.rpt --picture $(HANDOFF_STEM)_ir_$*.png

# -----------------------------------------------------------------------------
# Check of the views
# -----------------------------------------------------------------------------

# The routed DEF gives the outline only, and is read without a rule, so that
# the check runs no stage of the flow either. The constraints are read in
# sessions of the layout tool's timer on the hand-off netlist.
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --top $(DESIGN_TOP) --rtl $(HANDOFF_RTL) \
                  --def $(HANDOFF_DEF) --database $(HANDOFF_DATABASE) --constraints $(HANDOFF_CONSTRAINTS) \
                  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --rails $(HANDOFF_RAILS) \
                  --signoff-config $(HANDOFF_CONFIG) --stack-script platform/derive_stack.py \
                  --setup-corner $(HANDOFF_SETUP_CORNER) --hold-corner $(HANDOFF_HOLD_CORNER) \
                  --setup-libraries $(HANDOFF_LIBS_$(HANDOFF_SETUP_CORNER)) \
                  --hold-libraries $(HANDOFF_LIBS_$(HANDOFF_HOLD_CORNER)) \
                  --timing-tool "$(PNR_RUN)" --sdc-script scripts/check_handoff_sdc.tcl \
                  --threads $(TOOL_THREADS) --work $(HANDOFF_WORK)/check
HANDOFF_COMPARE = $(if $(HANDOFF_BY_ORDER),$(HANDOFF_COMPARE_ORDER),$(HANDOFF_COMPARE_SHAPES))
HANDOFF_COMPARE_SHAPES = $(strip $(PYTHON) scripts/compare_release.py --top $(DESIGN_TOP) --corners $(HANDOFF_CORNERS) \
                    --release $(HANDOFF_RELEASE) --previous $(HANDOFF_PREVIOUS) \
                    --previous-views $(HANDOFF_DIR_$(HANDOFF_PREVIOUS)) $(HANDOFF_COMPARE_OPTIONS_$(HANDOFF_RELEASE)))

# A release laid out anew is compared with the one before by pin order:
# signal pins by name, direction, use, layer, edge and order along the edge,
# the pin order file by edge, layer and order, the outline and obstructions
# by its own DEF, the supply pins by its own feed points, and the Liberty
# pins by name and direction.
HANDOFF_COMPARE_ORDER = $(PYTHON) scripts/check_handoff.py order --top $(DESIGN_TOP) --corners $(HANDOFF_CORNERS) \
                          --release $(HANDOFF_RELEASE) --previous $(HANDOFF_PREVIOUS) \
                          --previous-views $(HANDOFF_DIR_$(HANDOFF_PREVIOUS)) --def $(HANDOFF_DEF) \
                          --previous-def $(HANDOFF_SOURCE_$(HANDOFF_PREVIOUS)).def --feed-points $(HANDOFF_FEED_POINTS)

# The grade's grid has other M7 straps and M5 straps over the memories, so
# its supply pins are held to release 1.1's feed points instead of its
# shapes, and its obstructions on M5 to M7 may differ where they still cover
# release 1.1's.
HANDOFF_COMPARE_OPTIONS_1.2 := --feed-points signoff/power_sources.toml --free-layers M5 M6 M7

# Release 1.2.1 is compared with 1.2 by the same rules, and every view must
# equal 1.2's: byte for byte, except the timing and drop reports, which name
# their folder and hold the tool's run time, and are compared line for line
# without them.
HANDOFF_REPORTS := $(HANDOFF_TIMING_REPORTS) $(filter %.rpt,$(HANDOFF_IR_REPORTS))
HANDOFF_COMPARE_OPTIONS_1.2.1 := $(HANDOFF_COMPARE_OPTIONS_1.2) --same $(notdir $(filter-out $(HANDOFF_REPORTS),$(HANDOFF_VIEWS))) \
                                 --same-text $(notdir $(HANDOFF_REPORTS)) --variable-lines $(TOOL_RUN_LINES) \
                                 --folders $(HANDOFF_DIR) $(HANDOFF_DIR_$(HANDOFF_PREVIOUS))

HANDOFF_FAULT := $(HANDOFF_WORK)/fault
COMMA         := ,

# The previous release's abstract and Liberty views, from its own database
handoff-previous:
	@test -n "$(HANDOFF_PREVIOUS)" || { echo "$@: release $(HANDOFF_RELEASE) has no previous release"; exit 1; }
	$(MAKE) --no-print-directory HANDOFF_RELEASE=$(HANDOFF_PREVIOUS) $(HANDOFF_PREVIOUS_VIEWS)

# The comparison with the previous release runs even where the check fails.
handoff-check: handoff $(HANDOFF_RTL) $(if $(HANDOFF_PREVIOUS),handoff-previous)
	status=0; \
	$(HANDOFF_CHECK) --views $(HANDOFF_DIR) || status=1; \
	$(if $(HANDOFF_PREVIOUS),$(HANDOFF_COMPARE) --views $(HANDOFF_DIR) || status=1;) \
	exit $$status

# A fault case: its folder holds links to the views, with the case's own
# files in place of some. The check, or the command given as $(4), must
# fail, and on the line given.
define handoff_fault
	@rm -rf $(HANDOFF_FAULT)/$(1)
	@mkdir -p $(HANDOFF_FAULT)/$(1)
	@for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF_DIR))/$$(basename $$view) $(HANDOFF_FAULT)/$(1)/; done
	$(2)
	@if $(or $(4),$(HANDOFF_CHECK)) --views $(HANDOFF_FAULT)/$(1) > $(HANDOFF_FAULT)/$(1).log 2>&1; then \
	   cat $(HANDOFF_FAULT)/$(1).log; echo "$@: case $(1) passed"; exit 1; \
	 fi
	@grep "$(3)" $(HANDOFF_FAULT)/$(1).log || \
	  { cat $(HANDOFF_FAULT)/$(1).log; echo "$@: case $(1) failed, but not on '$(3)'"; exit 1; }
endef

# Supply shapes that the cases break, on the release's own grid: a VDD strap
# with the share of the VDD feed points that it carries, a VSS strap with
# its share, and a VSS feed point
HANDOFF_FAULT_VDD_STRAP  := 29
HANDOFF_FAULT_VDD_POINTS := 4 of 16
HANDOFF_FAULT_VSS_STRAP  := 14
HANDOFF_FAULT_VSS_POINTS := 4 of 20
HANDOFF_FAULT_VSS_POINT  := 14.000 2.000

ifeq ($(HANDOFF_RELEASE),1.4)
HANDOFF_FAULT_VDD_STRAP  := 21.944
HANDOFF_FAULT_VDD_POINTS := 3 of 13
HANDOFF_FAULT_VSS_STRAP  := 6.944
HANDOFF_FAULT_VSS_POINT  := 6.944 2.000
endif

# Each case replaces one view with a bad one:
#   pin_removed      the SS Liberty without one output pin
#   fast_as_slow     an FF view with the slow clock-to-output (the SS view itself)
#   database_cut     a routed database cut short
#   supply_pin_gone  a LEF whose VDD pin has lost a strap with its feed points
#   sdc_project      the project's functional SDC, which sources the helper
#   stack_edited     a stack script that differs from the project's
#   report_cut       a setup report without its summary
#   ir_picture_cut   a drop map cut short
# against the previous release's feed points, where the supply pins are
# judged by them:
#   feed_strap_moved    a LEF whose VSS strap at 14 um is 1 um east
#   feed_point_shorted  a LEF with a VDD shape over the VSS feed point at 14, 2 um
#   ack_pin_moved       a LEF with ack_valid one M5 track east
#   m3_obstruction_cut  a LEF without the M3 obstruction over the L's upper arm
# and, against the previous release:
#   lef_pin_moved        a LEF with req_valid[0] one M4 track higher
#   lef_obstruction_cut  a LEF without the M7 obstruction over the L's upper arm
#   liberty_pin_dropped  the SS Liberty without one output pin
# and, where every view must equal the previous release's:
#   view_changed         a TT SPEF with one more line
#   report_changed       a VSS drop report with one more line
# A release compared by pin order keeps none of the previous release's
# positions, so it runs these in place of the cases against the previous
# release, against its own feed points and DEF outline and the previous
# release's order:
#   feed_strap_moved     a LEF whose VSS strap at the first feed column is 1 um east
#   feed_point_shorted   a LEF with a VDD shape over the first VSS feed point
#   ack_pin_layer        a LEF with ack_valid on M4 instead of M5
#   m3_obstruction_cut   a LEF without the M3 obstruction over the L's upper arm
#   lef_pins_swapped     a LEF with req_valid[0] and req_data[0] swapped on the west edge
#   lef_obstruction_cut  a LEF without the M7 obstruction over the L's upper arm
#   liberty_pin_dropped  the SS Liberty without one output pin
#   pin_order_swapped    a pin order file with the same two pins swapped
#   lef_size_stale       a LEF with the previous release's SIZE
handoff-check-fault: handoff $(HANDOFF_RTL) $(if $(HANDOFF_PREVIOUS),handoff-previous)
	$(call handoff_fault,pin_removed,rm $(HANDOFF_FAULT)/pin_removed/$(DESIGN_TOP)_ss.lib && \
	  awk -f tests/cases/handoff_liberty_pin_removed.awk $(HANDOFF_STEM)_ss.lib \
	  > $(HANDOFF_FAULT)/pin_removed/$(DESIGN_TOP)_ss.lib,FAIL  Liberty ss pins: 1 missing (grant0_valid))
	$(call handoff_fault,fast_as_slow,ln -sfn $(abspath $(HANDOFF_STEM))_ss.lib \
	  $(HANDOFF_FAULT)/fast_as_slow/$(DESIGN_TOP)_ff.lib,FAIL  clock-to-output: [1-9][0-9]* of)
	$(call handoff_fault,database_cut,rm $(HANDOFF_FAULT)/database_cut/$(DESIGN_TOP).odb && \
	  head -c 1000000 $(HANDOFF_DATABASE) > $(HANDOFF_FAULT)/database_cut/$(DESIGN_TOP).odb,FAIL  routed database: differs from)
	$(call handoff_fault,supply_pin_gone,rm $(HANDOFF_FAULT)/supply_pin_gone/$(DESIGN_TOP).lef && \
	  awk -v x=$(HANDOFF_FAULT_VDD_STRAP) -f tests/cases/handoff_lef_strap_removed.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/supply_pin_gone/$(DESIGN_TOP).lef,FAIL  LEF supply pins: $(HANDOFF_FAULT_VDD_POINTS) VDD feed points on no M7 shape of its pin)
	$(call handoff_fault,sdc_project,ln -sfn $(abspath $(HANDOFF_CONSTRAINTS)/func.sdc) \
	  $(HANDOFF_FAULT)/sdc_project/$(DESIGN_TOP)_func.sdc,FAIL  SDC func standard: .*source)
	$(call handoff_fault,stack_edited,rm $(HANDOFF_FAULT)/stack_edited/derive_stack.py && \
	  sed 's/--top-layer/--top-metal/' platform/derive_stack.py \
	  > $(HANDOFF_FAULT)/stack_edited/derive_stack.py,FAIL  stack script: differs from platform/derive_stack.py)
	$(call handoff_fault,report_cut,rm $(HANDOFF_FAULT)/report_cut/$(DESIGN_TOP)_func_setup_$(HANDOFF_SETUP_CORNER).rpt && \
	  sed '/^==== Summary/$(COMMA)/^$$/d' $(HANDOFF_STEM)_func_setup_$(HANDOFF_SETUP_CORNER).rpt \
	  > $(HANDOFF_FAULT)/report_cut/$(DESIGN_TOP)_func_setup_$(HANDOFF_SETUP_CORNER).rpt,FAIL  timing func setup $(HANDOFF_SETUP_CORNER): no summary)
	$(call handoff_fault,ir_picture_cut,rm $(HANDOFF_FAULT)/ir_picture_cut/$(DESIGN_TOP)_ir_VDD.png && \
	  head -c 2000 $(HANDOFF_STEM)_ir_VDD.png > $(HANDOFF_FAULT)/ir_picture_cut/$(DESIGN_TOP)_ir_VDD.png,FAIL  IR VDD picture: can't be read)
ifneq ($(HANDOFF_BY_ORDER),)
	$(call handoff_fault,feed_strap_moved,rm $(HANDOFF_FAULT)/feed_strap_moved/$(DESIGN_TOP).lef && \
	  awk -v x=$(HANDOFF_FAULT_VSS_STRAP) -f tests/cases/handoff_lef_feed_strap_moved.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/feed_strap_moved/$(DESIGN_TOP).lef,FAIL  LEF supply pins: $(HANDOFF_FAULT_VSS_POINTS) VSS feed points on no M7 shape of VSS in $(HANDOFF_RELEASE),$(HANDOFF_COMPARE))
	$(call handoff_fault,feed_point_shorted,rm $(HANDOFF_FAULT)/feed_point_shorted/$(DESIGN_TOP).lef && \
	  awk -v x=$(word 1,$(HANDOFF_FAULT_VSS_POINT)) -v y=$(word 2,$(HANDOFF_FAULT_VSS_POINT)) \
	  -f tests/cases/handoff_lef_feed_point_shorted.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/feed_point_shorted/$(DESIGN_TOP).lef,FAIL  LEF supply pins: 1 of [0-9]* VSS feed points on a shape of another supply pin in $(HANDOFF_RELEASE) ($(HANDOFF_FAULT_VSS_POINT) on VDD),$(HANDOFF_COMPARE))
	$(call handoff_fault,ack_pin_layer,rm $(HANDOFF_FAULT)/ack_pin_layer/$(DESIGN_TOP).lef && \
	  awk -f tests/cases/handoff_lef_ack_pin_layer.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/ack_pin_layer/$(DESIGN_TOP).lef,FAIL  LEF pins: 1 on another layer than in $(HANDOFF_PREVIOUS) .ack_valid: M4$(COMMA) in $(HANDOFF_PREVIOUS) M5,$(HANDOFF_COMPARE))
	$(call handoff_fault,m3_obstruction_cut,rm $(HANDOFF_FAULT)/m3_obstruction_cut/$(DESIGN_TOP).lef && \
	  awk -f tests/cases/handoff_lef_m3_obstruction_removed.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/m3_obstruction_cut/$(DESIGN_TOP).lef,FAIL  LEF obstructions: the L of the DEF outline open on M3,$(HANDOFF_COMPARE))
	$(call handoff_fault,lef_pins_swapped,rm $(HANDOFF_FAULT)/lef_pins_swapped/$(DESIGN_TOP).lef && \
	  awk -f tests/cases/handoff_lef_pins_swapped.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/lef_pins_swapped/$(DESIGN_TOP).lef,FAIL  LEF pins: order along west differs from $(HANDOFF_PREVIOUS) at 2 of [0-9]* places,$(HANDOFF_COMPARE))
	$(call handoff_fault,lef_obstruction_cut,rm $(HANDOFF_FAULT)/lef_obstruction_cut/$(DESIGN_TOP).lef && \
	  awk -f tests/cases/handoff_lef_obstruction_removed.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/lef_obstruction_cut/$(DESIGN_TOP).lef,FAIL  LEF obstructions: the L of the DEF outline open on M7,$(HANDOFF_COMPARE))
	$(call handoff_fault,liberty_pin_dropped,rm $(HANDOFF_FAULT)/liberty_pin_dropped/$(DESIGN_TOP)_ss.lib && \
	  awk -f tests/cases/handoff_liberty_pin_removed.awk $(HANDOFF_STEM)_ss.lib \
	  > $(HANDOFF_FAULT)/liberty_pin_dropped/$(DESIGN_TOP)_ss.lib,FAIL  Liberty ss pins: 1 of $(HANDOFF_PREVIOUS)'s missing (grant0_valid),$(HANDOFF_COMPARE))
	$(call handoff_fault,pin_order_swapped,rm $(HANDOFF_FAULT)/pin_order_swapped/$(DESIGN_TOP)_pin_order.csv && \
	  awk -f tests/cases/handoff_pin_order_swapped.awk $(HANDOFF_STEM)_pin_order.csv \
	  > $(HANDOFF_FAULT)/pin_order_swapped/$(DESIGN_TOP)_pin_order.csv,FAIL  pin order: order along west differs from $(HANDOFF_PREVIOUS) at 2 of [0-9]* places,$(HANDOFF_COMPARE))
	$(call handoff_fault,lef_size_stale,rm $(HANDOFF_FAULT)/lef_size_stale/$(DESIGN_TOP).lef && \
	  awk -f tests/cases/handoff_lef_size_stale.awk $(HANDOFF_PREVIOUS_STEM).lef $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/lef_size_stale/$(DESIGN_TOP).lef,FAIL  LEF outline: SIZE [0-9.]* x [0-9.]* um$(COMMA) the DEF's box,$(HANDOFF_COMPARE))
	@echo "$@: all seventeen cases failed as they must"
else
ifneq ($(HANDOFF_COMPARE_OPTIONS_$(HANDOFF_RELEASE)),)
	$(call handoff_fault,feed_strap_moved,rm $(HANDOFF_FAULT)/feed_strap_moved/$(DESIGN_TOP).lef && \
	  awk -v x=$(HANDOFF_FAULT_VSS_STRAP) -f tests/cases/handoff_lef_feed_strap_moved.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/feed_strap_moved/$(DESIGN_TOP).lef,FAIL  LEF supply pins: $(HANDOFF_FAULT_VSS_POINTS) VSS feed points on no M7 shape of VSS in $(HANDOFF_RELEASE),$(HANDOFF_COMPARE))
	$(call handoff_fault,feed_point_shorted,rm $(HANDOFF_FAULT)/feed_point_shorted/$(DESIGN_TOP).lef && \
	  awk -v x=$(word 1,$(HANDOFF_FAULT_VSS_POINT)) -v y=$(word 2,$(HANDOFF_FAULT_VSS_POINT)) \
	  -f tests/cases/handoff_lef_feed_point_shorted.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/feed_point_shorted/$(DESIGN_TOP).lef,FAIL  LEF supply pins: 1 of 20 VSS feed points on a shape of another supply pin in $(HANDOFF_RELEASE) ($(HANDOFF_FAULT_VSS_POINT) on VDD),$(HANDOFF_COMPARE))
	$(call handoff_fault,ack_pin_moved,rm $(HANDOFF_FAULT)/ack_pin_moved/$(DESIGN_TOP).lef && \
	  awk -f tests/cases/handoff_lef_ack_pin_moved.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/ack_pin_moved/$(DESIGN_TOP).lef,FAIL  LEF pins: [0-9]* of [0-9]* differ from $(HANDOFF_PREVIOUS) .*ack_valid: M5 121.920 61.590 121.944 61.830 in $(HANDOFF_RELEASE),$(HANDOFF_COMPARE))
	$(call handoff_fault,m3_obstruction_cut,rm $(HANDOFF_FAULT)/m3_obstruction_cut/$(DESIGN_TOP).lef && \
	  awk -f tests/cases/handoff_lef_m3_obstruction_removed.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/m3_obstruction_cut/$(DESIGN_TOP).lef,FAIL  LEF obstructions: 1 of $(HANDOFF_PREVIOUS)'s [0-9]* missing (M3 0.000 61.830 107.892 112.320),$(HANDOFF_COMPARE))
endif
ifneq ($(HANDOFF_PREVIOUS),)
	$(call handoff_fault,lef_pin_moved,rm $(HANDOFF_FAULT)/lef_pin_moved/$(DESIGN_TOP).lef && \
	  awk -f tests/cases/handoff_lef_pin_moved.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/lef_pin_moved/$(DESIGN_TOP).lef,FAIL  LEF pins: 1 of [0-9]* differ from $(HANDOFF_PREVIOUS) .req_valid\[0\]: M4,$(HANDOFF_COMPARE))
	$(call handoff_fault,lef_obstruction_cut,rm $(HANDOFF_FAULT)/lef_obstruction_cut/$(DESIGN_TOP).lef && \
	  awk -f tests/cases/handoff_lef_obstruction_removed.awk $(HANDOFF_STEM).lef \
	  > $(HANDOFF_FAULT)/lef_obstruction_cut/$(DESIGN_TOP).lef,FAIL  LEF obstructions: 1 of $(HANDOFF_PREVIOUS)'s [0-9]* missing,$(HANDOFF_COMPARE))
	$(call handoff_fault,liberty_pin_dropped,rm $(HANDOFF_FAULT)/liberty_pin_dropped/$(DESIGN_TOP)_ss.lib && \
	  awk -f tests/cases/handoff_liberty_pin_removed.awk $(HANDOFF_STEM)_ss.lib \
	  > $(HANDOFF_FAULT)/liberty_pin_dropped/$(DESIGN_TOP)_ss.lib,FAIL  Liberty ss pins: 1 of $(HANDOFF_PREVIOUS)'s missing (grant0_valid),$(HANDOFF_COMPARE))
ifneq ($(HANDOFF_SAME),)
	$(call handoff_fault,view_changed,rm $(HANDOFF_FAULT)/view_changed/$(DESIGN_TOP)_tt.spef && \
	  { cat $(HANDOFF_STEM)_tt.spef; echo; } > $(HANDOFF_FAULT)/view_changed/$(DESIGN_TOP)_tt.spef,FAIL  views equal: 1 of [0-9]* differ from $(HANDOFF_PREVIOUS) ($(DESIGN_TOP)_tt.spef),$(HANDOFF_COMPARE))
	$(call handoff_fault,report_changed,rm $(HANDOFF_FAULT)/report_changed/$(DESIGN_TOP)_ir_VSS.rpt && \
	  { cat $(HANDOFF_STEM)_ir_VSS.rpt; echo "worst drop 0.00 mV"; } > $(HANDOFF_FAULT)/report_changed/$(DESIGN_TOP)_ir_VSS.rpt,FAIL  reports equal: 1 of [0-9]* differ from $(HANDOFF_PREVIOUS) ($(DESIGN_TOP)_ir_VSS.rpt),$(HANDOFF_COMPARE))
endif
	@echo "$@: all $(if $(HANDOFF_SAME),seventeen,$(if $(HANDOFF_COMPARE_OPTIONS_$(HANDOFF_RELEASE)),fifteen,eleven)) cases failed as they must"
else
	@echo "$@: all eight cases failed as they must"
endif
endif
