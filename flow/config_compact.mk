# =============================================================================
# config_compact.mk    Layout flow settings of the compact outline (release 1.4)
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR      = $(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Design and platform
# -----------------------------------------------------------------------------

export DESIGN_NAME         = injection_arbiter
export PLATFORM            = asap7
export PLATFORM_DIR       ?= $(PROJECT_DIR)/build/platform/asap7_m7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/compact/synth/injection_arbiter.v
export SDC_FILE           ?= $(PROJECT_DIR)/build/compact/synth/injection_arbiter.sdc
export NUM_CORES           = 4

export ASAP7_USE_VT        = RVT LVT SLVT
export ADDITIONAL_LEFS     = $(KIT_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS     = $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY     = fake.*

# The memory has one typical view, which both corners read.
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The area sets the outline. The memory row is release 1.1's, centred, and
# the scan pins take release 1.3.1's order, carried over from its floorplan
# DEF and pin order file, which the grid's proposed origin reads too.
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/outline_compact.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/footprint_compact.tcl
export COMPACT_RELEASE_DEF ?= $(PROJECT_DIR)/build/flow/results/asap7_m7/injection_arbiter/base/3_3_place_gp.def
export COMPACT_PIN_ORDER   ?= $(PROJECT_DIR)/build/flow/results/asap7_m7/injection_arbiter/base/pin_order.csv
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn_compact.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/feed_points.tcl

# The floorplan check's band of utilization for this level, at the start and
# after placement (Specification, section Compact outline, Utilization)
export FLOORPLAN_UTILIZATION_BAND = 0.56 0.68

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The cells take about 59% of the rows outside the memories and their
# halos, against release 1.1's 47%. The placer's target keeps release 1.1's
# headroom of about 11 points over that (Specification, section Compact
# outline, Flow settings).
export PLACE_DENSITY          = 0.70
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/global_place_outputs_compact.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/detail_place_outputs.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# LVT buffers gave the tree a fifth less insertion delay than RVT ones, and
# with it less of the derate between launch and capture.
export CTS_BUF_LIST           = $(foreach size,2 3 4 4f 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_tree_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/clock_tree_repair.tcl

# Timing is repaired in POST_CTS_TCL, once the SDC has been read again on the
# built tree, because the port budgets count from its mean arrival. The flow
# drops SDC_FILE after the floorplan, so the hook takes the path from here.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_SDC_FILE      = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 0

# Hold is repaired at FF with 12 ps in hand. The routed block lost up to 7 ps
# of hold against the global-route estimate, and a top level that times it
# flat reads hold a few ps worse again.
export HOLD_SLACK_MARGIN      = 12

# The ECO repairs hold with 4 ps more, because sign-off's extraction read
# register-to-register hold up to 3.7 ps worse than the router's at FF.
export ECO_HOLD_GUARD         = 4

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_outputs.tcl

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report_outputs.tcl
