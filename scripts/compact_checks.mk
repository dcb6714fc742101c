# =============================================================================
# compact_checks.mk    Own checks and pictures of the compact outline
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan check of the level
# -----------------------------------------------------------------------------

# The compact layout must fail with release 1.1's band of utilization, and
# with one feed point moved off its straps onto the next node of its lattice.
.PHONY: check-floorplan-level-fault

check-floorplan-level-fault: $(FLOW_STAMPS)/place.done
	@mkdir -p $(FLOW_WORK)/fault
	@if CHECK_CONFIG=tests/cases/floorplan_band_release.mk $(call floorplan_check,$(PLACED_DEF),detail) \
	    > $(FLOW_WORK)/fault/band.log 2>&1; then \
	   cat $(FLOW_WORK)/fault/band.log; echo "$@: release 1.1's band passed"; exit 1; \
	 fi
	@grep "FAIL  utilization" $(FLOW_WORK)/fault/band.log || \
	  { cat $(FLOW_WORK)/fault/band.log; echo "$@: the check failed, but not on the utilization"; exit 1; }
	awk -f tests/cases/feed_point_off_strap.awk $(FLOW_RESULTS)/power_sources.csv > $(FLOW_WORK)/fault/power_sources_off_strap.csv
	@if CHECK_CONFIG=$(FLOW_CONFIG) CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=detail CHECK_LEFS="$(LAYOUT_LEFS)" \
	    CHECK_SOURCES=$(FLOW_WORK)/fault/power_sources_off_strap.csv \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_WORK)/fault/feed_point.log 2>&1; then \
	   cat $(FLOW_WORK)/fault/feed_point.log; echo "$@: a feed point off its straps passed"; exit 1; \
	 fi
	@grep "FAIL  feed points: .* 1 off their straps or grid {VDD [0-9.]* [0-9.]*}" $(FLOW_WORK)/fault/feed_point.log || \
	  { cat $(FLOW_WORK)/fault/feed_point.log; echo "$@: the check failed, but not on the moved feed point"; exit 1; }
	@echo "$@: both cases failed as they must"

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
