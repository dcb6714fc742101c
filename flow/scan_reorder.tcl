# =============================================================================
# scan_reorder.tcl    Scan chains reordered along the built clock tree
# =============================================================================

# Each chain keeps its flops, clock segments and lockup latch. Inside a
# segment the flops follow the tree branch by branch, the latest FF arrival
# first, so that neighbours share a leaf or a near ancestor and a shift path
# seldom captures later than it launches.

namespace eval scan_reorder {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
}

# Clock net above a clock net, through buffers, inverters and clock gates, or
# an empty string at the port
proc scan_reorder::parent_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst  [$driver getInst]
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

# FF arrivals of the flops below a tree node
proc scan_reorder::node_times {node} {
  variable node_flops
  variable node_children
  variable arrival
  set times {}
  foreach flop $node_flops($node) {
    lappend times $arrival($flop)
  }
  foreach child $node_children($node) {
    lappend times {*}[node_times $child]
  }
  return $times
}

proc scan_reorder::distance {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Flops of one leaf group, each next one the nearest to the last
proc scan_reorder::nearest_walk {flops here_name} {
  upvar $here_name here
  set order {}
  while {[llength $flops] > 0} {
    set best     -1
    set distance 0
    for {set k 0} {$k < [llength $flops]} {incr k} {
      lassign [[lindex $flops $k] getLocation] x y
      set gap [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best < 0 || $gap < $distance} {
        set best     $k
        set distance $gap
      }
    }
    set flop  [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    set here [$flop getLocation]
  }
  return $order
}

# Depth-first walk of a node, its own flops and its branches taken by falling
# mean arrival
proc scan_reorder::walk {node here_name} {
  variable node_flops
  variable node_children
  upvar $here_name here
  set items {}
  if {[llength $node_flops($node)] > 0} {
    set times {}
    foreach flop $node_flops($node) {
      lappend times $scan_reorder::arrival($flop)
    }
    lappend items [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] flops $node]
  }
  foreach child $node_children($node) {
    set times [node_times $child]
    lappend items [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] branch $child]
  }
  set order {}
  foreach item [lsort -real -decreasing -index 0 $items] {
    lassign $item time kind name
    if {$kind eq "flops"} {
      lappend order {*}[nearest_walk $node_flops($name) here]
    } else {
      lappend order {*}[walk $name here]
    }
  }
  return $order
}

# Order of one clock segment of a chain
proc scan_reorder::segment_order {flops start} {
  variable node_flops
  variable node_children
  array unset node_flops
  array unset node_children
  set roots {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set node [$net getName]
    if {![info exists node_flops($node)]} {
      set node_flops($node)    {}
      set node_children($node) {}
    }
    lappend node_flops($node) $flop
    while {1} {
      set parent_net [parent_net $net]
      if {$parent_net eq ""} {
        lappend roots $node
        break
      }
      set parent [$parent_net getName]
      set known  [info exists node_flops($parent)]
      if {!$known} {
        set node_flops($parent)    {}
        set node_children($parent) {}
      }
      if {[lsearch -exact $node_children($parent) $node] < 0} {
        lappend node_children($parent) $node
      }
      if {$known} {
        break
      }
      set net  $parent_net
      set node $parent
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "scan segment of [llength $flops] flops hangs on [llength $roots] clock roots"
  }
  set here $start
  return [walk [lindex $roots 0] here]
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

set scan_stitched_file [file join $::env(RESULTS_DIR) 3_scan_chains.csv]
set scan_chain_file    [file join $::env(RESULTS_DIR) scan_chains.csv]
set stream [open $scan_stitched_file]
gets $stream header
if {$header ne "chain,position,instance,clock,inverted"} {
  error "$scan_stitched_file starts with '$header'"
}
array unset scan_rows
while {[gets $stream line] >= 0} {
  lassign [split $line ,] chain position name clock inverted
  lappend scan_rows($chain) [list $position $name $clock]
}
close $stream

array unset scan_inst
foreach inst [$scan_reorder::block getInsts] {
  set scan_inst([string map {\\ {}} [$inst getName]]) $inst
}

# -----------------------------------------------------------------------------
# New order
# -----------------------------------------------------------------------------

array unset scan_reorder::arrival
array unset scan_order
array unset scan_clock
foreach chain [lsort -integer [array names scan_rows]] {
  set segments {}
  set flops    {}
  set last_clock ""
  foreach row [lsort -integer -index 0 $scan_rows($chain)] {
    lassign $row position name clock
    if {![info exists scan_inst($name)]} {
      error "scan flop $name of chain $chain is not in the database"
    }
    set flop $scan_inst($name)
    set scan_clock($name) $clock
    set time [clock_arrival [get_pins $name/CLK] $clock fast]
    if {$time eq ""} {
      error "no $clock arrival at $name/CLK"
    }
    set scan_reorder::arrival($flop) $time
    if {$clock ne $last_clock && $last_clock ne ""} {
      lappend segments $flops
      set flops {}
    }
    lappend flops $flop
    set last_clock $clock
  }
  lappend segments $flops
  if {[llength $segments] > 2} {
    error "chain $chain changes clock [expr {[llength $segments] - 1}] times"
  }

  # The first segment starts at its scan_in pin.
  set pin_box [[$scan_reorder::block findBTerm "scan_in\[$chain\]"] getBBox]
  set here    [list [$pin_box xMin] [$pin_box yMin]]
  set order   {}
  foreach flops $segments {
    set part [scan_reorder::segment_order $flops $here]
    if {[llength $part] != [llength $flops]} {
      error "chain $chain: a segment of [llength $flops] flops came out with [llength $part]"
    }
    set here [[lindex $part end] getLocation]
    lappend order {*}$part
  }
  set scan_order($chain) $order

  set last [string map {\\ {}} [[lindex $order end] getName]]
  if {[string match {*_reset.*_stage*} $last]} {
    error "chain $chain would end on the reset synchronizer stage $last"
  }
}

# -----------------------------------------------------------------------------
# Rewiring
# -----------------------------------------------------------------------------

# The chain input is the net at the first flop's scan input as stitched, so
# that any port buffer stays in front of it.
proc scan_reorder::output_net {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "scan flop [$flop getName] has no QN net"
  }
  return $net
}

set scan_freed_nets {}
set scan_wire_before 0.0
set scan_wire_after  0.0
set scan_same_leaf   0
foreach chain [lsort -integer [array names scan_order]] {
  set old_rows [lsort -integer -index 0 $scan_rows($chain)]
  set old_first $scan_inst([lindex $old_rows 0 1])
  set chain_input [[$old_first findITerm SI] getNet]

  set previous ""
  foreach row $old_rows {
    set flop $scan_inst([lindex $row 1])
    if {$previous ne ""} {
      set scan_wire_before [expr {$scan_wire_before + [scan_reorder::distance $previous $flop]}]
    }
    set previous $flop
  }

  # Every scan input is taken off its net first.
  foreach flop $scan_order($chain) {
    set input [$flop findITerm SI]
    set net   [$input getNet]
    if {$net ne "NULL" && $net ne $chain_input} {
      lappend scan_freed_nets $net
    }
    $input disconnect
  }

  set lockup [$scan_reorder::block findInst "scan_lockup_$chain"]
  set previous_net $chain_input
  set previous ""
  foreach flop $scan_order($chain) {
    set name [string map {\\ {}} [$flop getName]]
    if {$previous ne ""} {
      set previous_name [string map {\\ {}} [$previous getName]]
      if {$scan_clock($previous_name) ne $scan_clock($name)} {
        if {$lockup eq "NULL"} {
          error "chain $chain changes clock at $name but has no lockup latch"
        }
        # The latch moves to the new launching flop and onto its clock net.
        set old_net [[$lockup findITerm D] getNet]
        if {$old_net ne "NULL"} {
          lappend scan_freed_nets $old_net
        }
        foreach pin {D CLK} {
          [$lockup findITerm $pin] disconnect
        }
        [$lockup findITerm D]   connect $previous_net
        [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
        $lockup setLocation {*}[$previous getLocation]
        $lockup setPlacementStatus PLACED
        set previous_net [[$lockup findITerm Q] getNet]
      }
      set scan_wire_after [expr {$scan_wire_after + [scan_reorder::distance $previous $flop]}]
      if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
        incr scan_same_leaf
      }
    }
    [$flop findITerm SI] connect $previous_net
    set previous_net [scan_reorder::output_net $flop]
    set previous $flop
  }

  # The port buffer follows the new last flop.
  set port_buffer [$scan_reorder::block findInst "scan_out_buffer_$chain"]
  if {$port_buffer eq "NULL"} {
    error "no scan_out_buffer_$chain"
  }
  set buffer_input [$port_buffer findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous_net
  if {$old_net ne "NULL" && $old_net ne $previous_net} {
    lappend scan_freed_nets $old_net
  }
  $port_buffer setLocation {*}[$previous getLocation]
  $port_buffer setPlacementStatus PLACED
}

# Buffers that the placement repair put on a scan net, and that now drive
# nothing, are removed with their nets.
set scan_buffers_removed 0
while {[llength $scan_freed_nets] > 0} {
  set next {}
  foreach net [lsort -unique $scan_freed_nets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr scan_buffers_removed
    if {$input_net ne "NULL"} {
      lappend next $input_net
    }
  }
  set scan_freed_nets $next
}

detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

set stream [open $scan_chain_file w]
puts $stream "chain,position,instance,clock,inverted"
foreach chain [lsort -integer [array names scan_order]] {
  set position 0
  foreach flop $scan_order($chain) {
    set name [string map {\\ {}} [$flop getName]]
    puts $stream "$chain,$position,$name,$scan_clock($name),[expr {($position + 1) % 2}]"
    incr position
  }
}
close $stream

set scan_links 0
foreach chain [array names scan_order] {
  incr scan_links [expr {[llength $scan_order($chain)] - 1}]
}
puts "Scan reorder: [array size scan_order] chains along the clock tree, written to $scan_chain_file"
puts [format "  links sharing a leaf buffer: %d of %d" $scan_same_leaf $scan_links]
puts [format "  flop to flop wire: %.0f um before, %.0f um after" \
  [expr {$scan_wire_before / $scan_reorder::dbu}] [expr {$scan_wire_after / $scan_reorder::dbu}]]
puts "  buffers removed from scan nets: $scan_buffers_removed"
