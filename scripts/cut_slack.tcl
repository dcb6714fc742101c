# =============================================================================
# cut_slack.tcl    Slack through ECO 2's cut pins, as sign-off times it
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
set ::env(SIGNOFF_CORNER) $::env(TIMING_CORNER)
set ::env(SIGNOFF_ROLE)   [expr {$::env(TIMING_CORNER) eq "SS" ? "slow" : "fast"}]
source $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(TIMING_SPEF)

# One pin a line: a register or clock gate input is an endpoint, any other
# pin is passed through.
set side [expr {$::env(TIMING_CORNER) eq "SS" ? "max" : "min"}]
set table [open $::env(TIMING_TABLE) a]
set stream [open $::env(TIMING_PINS)]
while {[gets $stream name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set pins [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    error "pin $name matches [llength $pins] pins"
  }
  set master [get_property [get_cells -of_objects $pins] ref_name]
  set option [expr {[regexp {^(SDF|DFF|ICG)} $master] ? "-to" : "-through"}]
  set paths [find_timing_paths -path_delay $side $option $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path $option $name"
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  puts $table [format "%-10s %-4s %-60s %9.1f" $::env(TIMING_TAG) $::env(TIMING_CORNER) $name $slack]
}
close $stream
close $table
