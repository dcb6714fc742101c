# =============================================================================
# leaf_skew.tcl    Clock arrival of a register against its leaf
# =============================================================================

foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE)   slow
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The register's arrival must lie within the limit of the range of the other
# clock pins on its leaf net.
set clock_pin [get_pins $::env(LEAF_REGISTER)/CLK]
set arrival [get_property $clock_pin arrival_max_rise]
set net [get_nets -of_objects $clock_pin]
set others {}
foreach pin [get_pins -of_objects $net -filter "direction==input"] {
  if {[get_full_name $pin] ne [get_full_name $clock_pin]} {
    lappend others [get_property $pin arrival_max_rise]
  }
}
if {[llength $others] == 0} {
  puts "leaf skew: FAIL, $::env(LEAF_REGISTER) is alone on [get_full_name $net]"
  exit 1
}
set low  [tcl::mathfunc::min {*}$others]
set high [tcl::mathfunc::max {*}$others]
set gap  [expr {max($low - $arrival, $arrival - $high, 0.0)}]
puts [format "leaf skew: %s on %s at %.1f ps, its %d neighbours %.1f to %.1f ps, SS" \
  $::env(LEAF_REGISTER) [get_full_name $net] $arrival [llength $others] $low $high]
if {$gap > $::env(LEAF_LIMIT)} {
  puts [format "leaf skew: FAIL, %.1f ps outside its neighbours' range (at most %s)" $gap $::env(LEAF_LIMIT)]
  exit 1
}
puts [format "leaf skew: PASS, %.1f ps outside its neighbours' range (at most %s)" $gap $::env(LEAF_LIMIT)]
