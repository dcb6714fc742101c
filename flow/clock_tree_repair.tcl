# =============================================================================
# clock_tree_repair.tcl    Memory clocks, clock balance and timing repair
# =============================================================================

source [file join [file dirname [info script]] timing_report.tcl]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# Buffers and inverters, and the registers (clock gates left out), by their
# names without the database's escapes
array unset repeater
foreach cell [concat [get_cells -filter "is_buffer == true" *] [get_cells -filter "is_inverter == true" *]] {
  set repeater([get_full_name $cell]) 1
}
array unset register
foreach cell [get_cells -filter "is_sequential == true" *] {
  set register([get_full_name $cell]) 1
}
foreach cell [get_cells -filter "is_clock_gate == true" *] {
  unset -nocomplain register([get_full_name $cell])
}

# -----------------------------------------------------------------------------
# Memory clocks on the register tree
# -----------------------------------------------------------------------------

# Each memory gets a buffer of its own beside its clock pins. The buffer first
# takes its input from the net that feeds the nearest leaf buffer of the
# ungated tree, which puts it at that leaf's depth. Its 50 fF of pins make it
# slower than a leaf, so while a memory is clocked later than the mean of the
# registers at SS, its tap moves one buffer up the tree. The memory inputs need
# 50 ps of hold, and an early memory clock also leaves the read path more
# time. A gated branch would stop the memory with its registers, so only
# buffers and inverters lie between the port and the tap.
set memory_buffer_master BUFx6f_ASAP7_75t_L
set tap_moves_limit      4

array unset leaf_drivers
foreach port [lsort -unique [lmap entry $::memory_clock_pins {lindex $entry 2}]] {
  set leaf_drivers($port) {}
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![info exists repeater([string map {\\ {}} [$inst getName]])]} {
          continue
        }
        set output_net "NULL"
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            set output_net [$term getNet]
          }
        }
        if {$output_net eq "NULL"} {
          continue
        }
        lappend next $output_net
        foreach load [$output_net getITerms] {
          if {[$load isInputSignal] && [info exists register([string map {\\ {}} [[$load getInst] getName]])]} {
            lappend leaf_drivers($port) [list $inst $net]
            break
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $leaf_drivers($port)] == 0} {
    error "the tree of $port has no ungated leaf buffer"
  }
}

# One buffer for the clock pins of each memory, on the input net of the
# nearest leaf
array unset memory_pins
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name port
  lappend memory_pins($inst_name,$port) $pin_name
}
set memory_buffers {}
foreach key [lsort [array names memory_pins]] {
  lassign [split $key ,] inst_name port
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm [lindex $memory_pins($key) 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest  {}
  set distance 0
  foreach candidate $leaf_drivers($port) {
    lassign [[lindex $candidate 0] getLocation] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $gap < $distance} {
      set nearest  $candidate
      set distance $gap
    }
  }
  lassign $nearest leaf tap_net

  set index  [llength $memory_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_buffer_master] "memory_clock_buffer_$index"]
  set net    [odb::dbNet_create $block "memory_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  foreach pin_name $memory_pins($key) {
    [$inst findITerm $pin_name] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend memory_buffers [list $buffer $inst_name $memory_pins($key) $port [$leaf getName] 0]
}
detailed_placement
estimate_parasitics -placement

# Taps moved up the tree, all memories in one round
for {set round 0} {$round < $tap_moves_limit} {incr round} {
  array unset target
  foreach port [array names leaf_drivers] {
    set target($port) [mean_clock_arrival $port slow]
  }
  set moved 0
  set updated {}
  foreach entry $memory_buffers {
    lassign $entry buffer inst_name pins port leaf moves
    set pin    [get_pins "[string map {\\ {}} $inst_name]/[lindex $pins 0]"]
    set input  [$buffer findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {[clock_arrival $pin $port slow] > $target($port) && $driver ne "NULL" \
        && [info exists repeater([string map {\\ {}} [[$driver getInst] getName]])]} {
      foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal]} {
          set parent_net [$term getNet]
        }
      }
      $input disconnect
      $input connect $parent_net
      incr moves
      incr moved
    }
    lappend updated [list $buffer $inst_name $pins $port $leaf $moves]
  }
  set memory_buffers $updated
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

puts [format "Memory clock buffers (register mean at SS %.1f ps):" [mean_clock_arrival clk slow]]
foreach entry $memory_buffers {
  lassign $entry buffer inst_name pins port leaf moves
  set pin [get_pins "[string map {\\ {}} $inst_name]/[lindex $pins 0]"]
  puts [format "  %-22s %-46s leaf %-22s up %d, tap %-24s at %.1f ps" [$buffer getName] $inst_name $leaf \
    $moves [[[$buffer findITerm A] getNet] getName] [clock_arrival $pin $port slow]]
}

# -----------------------------------------------------------------------------
# aclk balanced to clk
# -----------------------------------------------------------------------------

# aclk reaches a hundred registers, so its tree is far shorter than clk's.
# The two clocks are timed edge to edge, so buffers are put in a chain ahead of
# the aclk tree until its mean arrival at SS is within half a buffer of clk's.
set chain_master BUFx4_ASAP7_75t_L
set chain_limit  16

set aclk_pin  [[$block findBTerm aclk] getBBox]
set chain_x   [expr {double([$aclk_pin xMin]) / $dbu}]
set chain_y   [expr {double([$aclk_pin yMin]) / $dbu}]
set gap       [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
set step      0.0
set chain     0
puts [format "Clock balance: aclk %.1f ps ahead of clk at SS" $gap]
while {$chain < $chain_limit && $gap > $step / 2} {
  set port_net [[$block findBTerm aclk] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell $chain_master -location [list $chain_x $chain_y] \
    -buffer_name aclk_delay -net_name aclk_delay
  estimate_parasitics -placement
  set last $gap
  set gap  [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
  set step [expr {$last - $gap}]
  incr chain
  puts [format "  chain of %d: aclk %.1f ps ahead" $chain $gap]
}
if {$gap > $step} {
  error [format "aclk is still %.1f ps ahead of clk after %d chain buffers" $gap $chain]
}

# Supplies of the new clock cells
global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Scan chains along the tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which only
# exists now that the tree is built.
source $::env(POST_CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

set before [llength [$block getInsts]]
repair_timing_helper -setup
set after_setup [llength [$block getInsts]]
repair_timing_helper -hold
set after_hold [llength [$block getInsts]]
puts "Timing repair: [expr {$after_setup - $before}] cells from setup repair, [expr {$after_hold - $after_setup}] from hold repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
