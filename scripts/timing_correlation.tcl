# =============================================================================
# timing_correlation.tcl    Setup slack of chosen paths, for tool correlation
# =============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A bus bit read from DEF answers to its plain name only
proc port_named {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 0} {
    set port [get_ports [string map {\\ {}} $name]]
  }
  return $port
}

catch {set_thread_count [setting TIMING_THREADS 4]}

# Libraries and routed block
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
if {[setting TIMING_DATABASE] ne ""} {
  read_db $::env(TIMING_DATABASE)
} else {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
  read_def $::env(TIMING_DEF)
}
read_spef $::env(TIMING_SPEF)

# Constraints, as sign-off reads them
# The port budgets count from the built tree, and the helper that the SDC
# sources propagates every clock once the tree is marked as built.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE)   slow
source $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Tool settings, kept with the tool's other files
if {[setting TIMING_SETTINGS] ne ""} {
  source $::env(TIMING_SETTINGS)
}

# Parasitics are read again after the SDC, as sign-off does, because a net
# reduced for the SDC's arrival query keeps that model.
read_spef $::env(TIMING_SPEF)

# Paths
set ends {
  worst        {}
  memory_read  {u_path_scorer.lane\[0\].sum_key\[151\]$_DFF_P_/D}
  counter_1_5  {u_config_registers.grant_counter\[1\].value\[5\]$_DFF_P_/D}
  counter_0_12 {u_config_registers.grant_counter\[0\].value\[12\]$_DFF_P_/D}
  counter_1_3  {u_config_registers.grant_counter\[1\].value\[3\]$_DFF_P_/D}
  credit_13    {u_vc_credit_manager.credit_two\[13\]$_DFF_P_/D}
  output_ready {req_ready\[6\]}
  input_fb35   {u_load_table.port_message\[35\]$_DFF_P_/D}
}

set tag    [setting TIMING_TAG step]
set table  [open $::env(TIMING_TABLE) a]
set report $::env(TIMING_REPORT)
dict for {label name} $ends {
  if {$name eq ""} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
    set end_option {}
  } else {
    set object [expr {[string match */* $name] ? [get_pins $name] : [port_named $name]}]
    set paths [find_timing_paths -path_delay max -to $object -group_path_count 1]
    set end_option [list -to $object]
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  puts $table [format "%-24s %-14s %10.3f" $tag $label $slack]
  report_checks -path_delay max {*}$end_option -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 >> $report
}

# Endpoints that a 1 GHz clock would fail (every path loses 176 ps)
set limit [setting TIMING_SLACK_LIMIT 176]
set under [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
puts $table [format "%-24s %-14s %10d" $tag "under_$limit" [llength $under]]

# Reference registers of the port budgets
foreach variable {core_edge axi_edge} {
  if {[info exists $variable] && [llength [set $variable]] > 2} {
    puts $table [format "%-24s %-14s %s" $tag $variable [get_full_name [lindex [set $variable] end]]]
  }
}
close $table
