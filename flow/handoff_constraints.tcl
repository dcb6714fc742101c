# =============================================================================
# handoff_constraints.tcl    Hand-off SDC and timing report of one mode
# =============================================================================

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DATABASE)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the built tree's mean arrival. The helper that
# the SDC sources propagates every clock once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)

set mode   $::env(HANDOFF_MODE)
set corner [string toupper $::env(HANDOFF_CORNER)]
set side   $::env(HANDOFF_SIDE)
set check  [dict get {max setup min hold} $side]
set report $::env(HANDOFF_REPORT)

# -----------------------------------------------------------------------------
# Timing report
# -----------------------------------------------------------------------------

# One path per endpoint, over every path group
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  error "no endpoint is timed for $check"
}
set worst     inf
set total     0.0
set violating 0
foreach end $ends {
  set slack [get_property $end slack]
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr violating
  }
}

set file [open $report w]
puts $file "Timing report of [[ord::get_db_block] getName], mode $mode, $check at $corner"
puts $file ""
puts $file "Database      $::env(HANDOFF_DATABASE)"
puts $file "Constraints   $::env(HANDOFF_CONSTRAINTS)"
puts $file "Parasitics    $::env(HANDOFF_SPEF)"
puts $file ""
puts $file "==== Summary (ps)"
puts $file [format "%-22s %10.3f" "Worst slack" $worst]
puts $file [format "%-22s %10.3f" "WNS" [expr {min($worst, 0.0)}]]
puts $file [format "%-22s %10.3f" "TNS" $total]
puts $file [format "%-22s %10d" "Endpoints" [llength $ends]]
puts $file [format "%-22s %10d" "Violating endpoints" $violating]
puts $file ""
puts $file "==== Worst endpoints"
close $file

report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $report

set file [open $report a]
puts $file "\n==== Worst paths"
close $file

report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 >> $report

# -----------------------------------------------------------------------------
# Hand-off constraints
# -----------------------------------------------------------------------------

# write_sdc keeps each port delay on the helper's reference register, so each
# is written again as a plain number with that register's clock arrival at
# this corner added: the arrival that the port's data launches with (late for
# max, early for min) on inputs, and the one that its check captures with
# (early for max, late for min) on outputs. The hold session writes only its
# delays, the setup session every other constraint as well.
set written $::env(HANDOFF_WORK)/${mode}_${check}_written.sdc
write_sdc -digits 4 $written

set file  [open $written]
set text  [regsub -all {\\\n\s*} [read $file] " "]
close $file

set arrival_names {
  input,max  arrival_max_rise
  input,min  arrival_min_rise
  output,max arrival_min_rise
  output,min arrival_max_rise
}
set lines    {}
set replaced 0
foreach line [split $text "\n"] {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> direction delay options]} {
    if {$side eq "max"} {
      lappend lines $line
    }
    continue
  }

  # Delays of the other side
  if {[regexp {(^|\s)-(max|min)(\s|$)} $options -> - line_side -]} {
    if {$line_side ne $side} {
      continue
    }
  } else {
    set options "-$side $options"
  }

  if {[regexp {^(.*)-reference_pin \[get_pins \{([^\}]+)\}\]\s*(.*)$} $options -> before reference after]} {
    set arrival [get_property [get_pins $reference] [dict get $arrival_names $direction,$side]]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "no clock arrival at the reference pin $reference"
    }
    if {$direction eq "input"} {
      set delay [expr {$delay + $arrival}]
    } else {
      set delay [expr {$delay - $arrival}]
    }
    set options "$before$after"
    incr replaced
  }
  lappend lines [format "set_%s_delay %.4f %s" $direction $delay $options]
}
if {[string match "*-reference_pin*" [join $lines "\n"]]} {
  error "a reference pin is left in the $check constraints"
}

set file [open $::env(HANDOFF_PART) w]
if {$side eq "max"} {
  puts $file "# Hand-off constraints of [[ord::get_db_block] getName], mode $mode"
  puts $file "# Written from $::env(HANDOFF_DATABASE) with $::env(HANDOFF_CONSTRAINTS) read."
  puts $file "# Port delays count from the clock edge at the block's clock pin: the max"
  puts $file "# delays hold the clock arrival at $corner, the min delays that at [string toupper $::env(HANDOFF_HOLD_CORNER)]."
} else {
  puts $file "###############################################################################"
  puts $file "# Min port delays, clock arrival at $corner"
  puts $file "###############################################################################"
}
puts -nonewline $file [join $lines "\n"]
close $file
puts "Wrote $replaced $side port delays as plain numbers"
