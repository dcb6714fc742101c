# =============================================================================
# flow.mk    Floorplan to final layout stages and floorplan checks
# =============================================================================

OPENROAD       ?= openroad
EARLY_CONFIG   ?= signoff/injection_arbiter.toml
EARLY_OUT      ?= build/signoff/early_place

# Floorplan scripts of a level beyond the release's (the compact outline's)
FLOW_FLOORPLAN_EXTRA ?=

FLOW_WORK      ?= build/flow
FLOW_RESULTS   ?= $(FLOW_WORK)/results/asap7_m7/injection_arbiter/base
FLOW_STAMPS    := $(FLOW_WORK)/stamps
PLACE_IMAGE    := $(FLOW_WORK)/injection_arbiter_place.png
FINAL_IMAGE    := $(FLOW_WORK)/injection_arbiter_final.png
GP_DEF         := $(FLOW_RESULTS)/3_3_place_gp.def
PLACED_DEF     := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_3_place_gp.v
FINAL_DEF      := $(FLOW_RESULTS)/6_final.def
ECO_VARIANT    := eco
ECO_RESULTS    := $(FLOW_WORK)/results/asap7_m7/injection_arbiter/$(ECO_VARIANT)
ECO_REPORTS    := $(FLOW_WORK)/reports/asap7_m7/injection_arbiter/$(ECO_VARIANT)
ECO_LOGS       := $(FLOW_WORK)/logs/asap7_m7/injection_arbiter/$(ECO_VARIANT)
ECO_IMAGE      := $(FLOW_WORK)/injection_arbiter_eco.png
ECO_DEF        := $(ECO_RESULTS)/6_final.def

# Clock tree, routing and the final stage run on eight cores.
LAYOUT_CORES   := 8
LAYOUT_MAKE     = $(FLOW_MAKE) NUM_CORES=$(LAYOUT_CORES)

# The ECO runs on a fixed four cores whatever the machine, so that a rerun
# of the stage repeats its result exactly.
ECO_CORES      := 4
ECO_MAKE        = $(FLOW_MAKE) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(ECO_VARIANT)

LAYOUT_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

FLOORPLAN_FILES := $(FLOW_CONFIG) flow/outline.tcl flow/footprint.tcl flow/pins.tcl flow/scan_swap.tcl \
                   flow/memories.tcl $(FLOW_GRID) flow/feed_points.tcl $(FLOW_FLOORPLAN_EXTRA) \
                   $(SYNTH_NETLIST) $(SYNTH_SDC) \
                   $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl
PLACE_GP_FILES  := $(FLOW_CONFIG) flow/global_place_outputs.tcl flow/scan_stitch.tcl $(FLOW_PLACE_GP_EXTRA)
PLACE_FILES     := $(FLOW_CONFIG) flow/detail_place_outputs.tcl flow/timing_report.tcl flow/save_image.tcl
CTS_FILES       := $(FLOW_CONFIG) flow/clock_tree_prepare.tcl flow/clock_tree_repair.tcl flow/scan_reorder.tcl \
                   flow/timing_report.tcl
GRT_FILES       := $(FLOW_CONFIG) flow/global_route_layers.tcl flow/global_route_outputs.tcl flow/timing_report.tcl
ROUTE_FILES     := $(FLOW_CONFIG)
FINAL_FILES     := $(FLOW_CONFIG) flow/final_report_outputs.tcl flow/timing_report.tcl flow/save_image.tcl
ECO_FILES       := $(FLOW_CONFIG) tools/tools.mk flow/eco.tcl flow/handoff_constraints.tcl flow/global_route_layers.tcl $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc \
                   flow/final_report_outputs.tcl flow/timing_report.tcl flow/save_image.tcl

.PHONY: floorplan place-gp place cts global-route route final eco check-floorplan check-floorplan-gp \
        check-floorplan-fault check-floorplan-fault-gp early flow-inputs clean-flow

floorplan:    $(FLOW_STAMPS)/floorplan.done
place-gp:     $(FLOW_STAMPS)/place_gp.done
place:        $(FLOW_STAMPS)/place.done
cts:          $(FLOW_STAMPS)/cts.done
global-route: $(FLOW_STAMPS)/global_route.done
route:        $(FLOW_STAMPS)/route.done
final:        $(FLOW_STAMPS)/final.done
eco:          $(FLOW_STAMPS)/eco.done

# -----------------------------------------------------------------------------
# Input stamps
# -----------------------------------------------------------------------------

# Each stamp holds a hash of its stage's inputs and of the command that runs
# the flow. It is replaced only when that hash changes, so a fresh checkout
# with an older build folder runs a stage again only if an input really did.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(FLOW_MAKE)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

flow-inputs:

$(FLOW_STAMPS)/floorplan.inputs: flow-inputs $(SYNTH_NETLIST) $(SYNTH_SDC) $(PLATFORM_DIR)/config.mk
	$(call input_hash,$(FLOORPLAN_FILES))

$(FLOW_STAMPS)/place_gp.inputs: flow-inputs
	$(call input_hash,$(PLACE_GP_FILES))

$(FLOW_STAMPS)/place.inputs: flow-inputs
	$(call input_hash,$(PLACE_FILES))

$(FLOW_STAMPS)/cts.inputs: flow-inputs
	$(call input_hash,$(CTS_FILES))

$(FLOW_STAMPS)/global_route.inputs: flow-inputs
	$(call input_hash,$(GRT_FILES))

$(FLOW_STAMPS)/route.inputs: flow-inputs
	$(call input_hash,$(ROUTE_FILES))

$(FLOW_STAMPS)/final.inputs: flow-inputs
	$(call input_hash,$(FINAL_FILES))

$(FLOW_STAMPS)/eco.inputs: flow-inputs
	$(call input_hash,$(ECO_FILES))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# The stamps decide when a stage runs, so the flow's own steps are called
# unconditionally and never judge by file dates.
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.inputs
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	$(FLOW_MAKE) do-1_synth do-floorplan
	touch $@

$(FLOW_STAMPS)/place_gp.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place_gp.inputs
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(GP_DEF) $(PLACED_NETLIST): $(FLOW_STAMPS)/place_gp.done
	@test -s $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place_gp.done $(FLOW_STAMPS)/place.inputs
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.*
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(PLACED_DEF) \
	  IMAGE_FILE=$(PLACE_IMAGE) $(OPENROAD) -no_init -exit flow/save_image.tcl
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/cts.inputs
	rm -f $(FLOW_RESULTS)/4_*
	$(LAYOUT_MAKE) do-4_1_cts do-4_cts
	touch $@

$(FLOW_STAMPS)/global_route.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/global_route.inputs
	rm -f $(FLOW_RESULTS)/5_*
	$(LAYOUT_MAKE) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/global_route.done $(FLOW_STAMPS)/route.inputs
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The final DEF is written by the same tool as the database, and the picture
# is drawn from it.
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/final.inputs
	rm -f $(FLOW_RESULTS)/6_*
	$(LAYOUT_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(FINAL_DEF) \
	  IMAGE_FILE=$(FINAL_IMAGE) $(OPENROAD) -no_init -exit flow/save_image.tcl
	touch $@

# -----------------------------------------------------------------------------
# ECO on the routed block
# -----------------------------------------------------------------------------

# Hold constraints of the ECO
# The port budgets count from a reference register that the constraints
# choose over every corner loaded in the session, while sign-off loads one
# corner at a time. The ECO therefore times hold on the constraints written
# as plain numbers from the routed block, in a session of one corner each, as
# for the hand-off: $(1) the mode, $(2) setup or hold, $(3) the corner,
# $(4) max or min.
ECO_WORK := $(FLOW_WORK)/eco_constraints

eco_hold_constraints = mkdir -p $(ECO_WORK) && \
  HANDOFF_DATABASE=$(FLOW_RESULTS)/6_final.odb HANDOFF_THREADS=$(ECO_CORES) HANDOFF_WORK=$(ECO_WORK) \
  HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef \
  HANDOFF_CONSTRAINTS=$(CONSTRAINTS_DIR)/$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(3) HANDOFF_HOLD_CORNER=ff \
  HANDOFF_SIDE=$(4) HANDOFF_PART=$(ECO_WORK)/$(1)_$(2).sdc HANDOFF_REPORT=$(ECO_WORK)/$(1)_$(2)_$(3).rpt \
  $(PNR_RUN) flow/handoff_constraints.tcl > $(ECO_WORK)/$(1)_$(2).log 2>&1

# The ECO writes 6_1_fill.odb of its own variant, from which the flow's final
# steps write the database, DEF, netlist, SPEF and GDS as for the base. The
# flow copies its SDC from the routed stage, so the base's final SDC stands
# in for that stage's.
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/final.done $(FLOW_STAMPS)/eco.inputs
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(foreach mode,func shift,$(call eco_hold_constraints,$(mode),setup,ss,max) && \
	  $(call eco_hold_constraints,$(mode),hold,ff,min) && \
	  cat $(ECO_WORK)/$(mode)_setup.sdc $(ECO_WORK)/$(mode)_hold.sdc > $(ECO_WORK)/$(mode).sdc &&) true
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(abspath $(FLOW_RESULTS)) ECO_CONSTRAINTS=$(abspath $(CONSTRAINTS_DIR)) \
	  ECO_HOLD_CONSTRAINTS=$(abspath $(ECO_WORK)) ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)"
	$(ECO_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(ECO_DEF) \
	  IMAGE_FILE=$(ECO_IMAGE) $(OPENROAD) -no_init -exit flow/save_image.tcl
	touch $@

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

# The check of a DEF: $(1) the DEF, $(2) its stage (global or detail)
floorplan_check = CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_LEFS="$(LAYOUT_LEFS)" \
                  CHECK_SOURCES=$(FLOW_RESULTS)/power_sources.csv \
                  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Each case must make the check fail, and on the item that it breaks.
define floorplan_fault
	@mkdir -p $(FLOW_WORK)/fault
	@if CHECK_CONFIG=$(FLOW_CONFIG) CHECK_CASE=tests/cases/floorplan_grant_pin_west.tcl \
	    $(call floorplan_check,$(1),$(2)) > $(FLOW_WORK)/fault/pin_$(2).log 2>&1; then \
	   cat $(FLOW_WORK)/fault/pin_$(2).log; echo "$@: a grant pin on the west edge passed"; exit 1; \
	 fi
	@grep "FAIL  pin sides" $(FLOW_WORK)/fault/pin_$(2).log || \
	  { cat $(FLOW_WORK)/fault/pin_$(2).log; echo "$@: the check failed, but not on the pin sides"; exit 1; }
	@if CHECK_CONFIG=tests/cases/floorplan_top_layer_m8.mk \
	    $(call floorplan_check,$(1),$(2)) > $(FLOW_WORK)/fault/layer_$(2).log 2>&1; then \
	   cat $(FLOW_WORK)/fault/layer_$(2).log; echo "$@: MAX_ROUTING_LAYER = M8 passed"; exit 1; \
	 fi
	@grep "FAIL  MAX_ROUTING_LAYER" $(FLOW_WORK)/fault/layer_$(2).log || \
	  { cat $(FLOW_WORK)/fault/layer_$(2).log; echo "$@: the check failed, but not on the top layer"; exit 1; }
	@echo "$@: both cases failed as they must"
endef

check-floorplan: $(FLOW_STAMPS)/place.done
	CHECK_CONFIG=$(FLOW_CONFIG) $(call floorplan_check,$(PLACED_DEF),detail)

check-floorplan-gp: $(FLOW_STAMPS)/place_gp.done
	CHECK_CONFIG=$(FLOW_CONFIG) $(call floorplan_check,$(GP_DEF),global)

check-floorplan-fault: $(FLOW_STAMPS)/place.done
	$(call floorplan_fault,$(PLACED_DEF),detail)

check-floorplan-fault-gp: $(FLOW_STAMPS)/place_gp.done
	$(call floorplan_fault,$(GP_DEF),global)

# -----------------------------------------------------------------------------
# Early sign-off on the placed DEF
# -----------------------------------------------------------------------------

early: $(FLOW_STAMPS)/place_gp.done
	signoff run $(EARLY_CONFIG) -j 4 --early $(GP_DEF) --out $(EARLY_OUT)

clean-flow:
	rm -rf $(FLOW_WORK)
