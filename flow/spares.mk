# =============================================================================
# spares.mk    Spare cell stage on the release 1.1 database (release 1.3)
# =============================================================================

SPARES_VARIANT := spares
SPARES_RESULTS := $(FLOW_WORK)/results/asap7_m7/injection_arbiter/$(SPARES_VARIANT)
SPARES_REPORTS := $(FLOW_WORK)/reports/asap7_m7/injection_arbiter/$(SPARES_VARIANT)
SPARES_LOGS    := $(FLOW_WORK)/logs/asap7_m7/injection_arbiter/$(SPARES_VARIANT)
SPARES_DEF     := $(SPARES_RESULTS)/6_final.def
SPARES_IMAGE   := $(FLOW_WORK)/injection_arbiter_spares.png
SPARES_MAP     := $(FLOW_WORK)/injection_arbiter_spares_map.png

# The stage runs on the same fixed four cores as the ECO stages.
SPARES_MAKE     = $(FLOW_MAKE) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(SPARES_VARIANT)

# Cluster grid: the pitch over the configuration access path, the counters
# and the grant valid registers, twice that elsewhere. Sites keep 2 um from
# the memory halos, the pin channels and the core edge.
SPARES_MIX          := flow/spare_mix.csv
SPARES_DENSE_PITCH  := 12.5
SPARES_KEEP_OUT     := 2.0
SPARES_SEARCH_STEP  := 0.5

# The scan enable buffer of the grant counters met its slew limit by 0.3 ps
# in release 1.1, and the wires of the spares beside it took that margin.
# A change in metal could not size it later.
SPARES_SIZE_UP      := rebuffer2988 BUFx5_ASAP7_75t_R

SPARES_FILES := flow/spares.mk flow/spares.tcl $(SPARES_MIX) scripts/spare_map.py flow/config.mk tools/tools.mk \
                flow/global_route_layers.tcl

.PHONY: spares

spares: $(FLOW_STAMPS)/spares.done

$(FLOW_STAMPS)/spares.inputs: flow-inputs
	$(call input_hash,$(SPARES_FILES))

# The final steps of the flow write the database, DEF, netlist, SPEF and GDS
# of release 1.3 from the filled database, with release 1.1's constraints.
$(FLOW_STAMPS)/spares.done: $(FLOW_STAMPS)/eco1.done $(FLOW_STAMPS)/spares.inputs
	rm -rf $(SPARES_RESULTS) $(SPARES_REPORTS) $(SPARES_LOGS)
	mkdir -p $(SPARES_RESULTS)
	cp $(ECO1_RESULTS)/6_final.sdc $(SPARES_RESULTS)/5_route.sdc
	$(SPARES_MAKE) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=6_0_spares \
	  SPARES_SOURCE=$(abspath $(ECO1_RESULTS)) SPARES_MIX=$(abspath $(SPARES_MIX)) \
	  SPARES_DENSE_PITCH=$(SPARES_DENSE_PITCH) SPARES_KEEP_OUT=$(SPARES_KEEP_OUT) SPARES_SEARCH_STEP=$(SPARES_SEARCH_STEP) \
	  SPARES_SIZE_UP="$(SPARES_SIZE_UP)"
	cp $(ECO1_RESULTS)/scan_chains.csv $(SPARES_RESULTS)/scan_chains.csv
	$(SPARES_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(SPARES_DEF) \
	  IMAGE_FILE=$(SPARES_IMAGE) $(OPENROAD) -no_init -exit flow/save_image.tcl
	$(PYTHON_EXE) scripts/spare_map.py --def $(SPARES_DEF) \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))) --out $(SPARES_MAP)
	touch $@
