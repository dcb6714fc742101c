# =============================================================================
# compact.mk    Layout flow of the compact outline (release 1.4)
# =============================================================================

# Release 1.3.1's function (ECO 2's patched RTL) laid out anew from RTL in 85%
# of release 1.1's area, with the release's rules, in a build folder of its
# own: synthesis, floorplan, grid, pins, placement, scan, clock tree, routing,
# the post-route repair (the release's ECO stage) and the spares before the
# final fill. The released files and databases are never touched by it.
COMPACT_DIR         := build/compact
COMPACT_CFG         := signoff/injection_arbiter_compact.toml
COMPACT_RELEASE_DEF := $(GP_DEF)
COMPACT_PIN_ORDER   := $(FLOW_RESULTS)/pin_order.csv
COMPACT_FLOW_VARS    = FLOW_WORK=$(COMPACT_DIR)/flow SYNTH_DIR=$(COMPACT_DIR)/synth EQ_DIR=$(COMPACT_DIR)/equivalence \
                       TARGETS_DIR=$(COMPACT_DIR)/targets SCAN_SHIFT_DIR=$(COMPACT_DIR)/scan_shift \
                       EARLY_CONFIG=$(COMPACT_CFG) EARLY_OUT=build/signoff/compact_early_place \
                       FLOW_CONFIG=flow/config_compact.mk FLOW_GRID=flow/pdn_compact.tcl \
                       FLOW_FLOORPLAN_EXTRA="flow/outline_compact.tcl flow/footprint_compact.tcl flow/scan_pins_compact.tcl $(COMPACT_RELEASE_DEF) $(COMPACT_PIN_ORDER)" \
                       FLOW_PLACE_GP_EXTRA="flow/global_place_outputs_compact.tcl" \
                       RTL_FILES="$(ECO2_RTL_FILES)"
COMPACT_MAKE         = $(MAKE) --no-print-directory $(COMPACT_FLOW_VARS)

COMPACT_RESULTS := $(COMPACT_DIR)/flow/results/asap7_m7/injection_arbiter/base
COMPACT_ECO     := $(COMPACT_DIR)/flow/results/asap7_m7/injection_arbiter/eco
COMPACT_FINAL   := $(COMPACT_DIR)/flow/results/asap7_m7/injection_arbiter/spares
COMPACT_DEF     := $(COMPACT_FINAL)/6_final.def

.PHONY: compact

compact: compact-spares-after-repair

# Any flow target of the release, on the compact outline: compact-synth,
# compact-floorplan, compact-place-gp, compact-global-route, compact-eco,
# compact-check-floorplan and so on. The floorplan reads release 1.1's
# memory row and release 1.3.1's pin order from the release's placement.
compact-%: eco2-sources $(FLOW_STAMPS)/place_gp.done
	$(COMPACT_MAKE) $*

# -----------------------------------------------------------------------------
# Spares after the post-route repair, before the final fill
# -----------------------------------------------------------------------------

# The spares stage of release 1.3 on this level's repaired database: the
# stage takes the repair's fill out, places the clusters by the release's
# rule and grid, with the pin channels that hold configuration registers
# open to them (Specification, section Compact outline, Spares), routes the
# ties and fills again. No release cell is sized here.
SPARES_AFTER_REPAIR_FILES := flow/compact.mk flow/spares.tcl $(SPARES_MIX) scripts/spare_map.py $(FLOW_CONFIG) \
                             tools/tools.mk flow/global_route_layers.tcl

.PHONY: spares-after-repair

spares-after-repair: $(FLOW_STAMPS)/spares_after_repair.done

$(FLOW_STAMPS)/spares_after_repair.inputs: flow-inputs
	$(call input_hash,$(SPARES_AFTER_REPAIR_FILES))

$(FLOW_STAMPS)/spares_after_repair.done: $(FLOW_STAMPS)/eco.done $(FLOW_STAMPS)/spares_after_repair.inputs
	rm -rf $(SPARES_RESULTS) $(SPARES_REPORTS) $(SPARES_LOGS)
	mkdir -p $(SPARES_RESULTS)
	cp $(ECO_RESULTS)/6_final.sdc $(SPARES_RESULTS)/5_route.sdc
	$(SPARES_MAKE) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=6_0_spares \
	  SPARES_SOURCE=$(abspath $(ECO_RESULTS)) SPARES_MIX=$(abspath $(SPARES_MIX)) \
	  SPARES_DENSE_PITCH=$(SPARES_DENSE_PITCH) SPARES_KEEP_OUT=$(SPARES_KEEP_OUT) SPARES_SEARCH_STEP=$(SPARES_SEARCH_STEP) \
	  SPARES_SIZE_UP="" SPARES_CONFIG_CHANNELS=1
	cp $(FLOW_RESULTS)/scan_chains.csv $(SPARES_RESULTS)/scan_chains.csv
	$(SPARES_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(SPARES_DEF) \
	  IMAGE_FILE=$(SPARES_IMAGE) $(OPENROAD) -no_init -exit flow/save_image.tcl
	$(PYTHON_EXE) scripts/spare_map.py --def $(SPARES_DEF) \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))) --out $(SPARES_MAP)
	touch $@
