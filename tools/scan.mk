# =============================================================================
# scan.mk    Scan shift and four-state reset simulations
# =============================================================================

POPPY_SIM      := poppy sim -nospecify --timescale 1ns/1ps --threads $(TOOL_THREADS)
CELL_MODELS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MEMORY_MODEL   := sim/fakeregfile_128x64.sv

SCAN_NETLIST    = $(FLOW_RESULTS)/3_place.v
# The chains are reordered once the clock tree is built, so a placement
# netlist is checked against the order kept from the stitch.
SCAN_CHAINS     = $(FLOW_RESULTS)/$(if $(filter 3_%,$(notdir $(SCAN_NETLIST))),3_,)scan_chains.csv
SCAN_SHIFT_DIR := build/scan_shift
SCAN_FAULT_DIR := build/scan_shift_fault
XCHECK_DIR     := build/xcheck
XCHECK_FAULT   := build/xcheck_fault

.PHONY: scan-shift scan-shift-fault xcheck xcheck-fault

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

# $(1) chain file, $(2) folder. Builds the testbench and runs the simulator.
define shift_run
	rm -rf $(2)
	mkdir -p $(2)
	$(PYTHON) scripts/scan_shift_sim.py prepare --netlist $(SCAN_NETLIST) --chains $(1) \
	  --cells $(CELL_MODELS) --memory $(MEMORY_MODEL) --out $(2)
	$(POPPY_SIM) -f $(2)/files.f --top scan_shift_tb > $(2)/sim.log 2>&1 || \
	  { tail -20 $(2)/sim.log; echo "scan shift: the simulation failed, see $(2)/sim.log"; exit 1; }
endef

scan-shift: $(FLOW_STAMPS)/place.done
	$(call shift_run,$(SCAN_CHAINS),$(SCAN_SHIFT_DIR))
	$(PYTHON) scripts/scan_shift_sim.py check --chains $(SCAN_CHAINS) --log $(SCAN_SHIFT_DIR)/sim.log

# Each case must fail the check, and on the chain that it breaks.
scan-shift-fault: $(FLOW_STAMPS)/place.done
	@mkdir -p $(SCAN_FAULT_DIR)
	awk -f tests/cases/scan_chains_swapped.awk $(SCAN_CHAINS) > $(SCAN_FAULT_DIR)/swapped.csv
	$(call shift_run,$(SCAN_FAULT_DIR)/swapped.csv,$(SCAN_FAULT_DIR)/swapped)
	@if $(PYTHON) scripts/scan_shift_sim.py check --chains $(SCAN_FAULT_DIR)/swapped.csv \
	      --log $(SCAN_FAULT_DIR)/swapped/sim.log > $(SCAN_FAULT_DIR)/swapped.log 2>&1; then \
	   cat $(SCAN_FAULT_DIR)/swapped.log; echo "scan-shift-fault: two exchanged flops passed"; exit 1; \
	 fi
	@grep "chain 3 load .*: position 10[01] " $(SCAN_FAULT_DIR)/swapped.log || \
	  { cat $(SCAN_FAULT_DIR)/swapped.log; echo "scan-shift-fault: the check failed, but not on the exchanged flops"; exit 1; }
	awk -f tests/cases/scan_chains_short.awk $(SCAN_CHAINS) > $(SCAN_FAULT_DIR)/short.csv
	$(call shift_run,$(SCAN_FAULT_DIR)/short.csv,$(SCAN_FAULT_DIR)/short)
	@if $(PYTHON) scripts/scan_shift_sim.py check --chains $(SCAN_FAULT_DIR)/short.csv \
	      --log $(SCAN_FAULT_DIR)/short/sim.log > $(SCAN_FAULT_DIR)/short.log 2>&1; then \
	   cat $(SCAN_FAULT_DIR)/short.log; echo "scan-shift-fault: a chain file one flop short passed"; exit 1; \
	 fi
	@grep "chain 5 measures" $(SCAN_FAULT_DIR)/short.log || \
	  { cat $(SCAN_FAULT_DIR)/short.log; echo "scan-shift-fault: the check failed, but not on the length of chain 5"; exit 1; }
	@echo "scan-shift-fault: both cases failed as they must"

# -----------------------------------------------------------------------------
# Control outputs after reset, four states
# -----------------------------------------------------------------------------

# $(1) RTL files, $(2) folder
define xcheck_run
	$(POPPY_SIM) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MEMORY_MODEL) $(1) tests/xcheck_tb.sv \
	  --top xcheck_tb > $(2)/sim.log 2>&1
endef

xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(call xcheck_run,$(RTL_FILES),$(XCHECK_DIR)) || { cat $(XCHECK_DIR)/sim.log; exit 1; }
	cat $(XCHECK_DIR)/sim.log
	@grep -q "^xcheck: PASS" $(XCHECK_DIR)/sim.log || { echo "xcheck: no PASS line in $(XCHECK_DIR)/sim.log"; exit 1; }

# The RTL is copied twice: once with grant1_valid taken out of the reset, and
# once with the reset synchronizers' asynchronous clear put back. The check
# must fail on each, and on that output or reset level.
xcheck-fault:
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)/grant1 $(XCHECK_FAULT)/clear
	cp --parents $(RTL_FILES) $(XCHECK_FAULT)/grant1
	cp --parents $(RTL_FILES) $(XCHECK_FAULT)/clear
	patch -p1 -d $(XCHECK_FAULT)/grant1 -i $(abspath tests/cases/xcheck_grant1_valid_no_reset.patch)
	patch -p1 -d $(XCHECK_FAULT)/clear -i $(abspath tests/cases/xcheck_reset_async_clear.patch)
	@if $(call xcheck_run,$(addprefix $(XCHECK_FAULT)/grant1/,$(RTL_FILES)),$(XCHECK_FAULT)/grant1); then \
	   cat $(XCHECK_FAULT)/grant1/sim.log; echo "xcheck-fault: grant1_valid without reset passed"; exit 1; \
	 fi
	@grep "grant1_valid is x" $(XCHECK_FAULT)/grant1/sim.log || \
	  { cat $(XCHECK_FAULT)/grant1/sim.log; echo "xcheck-fault: the check failed, but not on grant1_valid"; exit 1; }
	@if $(call xcheck_run,$(addprefix $(XCHECK_FAULT)/clear/,$(RTL_FILES)),$(XCHECK_FAULT)/clear); then \
	   cat $(XCHECK_FAULT)/clear/sim.log; echo "xcheck-fault: reset synchronizers with a clear passed"; exit 1; \
	 fi
	@grep "reset level changed" $(XCHECK_FAULT)/clear/sim.log || \
	  { cat $(XCHECK_FAULT)/clear/sim.log; echo "xcheck-fault: the check failed, but not on a reset level"; exit 1; }
	@echo "xcheck-fault: both cases failed as they must"
