# =============================================================================
# eco1.mk    ECO 1 layout stage on the release 1.0 database
# =============================================================================

ECO1_VARIANT  := eco1
ECO1_RESULTS  := $(FLOW_WORK)/results/asap7_m7/injection_arbiter/$(ECO1_VARIANT)
ECO1_REPORTS  := $(FLOW_WORK)/reports/asap7_m7/injection_arbiter/$(ECO1_VARIANT)
ECO1_LOGS     := $(FLOW_WORK)/logs/asap7_m7/injection_arbiter/$(ECO1_VARIANT)
ECO1_DEF      := $(ECO1_RESULTS)/6_final.def
ECO1_IMAGE    := $(FLOW_WORK)/injection_arbiter_eco1.png
ECO1_CELLS_IMAGE := $(FLOW_WORK)/injection_arbiter_eco1_cells.png
ECO1_CONES    := $(ECO1_RESULTS)/eco1_cones.txt

# The ECO runs on the same fixed four cores as the release's ECO stage.
ECO1_MAKE      = $(FLOW_MAKE) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(ECO1_VARIANT)

# The new counters' gated clock gets one buffer per counter, the cell that
# the clock tree gave each counter of the release.
ECO1_CLOCK_BUFFER := BUFx6f_ASAP7_75t_L

# Setup is repaired 10 ps beyond the margin. The first run's counter paths
# read up to 7 ps worse after the final extraction than in the repair.
ECO1_SETUP_GUARD  := 10

ECO1_FILES := flow/eco1.mk flow/eco1_cones.tcl flow/eco1.tcl scripts/eco_picture.py flow/config.mk tools/tools.mk tools/eco1.mk \
              flow/global_route_layers.tcl constraints/func.sdc constraints/shift.sdc \
              $(ECO1_SYNTH_NETLIST)

.PHONY: eco1

eco1: $(FLOW_STAMPS)/eco1.done

$(FLOW_STAMPS)/eco1.inputs: flow-inputs $(ECO1_SYNTH_NETLIST)
	$(call input_hash,$(ECO1_FILES))

# The release's ECO stage gives the start database, its chain file and the
# hold constraints written as plain numbers. The flow's final steps then
# write the database, DEF, netlist, SPEF and GDS of ECO 1.
$(FLOW_STAMPS)/eco1.done: $(FLOW_STAMPS)/eco.done $(FLOW_STAMPS)/eco1.inputs
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_MAKE) run RUN_SCRIPT=$(abspath flow/eco1_cones.tcl) RUN_LOG_NAME_STEM=6_0_eco1_cones \
	  ECO1_NETLIST=$(abspath $(ECO1_SYNTH_NETLIST)) ECO1_RELEASED_NETLIST=$(abspath $(ECO_RESULTS)/6_final.v) \
	  ECO1_CONES=$(abspath $(ECO1_CONES))
	$(ECO1_MAKE) run RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco1 \
	  ECO1_SOURCE=$(abspath $(ECO_RESULTS)) ECO1_CONES=$(abspath $(ECO1_CONES)) \
	  ECO1_CHAINS=$(abspath $(FLOW_RESULTS)/scan_chains.csv) ECO1_CLOCK_BUFFER=$(ECO1_CLOCK_BUFFER) ECO1_SETUP_GUARD=$(ECO1_SETUP_GUARD) \
	  ECO_CONSTRAINTS=$(abspath constraints) ECO_HOLD_CONSTRAINTS=$(abspath $(ECO_WORK)) \
	  ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)"
	$(ECO1_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(ECO1_DEF) \
	  IMAGE_FILE=$(ECO1_IMAGE) $(OPENROAD) -no_init -exit flow/save_image.tcl
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO1_DEF) --start $(ECO_DEF) \
	  --lef $(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS)) --out $(ECO1_CELLS_IMAGE)
	touch $@
