# =============================================================================
# eco.tcl    Timing repair and incremental routing of the routed block
# =============================================================================

set source_dir  $::env(ECO_SOURCE)
set constraints $::env(ECO_CONSTRAINTS)
set report      $::env(REPORTS_DIR)/6_0_eco.rpt
set drc_report  $::env(REPORTS_DIR)/6_0_eco_drc.rpt

# Setup is read at SS and hold at FF, in each sign-off mode. Hold has modes
# of its own, with the fast corner alone and the constraints written as plain
# numbers at FF, because the port budgets' reference register is chosen over
# every corner loaded in the session and sign-off loads one corner at a time.
# With the project's constraints, hold on port paths read up to 9 ps better
# than sign-off reads it.
set modes {func shift}
array set setup_mode  {func func shift shift}
array set setup_scene {func slow shift shift_slow}
array set hold_mode   {func func_hold shift shift_hold}
array set hold_scene  {func func_hold_fast shift shift_hold_fast}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# Worst slack, total negative slack and the endpoints under a margin, for
# one scene, max (setup) or min (hold)
proc slack_figures {scene side margin} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set under 0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin -group_path_count 1000000] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    if {$slack < $margin} {
      incr under
    }
  }
  return [list $worst $total $under]
}

# Setup at SS and hold at FF of every mode
proc mode_figures {} {
  global modes setup_mode setup_scene hold_mode hold_scene
  set figures {}
  foreach mode $modes {
    set_mode $setup_mode($mode)
    dict set figures $mode setup [slack_figures $setup_scene($mode) max $::env(SETUP_SLACK_MARGIN)]
    set_mode $hold_mode($mode)
    dict set figures $mode hold  [slack_figures $hold_scene($mode) min $::env(HOLD_SLACK_MARGIN)]
  }
  set_mode func
  return $figures
}

# Master, location and orientation of every instance
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Pins of every signal net
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Cells inserted, resized and removed between two states
proc cell_changes {before after} {
  set inserted 0
  set resized  0
  set removed  0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      incr inserted
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      incr resized
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  return [list $inserted $resized $removed]
}

# Pass the parasitics of the last extraction to every scene
proc annotate_scenes {spef} {
  write_spef $spef
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $scene $spef
  }
}

# -----------------------------------------------------------------------------
# Libraries and routed design
# -----------------------------------------------------------------------------

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Sign-off modes
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the constraints' helper measures only once the tree is marked as built.
set ::clock_tree_built 1

# The first mode takes the corners of define_corners as its scenes. A mode
# without a scene is not timed, so the shift mode gets two of its own on the
# same libraries before its constraints are read.
read_sdc -mode func $constraints/func.sdc
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $constraints/shift.sdc
set_propagated_clock [all_clocks]
foreach mode $modes {
  set_mode $hold_mode($mode)
  define_scene $hold_scene($mode) -mode $hold_mode($mode) -liberty $::env(FAST_LIB_FILES)
  read_sdc -mode $hold_mode($mode) $::env(ECO_HOLD_CONSTRAINTS)/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_scenes $::env(OBJECTS_DIR)/6_0_eco_before.spef
report_parasitic_annotation

set before_figures [mode_figures]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
source [file join [file dirname [info script]] global_route_layers.tcl]
global_route -start_incremental

set original_cells [cell_state $block]
set original_pins  [net_pins $block]

# Sizing and buffering only, so that the logic and the pins of every
# untouched net stay as routed.
set changes {}
set state $original_cells
foreach mode $modes {
  set_mode $setup_mode($mode)

  repair_design
  set next [cell_state $block]
  lappend changes [list "slew, cap and fanout" $mode {*}[cell_changes $state $next]]
  set state $next

  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set next [cell_state $block]
  lappend changes [list "setup" $mode {*}[cell_changes $state $next]]
  set state $next

  set_mode $hold_mode($mode)
  repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + $::env(ECO_HOLD_GUARD)}] \
    {*}$::env(ECO_HOLD_OPTIONS)
  set next [cell_state $block]
  lappend changes [list "hold" $mode {*}[cell_changes $state $next]]
  set state $next
}
set_mode func

# -----------------------------------------------------------------------------
# Legalization of the changed cells
# -----------------------------------------------------------------------------

# Every cell that the repair left alone is locked, so that the legalizer
# moves only new and resized cells and the routed wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original_cells $name]
      && [dict get $original_cells $name] eq [dict get $state $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Incremental routing
# -----------------------------------------------------------------------------

# A net is routed again where its pins changed, or where one of its cells is
# new, resized or moved.

set final_cells [cell_state $block]
set final_pins  [net_pins $block]

# Cells moved by the repair without a resize
set moved 0
dict for {name cell} $final_cells {
  if {[dict exists $original_cells $name] && [dict get $original_cells $name] ne $cell
      && [lindex [dict get $original_cells $name] 0] eq [lindex $cell 0]} {
    incr moved
  }
}

# Nets whose pins changed, and the nets of changed cells
array unset touched
dict for {name pins} $final_pins {
  if {![dict exists $original_pins $name] || [dict get $original_pins $name] ne $pins} {
    set touched($name) 1
  }
}
dict for {name cell} $final_cells {
  if {![dict exists $original_cells $name] || [dict get $original_cells $name] ne $cell} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set touched([$net getName]) 1
      }
    }
  }
}

# Wires of the touched nets
set unwired 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO: [array size touched] nets touched, $unwired of them had wires"

# Routes of the touched nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed -verbose]} {
  error "nets are left unrouted after the ECO's detailed route"
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# -----------------------------------------------------------------------------
# Timing of the result
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_scenes $::env(OBJECTS_DIR)/6_0_eco_after.spef
report_parasitic_annotation

set after_figures [mode_figures]

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set lines {}
lappend lines "ECO of [file join $source_dir 6_final.odb]"
lappend lines "Margins: setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps, repaired to $::env(HOLD_SLACK_MARGIN) + $::env(ECO_HOLD_GUARD) ps"
lappend lines ""
lappend lines "Slack (ps) before the ECO and after its routing, with extracted parasitics"
lappend lines ""
lappend lines [format "%-6s %-9s  %-17s  %-19s  %s" "" "" "worst slack" "TNS" "under margin"]
lappend lines [format "%-6s %-9s  %8s %8s  %9s %9s  %6s %6s" mode check before after before after before after]
foreach mode $modes {
  foreach check {setup hold} {
    set corner [expr {$check eq "setup" ? "SS" : "FF"}]
    lassign [dict get $before_figures $mode $check] worst_before total_before under_before
    lassign [dict get $after_figures $mode $check] worst_after total_after under_after
    lappend lines [format "%-6s %-9s  %8.2f %8.2f  %9.2f %9.2f  %6d %6d" $mode "$check $corner" \
      $worst_before $worst_after $total_before $total_after $under_before $under_after]
  }
}
lappend lines ""
lappend lines "Cells by repair step"
lappend lines ""
lappend lines [format "%-22s %-6s %9s %9s %9s" step mode inserted resized removed]
foreach change $changes {
  lappend lines [format "%-22s %-6s %9d %9d %9d" {*}$change]
}
lassign [cell_changes $original_cells $final_cells] inserted resized removed
lappend lines [format "%-22s %-6s %9d %9d %9d" total "" $inserted $resized $removed]
lappend lines ""
lappend lines [format "%-26s %d" "Cells moved, not resized" $moved]
lappend lines [format "%-26s %d" "Nets routed again" [array size touched]]
lappend lines [format "%-26s %d" "Router violations" $violations]

set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
