# =============================================================================
# scan_stitch.tcl    Scan chains stitched by placement location
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count    12
set balance_limit  0.10
set lockup_cell    DLLx1_ASAP7_75t
set port_buffer    BUFx2_ASAP7_75t_R
set shift_clocks   {clk aclk}

foreach cell [list ${lockup_cell}_R ${lockup_cell}_L ${lockup_cell}_SL $port_buffer] {
  if {[$db findMaster $cell] eq "NULL"} {
    error "no cell $cell in the libraries"
  }
}

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------

# Port that drives a net, through buffers and inverters and, for clocks,
# through clock gates. Returns the port name and the number of inversions.
proc net_source {net through_gates} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB[0-9]|INV)} $master -> kind]} {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      if {$kind eq "INV"} {
        incr inversions
      }
    } else {
      error "net [$net getName] comes from [$inst getName] ($master), not from a port"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      error "input of [$inst getName] ($master) is not connected"
    }
  }
  error "net [$net getName] has no port within 64 cells"
}

# Tie cells that drive nothing any more are removed with their nets.
proc remove_idle_ties {block net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      return 0
    }
    lappend ties $inst
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  return [llength $ties]
}

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en in the netlist"
}

set scan_inputs  {}
set scan_outputs {}
for {set k 0} {$k < $chain_count} {incr k} {
  foreach {port ports} {scan_in scan_inputs scan_out scan_outputs} {
    set bterm [$block findBTerm "${port}\[$k\]"]
    if {$bterm eq "NULL"} {
      error "no port ${port}\[$k\]"
    }
    lappend $ports $bterm
  }
}

# Chains take the columns from west to east in the order of their scan_in
# pins along the south edge.
set pin_order {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend pin_order [list $k [[[lindex $scan_inputs $k] getBBox] xMin]]
}
set chain_of_column {}
foreach entry [lsort -integer -index 1 $pin_order] {
  lappend chain_of_column [lindex $entry 0]
}

# -----------------------------------------------------------------------------
# Scan flops and their clocks
# -----------------------------------------------------------------------------

set flops         {}
set left_out      {}
set enables_fixed 0
set ties_removed  0
array unset clock_of
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] has no location, so the chains can only be stitched after global placement"
    }
    lassign [net_source [[$inst findITerm CLK] getNet] 1] clock inversions
    if {[lsearch -exact $shift_clocks $clock] < 0 || $inversions % 2} {
      error "scan flop [$inst getName] is clocked from $clock with $inversions inversions"
    }
    set clock_of([$inst getName]) $clock

    # A scan enable that is tied or comes from elsewhere is moved to scan_en.
    set enable_net [[$inst findITerm SE] getNet]
    set source     {}
    if {$enable_net ne "NULL"} {
      catch {set source [net_source $enable_net 0]}
    }
    if {[lindex $source 0] ne "scan_en" || [lindex $source 1] % 2} {
      [$inst findITerm SE] disconnect
      [$inst findITerm SE] connect $scan_enable
      if {$enable_net ne "NULL"} {
        incr ties_removed [remove_idle_ties $block $enable_net]
      }
      incr enables_fixed
    }

    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    # Only the reset synchronizers' stages stay plain flops. Any other
    # plain flop is a failed swap.
    if {![string match {*_reset.*_stage*} [$inst getName]]} {
      error "sequential cell [$inst getName] ($master) is not a scan flop"
    }
    lappend left_out [$inst getName]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}

# Clock gates pass the clock in shift only with their test enable high.
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm SE] getNet]
  if {$enable_net eq "NULL"} {
    error "clock gate [$inst getName] has no test enable"
  }
  lassign [net_source $enable_net 0] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    error "clock gate [$inst getName] takes its test enable from $port with $inversions inversions"
  }
  incr gate_count
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Flops of one strip in horizontal bands, the bands taken upward or downward
# and each band in alternating direction along x.
proc serpentine {strip upward height} {
  set banded {}
  foreach entry $strip {
    lappend banded [concat $entry [expr {[lindex $entry 2] / $height}]]
  }
  set bands [lsort -integer -unique [lmap entry $banded {lindex $entry 3}]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  set order   {}
  set eastward 1
  foreach band $bands {
    set members [lsort -integer -index 1 [lsearch -all -inline -exact -index 3 $banded $band]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    set order    [concat $order $members]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Bands of six placement rows gave the shortest chains, about 1.6 um a flop.
set band_height [expr {round(1.62 * $dbu)}]

# The die is cut into columns of equal flop count. Each chain runs up the
# west half of its column and down the east half, so that both of its ends
# lie near the south edge with the scan pins.
set by_x   [lsort -integer -index 1 $flops]
set base   [expr {$flop_count / $chain_count}]
set extra  [expr {$flop_count % $chain_count}]
set start  0
array unset chain_flops
for {set column 0} {$column < $chain_count} {incr column} {
  set size   [expr {$base + ($column < $extra ? 1 : 0)}]
  set strip  [lrange $by_x $start [expr {$start + $size - 1}]]
  set half   [expr {$size / 2}]
  set order  [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1 $band_height] \
                     [serpentine [lrange $strip $half end] 0 $band_height]]
  set chain  [lindex $chain_of_column $column]

  # One clock after the other, so that a chain changes clock at most once
  set first  $clock_of([[lindex $order 0 0] getName])
  set leading  {}
  set trailing {}
  foreach entry $order {
    if {$clock_of([[lindex $entry 0] getName]) eq $first} {
      lappend leading [lindex $entry 0]
    } else {
      lappend trailing [lindex $entry 0]
    }
  }
  set chain_flops($chain) [concat $leading $trailing]
  incr start $size
}

# -----------------------------------------------------------------------------
# Scan pins at the chain ends
# -----------------------------------------------------------------------------

# Flops crowd the west of the die, so a column's foot is known only now. Each
# scan_in moves to the free south-edge track nearest its chain's first flop,
# and each scan_out to the one nearest its last flop. South pins stand only
# where no memory lies above them, and keep clear of the pins already there.
set tech        [$db getTech]
set pin_layer   [$tech findLayer M5]
set pin_spacing [expr {round(0.288 * $dbu)}]
set pin_half    [expr {round(0.12 * $dbu)}]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step

set core      [$block getCoreArea]
# The memories' row halo of 1.08 um, and 0.5 um more as in the pin script
set halo      [expr {round(1.58 * $dbu)}]
set allowed   [list [list [expr {[$core xMin] + round(2.0 * $dbu)}] [expr {[$core xMax] - round(2.0 * $dbu)}]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set low  [expr {[[$inst getBBox] xMin] - $halo}]
  set high [expr {[[$inst getBBox] xMax] + $halo}]
  set pieces {}
  foreach stretch $allowed {
    lassign $stretch from to
    if {$high <= $from || $low >= $to} {
      lappend pieces $stretch
      continue
    }
    if {$low > $from} {
      lappend pieces [list $from $low]
    }
    if {$high < $to} {
      lappend pieces [list $high $to]
    }
  }
  set allowed $pieces
}

set taken {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] == 0} {
    lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

proc free_track {target} {
  upvar allowed allowed taken taken pin_spacing pin_spacing
  upvar track_origin track_origin track_count track_count track_step track_step
  set center [expr {round(double($target - $track_origin) / $track_step)}]
  for {set offset 0} {$offset < $track_count} {incr offset} {
    foreach track [list [expr {$center - $offset}] [expr {$center + $offset}]] {
      set x [expr {$track_origin + $track * $track_step}]
      set inside 0
      foreach stretch $allowed {
        if {$x >= [lindex $stretch 0] && $x <= [lindex $stretch 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      set clear 1
      foreach other $taken {
        if {abs($other - $x) < $pin_spacing} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  error "no free south-edge track for a scan pin near [expr {double($target) / [[ord::get_db_block] getDbUnitsPerMicron]}] um"
}

array unset scan_pin_x
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ends [list scan_in [lindex $chain_flops($chain) 0] scan_out [lindex $chain_flops($chain) end]]
  foreach {port flop} $ends {
    set x [free_track [lindex [$flop getLocation] 0]]
    lappend taken $x
    set scan_pin_x(${port}\[$chain\]) [expr {double($x) / $dbu}]
    place_pin -pin_name "${port}\[$chain\]" -layer M5 \
      -location [list [expr {double($x) / $dbu}] [expr {double($pin_half) / $dbu}]] \
      -pin_size [list 0.024 [expr {2.0 * $pin_half / $dbu}]]
  }
}

# The pin order file gets the new places.
set order_path [file join $::env(RESULTS_DIR) pin_order.csv]
set stream [open $order_path]
set order_rows [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set stream [open $order_path w]
foreach row $order_rows {
  set fields [split $row ,]
  set port [lindex $fields 0]
  if {[info exists scan_pin_x($port)]} {
    lset fields 3 [format %.3f $scan_pin_x($port)]
  }
  puts $stream [join $fields ,]
}
close $stream

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set lockups {}
array unset chain_rows
array unset wire_length
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_net [[lindex $scan_inputs $chain] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_${chain}_net"]
    [lindex $scan_inputs $chain] connect $in_net
  }
  set previous_net   $in_net
  set there          [list [[[lindex $scan_inputs $chain] getBBox] xMin] [[[lindex $scan_inputs $chain] getBBox] yMin]]
  set wire_length($chain) 0
  set previous_flop  ""
  set position       0
  foreach flop $chain_flops($chain) {
    set clock $clock_of([$flop getName])

    # Lockup latch on the launching flop's own clock net. It is open while
    # that clock is low, so the next flop captures half a cycle later.
    if {$previous_flop ne "" && $clock_of([$previous_flop getName]) ne $clock} {
      regexp {_ASAP7_75t_(R|L|SL)$} [[$previous_flop getMaster] getName] -> flavor
      set latch_name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block [$db findMaster "${lockup_cell}_$flavor"] $latch_name]
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm D]   connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q]   connect $latch_net
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      lappend lockups [list $chain $position $latch_name $clock_of([$previous_flop getName]) $clock]
      set previous_net $latch_net
    }

    set scan_input [$flop findITerm SI]
    set old_net    [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous_net
    if {$old_net ne "NULL"} {
      incr ties_removed [remove_idle_ties $block $old_net]
    }

    set output_net [[$flop findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "scan_${chain}_${position}_qn"]
      [$flop findITerm QN] connect $output_net
    }
    lappend chain_rows($chain) [list $position [$flop getName] $clock [expr {($position + 1) % 2}]]
    set here [$flop getLocation]
    set wire_length($chain) [expr {$wire_length($chain) + abs([lindex $here 0] - [lindex $there 0]) \
                                                          + abs([lindex $here 1] - [lindex $there 1])}]
    set there $here
    set previous_net  $output_net
    set previous_flop $flop
    incr position
  }

  # The tie cell that held the port low gives way to a buffer from the last
  # flop, which keeps the port's load off the flop's functional net.
  set out_net [[lindex $scan_outputs $chain] getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out_${chain}_net"]
    [lindex $scan_outputs $chain] connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$inst getName] ([[$inst getMaster] getName])"
    }
    $iterm disconnect
    odb::dbInst_destroy $inst
    incr ties_removed
  }
  set wire_length($chain) [expr {$wire_length($chain) \
    + abs([[[lindex $scan_outputs $chain] getBBox] xMin] - [lindex $there 0]) \
    + abs([[[lindex $scan_outputs $chain] getBBox] yMin] - [lindex $there 1])}]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$previous_flop getLocation]
  $buffer setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Balance and chain file
# -----------------------------------------------------------------------------

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [llength $chain_rows($chain)]
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {double($longest - $shortest) / $longest}]
if {$spread > $balance_limit} {
  error "chain lengths $shortest to $longest differ by [format %.1f [expr {100 * $spread}]]%"
}

# Each flop's QN carries the scan input inverted once more than its position,
# so a chain of odd length inverts from scan_in to scan_out.
set chain_file [file join $::env(RESULTS_DIR) scan_chains.csv]
set stream [open $chain_file w]
puts $stream "chain,position,instance,clock,inverted"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach row $chain_rows($chain) {
    lassign $row position name clock inverted
    # The database escapes brackets inside names, the netlist does not.
    set name [string map {\\ ""} $name]
    if {[string first , $name] >= 0} {
      error "instance name $name holds a comma"
    }
    puts $stream "$chain,$position,$name,$clock,$inverted"
  }
}
close $stream

# The clock tree stage reorders the chains and rewrites the chain file, so the
# order of the placed netlist is kept under the stage's own name.
file copy -force $chain_file [file join $::env(RESULTS_DIR) 3_scan_chains.csv]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

puts "Scan stitch: $flop_count scan flops in $chain_count chains, written to $chain_file"
puts [format "  %-6s %-8s %-8s %-8s %-10s %s" chain length clk aclk scan_out "wire (um, pin to pin)"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set counts [dict create clk 0 aclk 0]
  foreach row $chain_rows($chain) {
    dict incr counts [lindex $row 2]
  }
  set length [llength $chain_rows($chain)]
  puts [format "  %-6d %-8d %-8d %-8d %-10s %.0f" $chain $length [dict get $counts clk] [dict get $counts aclk] \
    [expr {$length % 2 ? "inverted" : "true"}] [expr {double($wire_length($chain)) / $dbu}]]
}
puts [format "  balance: %d to %d flops, %.2f%% of the longest" $shortest $longest [expr {100 * $spread}]]
puts "  lockup latches: [llength $lockups]"
foreach lockup $lockups {
  lassign $lockup chain position name from to
  puts "    $name in chain $chain before position $position, $from to $to"
}
puts "  clock gates with the test enable on scan_en: $gate_count"
puts "  scan enables reconnected to scan_en: $enables_fixed"
puts "  tie cells removed: $ties_removed"
puts "  left out, reset synchronizer stages: [llength $left_out]"
foreach name $left_out {
  puts "    $name"
}
