# =============================================================================
# report_clock_crossings.tcl    Slack of paths between clk and aclk
# =============================================================================

# One corner per session, as sign-off times it: CROSSING_CORNER is SS or FF.
set corner  $::env(CROSSING_CORNER)
set results $::env(CROSSING_RESULTS)

foreach library [glob $::env(CROSSING_LIBRARIES)/*_${corner}_*] {
  read_liberty $library
}
read_liberty $::env(CROSSING_MEMORY_LIBRARY)
read_db   $results/6_final.odb
read_spef $results/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Worst path of each direction and check
puts [format "%-6s %-6s %-6s %10s  %s" from to check "slack (ps)" endpoint]
foreach {from to} {aclk clk clk aclk} {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
    if {[llength $paths] == 0} {
      error "no $check path from $from to $to"
    }
    set path [lindex $paths 0]
    puts [format "%-6s %-6s %-6s %10.2f  %s" $from $to $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
