# =============================================================================
# clock_tree_repair.tcl    Memory and port clocks, scan order, timing repair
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

# -----------------------------------------------------------------------------
# Port registers on early taps
# -----------------------------------------------------------------------------

# Registers fed from an input through buffers alone hold against a budget of
# -min 0 from the mean arrival. The port registers of each leaf move to a
# buffer of their own, which climbs the tree one buffer a round while every
# register on it stays inside the window. The SS window keeps 18 ps of the
# sign-off's limit (5% of the period) for routing, and the FF window bounds
# the hold that the paths leaving these registers lose. Only buffers are
# climbed, so that no clock gate is bypassed, and a tap that cannot climb is
# taken out again. Most aclk registers are port registers, and moving them
# would move the aclk mean with them, so only clk registers are tapped.
set port_tap_window   {slow 40.0 fast 20.0}
set port_tap_limit    3
set port_tap_skipped  {clk aclk rst_n aresetn scan_en test_mode}

proc output_net_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# Input net of the buffer that drives a net, or NULL
proc buffer_input_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return "NULL"
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc move_clock_pins {names net} {
  foreach name $names {
    set clock_pin [$::port_register($name) findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
}

# clk mean by corner
proc port_tap_means {} {
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  return $means
}

# Earliest and latest arrival of a tap's registers against the mean, by corner
proc port_tap_spread {names means} {
  set spread {}
  foreach corner {slow fast} {
    set mean [dict get $means $corner]
    set times {}
    foreach name $names {
      lappend times [expr {[clock_arrival [get_pins $name/CLK] clk $corner] - $mean}]
    }
    dict set spread $corner [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $spread
}

# Port registers
array unset ::port_register
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $port_tap_skipped || [$bterm getNet] eq "NULL"} {
    continue
  }
  set frontier [list [$bterm getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[info exists repeater($name)]} {
          set out [output_net_of $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } elseif {[info exists register($name)] && [[$iterm getMTerm] getName] eq "D"} {
          set ::port_register($name) $inst
        }
      }
    }
    set frontier $next
  }
}

array unset port_leaf
foreach name [lsort [array names ::port_register]] {
  if {[clock_arrival [get_pins $name/CLK] clk slow] eq ""} {
    continue
  }
  set net [[$::port_register($name) findITerm CLK] getNet]
  lappend port_leaf([$net getName]) $name
}

# One tap a leaf, beside its registers
set port_taps {}
foreach leaf_name [lsort [array names port_leaf]] {
  set leaf_net [$block findNet $leaf_name]
  set tap_net  [buffer_input_net $leaf_net]
  if {$tap_net eq "NULL"} {
    continue
  }
  set names  $port_leaf($leaf_name)
  set index  [llength $port_taps]
  set buffer [odb::dbInst_create $block [[[$leaf_net getFirstOutput] getInst] getMaster] "port_clock_buffer_$index"]
  set net    [odb::dbNet_create $block "port_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  move_clock_pins $names $net
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [$::port_register($name) getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
  $buffer setPlacementStatus PLACED
  lappend port_taps [list $buffer $names $leaf_name 0 1]
}
estimate_parasitics -placement

# Taps climb, all in one round
for {set round 0} {$round < $port_tap_limit} {incr round} {
  set moved   {}
  set updated {}
  foreach entry $port_taps {
    lassign $entry buffer names leaf_name levels free
    set input  [$buffer findITerm A]
    set parent [buffer_input_net [$input getNet]]
    if {$free && $parent ne "NULL"} {
      lappend moved [list $buffer [$input getNet]]
      $input disconnect
      $input connect $parent
      incr levels
    } else {
      set free 0
    }
    lappend updated [list $buffer $names $leaf_name $levels $free]
  }
  set port_taps $updated
  if {[llength $moved] == 0} {
    break
  }
  estimate_parasitics -placement

  # A tap that leaves the window goes back down and stays.
  set means   [port_tap_means]
  set updated {}
  foreach entry $port_taps {
    lassign $entry buffer names leaf_name levels free
    set back [lsearch -exact -index 0 $moved $buffer]
    if {$back >= 0} {
      set spread [port_tap_spread $names $means]
      if {[lindex [dict get $spread slow] 0] < -[dict get $port_tap_window slow] || \
          [lindex [dict get $spread fast] 0] < -[dict get $port_tap_window fast]} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $moved $back 1]
        incr levels -1
        set free 0
      }
    }
    lappend updated [list $buffer $names $leaf_name $levels $free]
  }
  set port_taps $updated
  estimate_parasitics -placement
}

# Taps that stayed at their leaf's depth go, and so do leaves left empty.
set updated {}
foreach entry $port_taps {
  lassign $entry buffer names leaf_name levels free
  set leaf_net [$block findNet $leaf_name]
  if {$levels == 0} {
    move_clock_pins $names $leaf_net
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    continue
  }
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy [[$leaf_net getFirstOutput] getInst]
    odb::dbNet_destroy $leaf_net
  }
  lappend updated $entry
}
set port_taps $updated

# Clock buffers left driving nothing
# A leaf whose registers all moved to taps is removed above, and its parent
# can then drive nothing either. Such buffers are removed up the tree, here
# and again after timing repair, since an unloaded clock net has no wire and
# no parasitics.
proc remove_idle_clock_buffers {block} {
  set removed {}
  set swept 1
  while {$swept > 0} {
    set swept 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr swept
      }
    }
  }
  puts "Clock buffers removed because they drove nothing: [llength $removed] [lrange $removed 0 9]"
}
remove_idle_clock_buffers $block
estimate_parasitics -placement

set port_count 0
foreach entry $port_taps {
  incr port_count [llength [lindex $entry 1]]
}
puts "Port register taps: $port_count of [array size ::port_register] port registers on [llength $port_taps] taps (clk only)"
set means [port_tap_means]
foreach entry $port_taps {
  lassign $entry buffer names leaf_name levels free
  set spread [port_tap_spread $names $means]
  puts [format "  %-22s %3d registers, up %d, %-24s SS %+6.1f to %+6.1f ps, FF %+6.1f to %+6.1f ps" \
    [$buffer getName] [llength $names] $levels [[[$buffer findITerm A] getNet] getName] \
    {*}[dict get $spread slow] {*}[dict get $spread fast]]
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
remove_idle_clock_buffers $block

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
