# =============================================================================
# unit_slack.tcl    Worst placed setup slack of each unit
# =============================================================================

# Reads a stage's database and SDC through the flow's loader (UNIT_STAGE,
# for example 3_place), estimates wires from the placement and prints, for
# each unit that holds endpoints, the worst setup slack at the slow corner
# and its endpoint. UNIT_REPORT names the table.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(UNIT_STAGE).odb $::env(UNIT_STAGE).sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

array unset worst
foreach pin [concat [all_registers -edge_triggered -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    continue
  }
  set name [get_full_name $pin]
  if {![regexp {^(u_[a-z_]+)} $name -> unit]} {
    set unit ports
  }
  if {![info exists worst($unit)] || $slack < [lindex $worst($unit) 0]} {
    set worst($unit) [list $slack $name]
  }
}

set report [open $::env(UNIT_REPORT) w]
puts $report [format "%-22s %10s  %s" unit "slack (ps)" endpoint]
foreach unit [lsort [array names worst]] {
  lassign $worst($unit) slack name
  puts $report [format "%-22s %10.1f  %s" $unit $slack $name]
}
close $report
puts "Worst setup slack by unit written to $::env(UNIT_REPORT)"
