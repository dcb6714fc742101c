# =============================================================================
# check_handoff_sdc.tcl    Hand-off SDC against the project's constraints
# =============================================================================

set side $::env(CHECK_SIDE)

set_thread_count $::env(CHECK_THREADS)
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# Worst slack of the side over all endpoints, over input port paths and over
# output port paths, then every port and endpoint that check_setup finds
# without a constraint, with what times it where something does
proc measure {label} {
  global side
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set slacks [lmap end $ends {get_property $end slack}]
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
  puts "measure $label endpoints [llength $ends] worst $worst"

  foreach {kind option} {inputs -from outputs -to} {
    set ports [expr {$kind eq "inputs" ? [all_inputs -no_clocks] : [all_outputs]}]
    set ends  [find_timing_paths -path_delay $side $option $ports -group_path_count 1000000 -endpoint_path_count 1]
    set slacks [lmap end $ends {get_property $end slack}]
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    puts "measure $label $kind [llength $ends] worst $worst"
  }

  with_output_to_variable text {
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints
  }
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> kind]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set reason "none"
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
      if {[llength [find_timing_paths -path_delay max -from $port]]} {
        set reason "timed by an exception"
      } elseif {[llength $loads] == 0} {
        set reason "drives nothing"
      }
    } else {
      set object [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
      set setup  [llength [find_timing_paths -path_delay max -to $object]]
      set hold   [llength [find_timing_paths -path_delay min -to $object]]
      if {$setup && !$hold} {
        set reason "timed for setup only"
      } elseif {$hold && !$setup} {
        set reason "timed for hold only"
      }
    }
    puts "unconstrained $label {$kind} $name {$reason}"
  }
}

# -----------------------------------------------------------------------------
# Hand-off SDC
# -----------------------------------------------------------------------------

puts "check-sdc: reading"
read_sdc $::env(CHECK_SDC)
puts "check-sdc: read"
measure handoff

# -----------------------------------------------------------------------------
# Project constraints
# -----------------------------------------------------------------------------

# Linking again deletes the constraints, and the parasitics are read again.
# The port budgets count from the built tree, as in every routed session.
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_CONSTRAINTS)
measure project
puts "check-sdc: done"
