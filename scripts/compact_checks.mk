# =============================================================================
# compact_checks.mk    Own checks and pictures of the compact outline
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan check of the level
# -----------------------------------------------------------------------------

# The compact layout must fail with release 1.1's band of utilization, and
# with one feed point moved off its straps onto the next node of its lattice.
.PHONY: check-floorplan-level-fault check-floorplan-level-fault-gp

# $(1) the DEF, $(2) its stage (global or detail)
define floorplan_level_fault
	@mkdir -p $(FLOW_WORK)/fault
	@if CHECK_CONFIG=tests/cases/floorplan_band_release.mk $(call floorplan_check,$(1),$(2)) \
	    > $(FLOW_WORK)/fault/band_$(2).log 2>&1; then \
	   cat $(FLOW_WORK)/fault/band_$(2).log; echo "$@: release 1.1's band passed"; exit 1; \
	 fi
	@grep "FAIL  utilization" $(FLOW_WORK)/fault/band_$(2).log || \
	  { cat $(FLOW_WORK)/fault/band_$(2).log; echo "$@: the check failed, but not on the utilization"; exit 1; }
	awk -f tests/cases/feed_point_off_strap.awk $(FLOW_RESULTS)/power_sources.csv > $(FLOW_WORK)/fault/power_sources_off_strap.csv
	@if CHECK_CONFIG=$(FLOW_CONFIG) CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_LEFS="$(LAYOUT_LEFS)" \
	    CHECK_SOURCES=$(FLOW_WORK)/fault/power_sources_off_strap.csv \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_WORK)/fault/feed_point_$(2).log 2>&1; then \
	   cat $(FLOW_WORK)/fault/feed_point_$(2).log; echo "$@: a feed point off its straps passed"; exit 1; \
	 fi
	@grep "FAIL  feed points: .* 1 off their straps or grid {VDD [0-9.]* [0-9.]*}" $(FLOW_WORK)/fault/feed_point_$(2).log || \
	  { cat $(FLOW_WORK)/fault/feed_point_$(2).log; echo "$@: the check failed, but not on the moved feed point"; exit 1; }
	@echo "$@: both cases failed as they must"
endef

check-floorplan-level-fault: $(FLOW_STAMPS)/place.done
	$(call floorplan_level_fault,$(PLACED_DEF),detail)

check-floorplan-level-fault-gp: $(FLOW_STAMPS)/place_gp.done
	$(call floorplan_level_fault,$(GP_DEF),global)

# -----------------------------------------------------------------------------
# Feed points of the level
# -----------------------------------------------------------------------------

# The level's own feed-point file for sign-off, as its floorplan writes them.
# The five earlier levels keep signoff/power_sources.toml.
COMPACT_SOURCES        := signoff/power_sources_compact.toml
COMPACT_SOURCES_HEADER := 7

.PHONY: power-sources-compact power-sources-check-compact

power-sources-compact: compact-floorplan
	{ head -$(COMPACT_SOURCES_HEADER) $(COMPACT_SOURCES); cat $(COMPACT_RESULTS)/power_sources.toml; } \
	  > $(BUILD)/power_sources_compact.toml
	mv $(BUILD)/power_sources_compact.toml $(COMPACT_SOURCES)

power-sources-check-compact: compact-floorplan
	tail -n +$$(($(COMPACT_SOURCES_HEADER) + 1)) $(COMPACT_SOURCES) | cmp - $(COMPACT_RESULTS)/power_sources.toml || \
	  { echo "$@: $(COMPACT_SOURCES) is not the compact floorplan's; run make power-sources-compact"; exit 1; }
	@echo "$@: the committed feed points are the compact floorplan's"

# -----------------------------------------------------------------------------
# Worst placed setup slack by unit
# -----------------------------------------------------------------------------

# For the trial's comparison with release 1.1 at the same stage:
# make unit-slack, and make compact-unit-slack.
.PHONY: unit-slack

unit-slack: $(FLOW_STAMPS)/place.done
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/unit_slack.tcl) RUN_LOG_NAME_STEM=unit_slack \
	  UNIT_STAGE=3_place UNIT_REPORT=$(abspath $(FLOW_WORK))/unit_slack_3_place.txt
	cat $(FLOW_WORK)/unit_slack_3_place.txt

# -----------------------------------------------------------------------------
# Placement density and global-route overflow map
# -----------------------------------------------------------------------------

# make density-map draws release 1.1's placement, make compact-density-map
# the compact outline's.
DENSITY_IMAGE := $(FLOW_WORK)/injection_arbiter_density.png

.PHONY: density-map

density-map: $(FLOW_STAMPS)/global_route.done
	$(PYTHON_EXE) scripts/density_map.py --def $(PLACED_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --congestion $(FLOW_WORK)/reports/asap7_m7/injection_arbiter/base/congestion.rpt \
	  --title "injection_arbiter $(notdir $(FLOW_CONFIG:.mk=)), 3_place" --out $(DENSITY_IMAGE)

# The compare must fail on a copy of the committed file with one VDD point
# moved a feed pitch north.
.PHONY: power-sources-check-compact-fault

power-sources-check-compact-fault: compact-floorplan
	@mkdir -p $(BUILD)/compact_fault
	sed '0,/\["M7", \([0-9.]*\), 17.000\]/s//["M7", \1, 47.000]/' $(COMPACT_SOURCES) > $(BUILD)/compact_fault/power_sources_moved.toml
	@if tail -n +$$(($(COMPACT_SOURCES_HEADER) + 1)) $(BUILD)/compact_fault/power_sources_moved.toml | \
	    cmp -s - $(COMPACT_RESULTS)/power_sources.toml; then \
	   echo "$@: a moved feed point passed"; exit 1; \
	 fi
	@echo "$@: the moved feed point failed as it must"

# -----------------------------------------------------------------------------
# Pin order against release 1.3.1
# -----------------------------------------------------------------------------

# Each pin by the die edge that it lies on, the notch's two inner edges
# included, in order along it. It stands in for sign-off's frozen pin order,
# which splits the notch's lower edge between the bounding box's top and
# right sides.
PIN_ORDER_START ?= $(ECO2_DEF)
PIN_ORDER_FINAL ?= $(COMPACT_DEF)
PIN_ORDER_CHECK  = $(PYTHON) scripts/check_pin_order.py --start $(PIN_ORDER_START)

.PHONY: check-pin-order check-pin-order-fault

check-pin-order:
	$(PIN_ORDER_CHECK) --final $(PIN_ORDER_FINAL)

check-pin-order-fault:
	@mkdir -p $(BUILD)/compact_fault
	awk -f tests/cases/pin_order_swapped.awk $(PIN_ORDER_FINAL) $(PIN_ORDER_FINAL) > $(BUILD)/compact_fault/pins_swapped.def
	sed '/^    - grant0_valid /,/;$$/s/+ LAYER M4 /+ LAYER M6 /' $(PIN_ORDER_FINAL) > $(BUILD)/compact_fault/pin_layer.def
	$(call expect_failure,pins_swapped,$(PIN_ORDER_CHECK) --final $(BUILD)/compact_fault/pins_swapped.def,FAIL  inner level 0: 31 pins .*ack_dest.5. -> ack_dest.6.)
	$(call expect_failure,pin_layer,$(PIN_ORDER_CHECK) --final $(BUILD)/compact_fault/pin_layer.def,FAIL  inner upright 0: 82 pins)
	@echo "$@: both cases failed as they must"
