# =============================================================================
# footprint_compact.tcl    Memory row, ports and scan pins of the compact outline
# =============================================================================

# The memory row and every port go in as in release 1.1's floorplan. The scan
# pins then move to release 1.3.1's order along the south edge.
source [file join [file dirname [info script]] memories.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_pins_compact.tcl]

# Partial blockages at the foot of the pin channels, where set
if {[info exists ::env(COMPACT_CHANNEL_DENSITY)] && $::env(COMPACT_CHANNEL_DENSITY) ne ""} {
  source [file join [file dirname [info script]] channel_density.tcl]
}
