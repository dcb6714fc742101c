# =============================================================================
# report_clock_crossings.tcl    Slack of paths between clk and aclk
# =============================================================================

# One corner per session, as sign-off times it: CROSSING_CORNER is SS or FF.
set corner      $::env(CROSSING_CORNER)
set results     $::env(CROSSING_RESULTS)
set constraints $::env(CROSSING_SDC)

# Libraries of the corner
# The list is sign-off's, by name. The library folder also holds a later
# SIMPLE_RVT_FF library (250407), and the layout tool takes a cell's delays
# from the last library read that holds it.
foreach library $::env(CROSSING_LIBRARIES) {
  read_liberty $library
}

# Layout and constraints
read_db   $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $constraints

puts "corner      $corner"
puts "database    $results/6_final.odb"
puts "constraints $constraints"

# Worst path of each direction and check
puts [format "%-6s %-6s %-6s %10s  %s" from to check "slack (ps)" endpoint]
foreach {from to} {aclk clk clk aclk} {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
    if {[llength $paths] == 0} {
      error "no $check path from $from to $to"
    }
    set path [lindex $paths 0]
    puts [format "%-6s %-6s %-6s %10.3f  %s" $from $to $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
