# =============================================================================
# eco2.mk    ECO 2 metal-only stage on the release 1.3 database
# =============================================================================

ECO2_VARIANT  := eco2
ECO2_RESULTS  := $(FLOW_WORK)/results/asap7_m7/injection_arbiter/$(ECO2_VARIANT)
ECO2_REPORTS  := $(FLOW_WORK)/reports/asap7_m7/injection_arbiter/$(ECO2_VARIANT)
ECO2_LOGS     := $(FLOW_WORK)/logs/asap7_m7/injection_arbiter/$(ECO2_VARIANT)
ECO2_DEF      := $(ECO2_RESULTS)/6_final.def
ECO2_TRIAL_DIR := $(FLOW_WORK)/eco2_trial

# The stage runs on the same fixed four cores as the other ECO stages.
ECO2_MAKE      = $(FLOW_MAKE) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(ECO2_VARIANT)

.PHONY: eco2-trial

# Trial mapping of ECO 2's gates onto the spares of release 1.3, with no
# edit: the spare each gate takes and its distance
eco2-trial: $(FLOW_STAMPS)/spares.done
	rm -rf $(ECO2_TRIAL_DIR)
	mkdir -p $(ECO2_TRIAL_DIR)
	$(FLOW_MAKE) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco2_trial run RUN_SCRIPT=$(abspath flow/eco2.tcl) RUN_LOG_NAME_STEM=6_0_eco2_trial \
	  ECO2_TRIAL=1 ECO2_SOURCE=$(abspath $(SPARES_RESULTS)) \
	  RESULTS_DIR=$(abspath $(ECO2_TRIAL_DIR)) REPORTS_DIR=$(abspath $(ECO2_TRIAL_DIR))
	@cat $(ECO2_TRIAL_DIR)/6_0_eco2_trial.rpt

ECO2_FILES := flow/eco2.mk flow/eco2.tcl scripts/spare_map.py flow/config.mk tools/tools.mk \
              flow/global_route_layers.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: eco2

eco2: $(FLOW_STAMPS)/eco2.done

$(FLOW_STAMPS)/eco2.inputs: flow-inputs
	$(call input_hash,$(ECO2_FILES))

# The change is made on release 1.3's routed database with its spares, and
# the flow's final steps write the database, DEF, netlist, SPEF and GDS of
# release 1.3.1 with no fill step.
$(FLOW_STAMPS)/eco2.done: $(FLOW_STAMPS)/spares.done $(FLOW_STAMPS)/eco2.inputs
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	mkdir -p $(ECO2_RESULTS)
	cp $(SPARES_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_MAKE) run RUN_SCRIPT=$(abspath flow/eco2.tcl) RUN_LOG_NAME_STEM=6_0_eco2 \
	  ECO2_SOURCE=$(abspath $(SPARES_RESULTS)) ECO2_CHAINS=$(abspath $(SPARES_RESULTS)/scan_chains.csv) \
	  ECO_CONSTRAINTS=$(abspath constraints) ECO_HOLD_CONSTRAINTS=$(abspath $(ECO_WORK))
	$(ECO2_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(ECO2_DEF) \
	  IMAGE_FILE=$(FLOW_WORK)/injection_arbiter_eco2.png $(OPENROAD) -no_init -exit flow/save_image.tcl
	$(PYTHON_EXE) scripts/spare_map.py --def $(ECO2_DEF) --used $(ECO2_RESULTS)/6_0_eco2.csv --nets '^eco2_net_' \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))) --out $(FLOW_WORK)/injection_arbiter_eco2_map.png
	touch $@
