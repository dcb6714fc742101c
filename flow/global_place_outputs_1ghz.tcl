# =============================================================================
# global_place_outputs_1ghz.tcl    Scan chains and pins of the grade
# =============================================================================

# Scan chains are stitched here, once the cells have locations, so that the
# global-placement netlist already holds them. Global placement without pins
# is skipped because every pin is placed, and the resizer buffers the chains.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_pins_1ghz.tcl]

# Supplies of the new scan cells
global_connect

write_def     $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
