# =============================================================================
# check_floorplan.tcl    Floorplan targets on a placed DEF
# =============================================================================

# Limits
# The placed utilization counts taps, tie cells and repair buffers on top of
# the 50% start, so its band is wider than the start's.
set aspect_ratio        1.6
set notch_width_share   0.40
set notch_height_share  0.45
set shape_tolerance     0.01
set utilization_low     0.45
set utilization_high    0.60
set memory_master       fakeregfile_128x64
set memory_halo         1.08
set channel_min         14.0
set top_layer           M7
set track_share_max     {M6 0.25 M7 0.30}
set feed_pitch          30.0
set middle_window       5.0

set failures 0
set checks   0

proc result {ok name detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc polygon_points {polygon} {
  set points [$polygon getPoints]
  if {[llength $points] > 1} {
    return $points
  }
  set pairs {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend pairs [list [[$points get $i] getX] [[$points get $i] getY]]
  }
  return $pairs
}

proc box_layer {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  if {[$box getBlockVia] ne "NULL"} {
    return [[$box getBlockVia] getTopLayer]
  }
  return [[$box getTechVia] getTopLayer]
}

proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

proc judged {inst} {
  global stage
  return [expr {$stage eq "detail" || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}}]
}

# -----------------------------------------------------------------------------
# Design and settings
# -----------------------------------------------------------------------------

# A global placement is not legal yet: there the keep-outs hold only the fixed
# objects, and the grid is checked without the cells on its rails.
set stage $::env(CHECK_STAGE)
if {$stage ni {global detail}} {
  error "CHECK_STAGE must be global or detail, not '$stage'"
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set settings {}
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

# A level whose area sets its outline gives its own band.
if {[dict exists $settings FLOORPLAN_UTILIZATION_BAND]} {
  set band [dict get $settings FLOORPLAN_UTILIZATION_BAND]
  if {[llength $band] != 2 || ![string is double -strict [lindex $band 0]] || \
      ![string is double -strict [lindex $band 1]] || [lindex $band 0] >= [lindex $band 1]} {
    error "FLOORPLAN_UTILIZATION_BAND in $::env(CHECK_CONFIG) is '$band', not two ascending fractions"
  }
  lassign $band utilization_low utilization_high
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die       [$block getDieArea]
set die_pairs [polygon_points [$block getDieAreaPolygon]]
set width     [um [$die xMax]]
set height    [um [$die yMax]]
set inner     {}
foreach pair $die_pairs {
  lassign $pair x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    lappend inner $pair
  }
}
set distinct [lsort -unique $die_pairs]
set l_shape [expr {[llength $distinct] == 6 && [llength $inner] == 1 && [$die xMin] == 0 && [$die yMin] == 0}]
result $l_shape "die shape" "[llength $distinct] corners, [llength $inner] inside the bounding box"

if {$l_shape} {
  lassign [lindex $inner 0] step_x step_y
  set step_x [um $step_x]
  set step_y [um $step_y]
  set notch_width  [expr {$width - $step_x}]
  set notch_height [expr {$height - $step_y}]
  set ratio [expr {$width / $height}]
  result [expr {abs($ratio - $aspect_ratio) <= $aspect_ratio * $shape_tolerance}] "aspect ratio" \
    [format "%.3f for %.2f x %.2f um" $ratio $width $height]
  set share_x [expr {$notch_width / $width}]
  set share_y [expr {$notch_height / $height}]
  result [expr {abs($share_x - $notch_width_share) <= $shape_tolerance &&
                abs($share_y - $notch_height_share) <= $shape_tolerance}] "notch" \
    [format "%.2f x %.2f um at the northeast, %.3f of the width and %.3f of the height" \
      $notch_width $notch_height $share_x $share_y]
} else {
  set step_x $width
  set step_y $height
}

# -----------------------------------------------------------------------------
# Utilization over the L-shaped core
# -----------------------------------------------------------------------------

# The core's notch corner lies the die's margin in from the die's.
set core      [$block getCoreArea]
set corner_x  [expr {round($step_x * $dbu) - ([$die xMax] - [$core xMax])}]
set corner_y  [expr {round($step_y * $dbu) - ([$die yMax] - [$core yMax])}]
set core_area [expr {([um [$core dx]] * [um [$core dy]] -
                      [um [expr {[$core xMax] - $corner_x}]] * [um [expr {[$core yMax] - $corner_y}]])}]
set cell_area 0.0
set memory_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $memory_master} {
    set memory_area [expr {$memory_area + $area}]
    lappend memories $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $memory_area) / $core_area}]
result [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] "utilization" \
  [format "%.1f%% (cells %.0f um2, memories %.0f um2, core %.0f um2), limits %.0f to %.0f%%" \
    [expr {100 * $utilization}] $cell_area $memory_area $core_area \
    [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set notch_lx [expr {round($step_x * $dbu)}]
set notch_ly [expr {round($step_y * $dbu)}]
set notch_ux [$die xMax]
set notch_uy [$die yMax]

set in_notch {}
foreach inst [$block getInsts] {
  if {[judged $inst] && [overlaps [$inst getBBox] $notch_lx $notch_ly $notch_ux $notch_uy]} {
    lappend in_notch [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $notch_lx $notch_ly $notch_ux $notch_uy]} {
        lappend in_notch "[$net getName] [[box_layer $box] getName] wire"
      }
    }
  }
}
result [expr {[llength $in_notch] == 0}] "notch empty" \
  "[llength $in_notch] objects in the notch [lrange $in_notch 0 4]"

set halo [expr {round($memory_halo * $dbu)}]
set in_halo {}
foreach memory $memories {
  set box [$memory getBBox]
  set lx [expr {[$box xMin] - $halo}]
  set ly [expr {[$box yMin] - $halo}]
  set ux [expr {[$box xMax] + $halo}]
  set uy [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {$inst ne $memory && [judged $inst] && [overlaps [$inst getBBox] $lx $ly $ux $uy]} {
      lappend in_halo "[$inst getName] near [$memory getName]"
    }
  }
}
result [expr {[llength $in_halo] == 0}] "memory halos" \
  "[llength $in_halo] instances within $memory_halo um of a memory [lrange $in_halo 0 2]"

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

# Edge of each port prefix: west (x = 0), south (y = 0), notch_x (the notch's
# upright edge) and notch_y (its lower edge).
set side_rules {
  req_*       west
  grant*      notch_x
  credit_*    notch_y
  ack_*       notch_y
  feedback_*  south
  s_axi_*     south
  scan_*      south
  test_mode   south
  clk         south
  aclk        south
  rst_n       south
  aresetn     south
}
set middle_ports {clk aclk rst_n aresetn}

set wrong {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {pattern rule_edge} $side_rules {
    if {[string match $pattern $name]} {
      set edge $rule_edge
      break
    }
  }
  set box [$bterm getBBox]
  if {$edge eq "" || [$box xMax] <= [$box xMin]} {
    lappend wrong "$name (no rule or no shape)"
    continue
  }
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  switch $edge {
    west    { set ok [expr {$lx == 0.0}] }
    south   { set ok [expr {$ly == 0.0}] }
    notch_x { set ok [expr {abs($ux - $step_x) < 1e-6 && $ly >= $step_y}] }
    notch_y { set ok [expr {abs($uy - $step_y) < 1e-6 && $lx >= $step_x}] }
  }
  if {$ok && $name in $middle_ports} {
    set ok [expr {abs(($lx + $ux) / 2 - $width / 2) <= $middle_window}]
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
        set ok 0
      }
    }
  }
  if {!$ok} {
    lappend wrong [format "%s (%s expected, at %.3f %.3f)" $name $edge $lx $ly]
  }
  incr placed
}
result [expr {[llength $wrong] == 0}] "pin sides" \
  "$placed ports, [llength $wrong] off their edge [lrange $wrong 0 3]"

# -----------------------------------------------------------------------------
# Memory row
# -----------------------------------------------------------------------------

array unset bank_memory
foreach memory $memories {
  if {[regexp {(load|state)_bank\\?\[([0-9]+)\\?\]} [$memory getName] -> table bank]} {
    set bank_memory($table,$bank) $memory
  }
}
result [expr {[llength $memories] == 8 && [array size bank_memory] == 8}] "memory count" \
  "[llength $memories] memories, [array size bank_memory] named by bank"

set row_y {}
for {set bank 0} {$bank < 4} {incr bank} {
  if {![info exists bank_memory(load,$bank)] || ![info exists bank_memory(state,$bank)]} {
    result 0 "pair $bank" "load_bank\[$bank\] or state_bank\[$bank\] missing"
    continue
  }
  set load  $bank_memory(load,$bank)
  set state $bank_memory(state,$bank)
  set load_box  [$load getBBox]
  set state_box [$state getBBox]
  set channel   [um [expr {[$state_box xMin] - [$load_box xMax]}]]
  set upright   [expr {[$load_box getDY] > [$load_box getDX] && [$state_box getDY] > [$state_box getDX]}]
  set facing    [expr {[$load getOrient] eq "MY" && [$state getOrient] eq "R0"}]
  set on_grid   [expr {[$load_box yMin] % 48 == 0 && [$state_box yMin] % 48 == 0}]
  set fixed     [expr {[$load getPlacementStatus] in {FIRM LOCKED COVER} &&
                       [$state getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$upright && $facing && $on_grid && $fixed && $channel >= $channel_min}] "pair $bank" \
    [format "load %s, state %s, channel %.2f um (at least %.1f), M4 tracks %s, fixed %s" \
      [$load getOrient] [$state getOrient] $channel $channel_min \
      [expr {$on_grid ? "kept" : "missed"}] [expr {$fixed ? "yes" : "no"}]]
  lappend row_y [$load_box yMin] [$state_box yMin]
}
set clashes {}
foreach memory $memories {
  set box [$memory getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] ||
      [overlaps $box $notch_lx $notch_ly $notch_ux $notch_uy]} {
    lappend clashes "[$memory getName] outside the die"
  }
  foreach other $memories {
    set other_box [$other getBBox]
    if {$other ne $memory &&
        [overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
      lappend clashes "[$memory getName] on [$other getName]"
    }
  }
}
result [expr {[llength $clashes] == 0}] "memory legality" \
  "[llength $clashes] memories outside the die or overlapping [lrange $clashes 0 2]"

set row_y [lsort -unique $row_y]
set bottom [expr {[llength $row_y] == 1 ? [um [lindex $row_y 0]] : -1}]
result [expr {[llength $row_y] == 1 && $bottom >= 0 && $bottom <= 3.0}] "memory row" \
  "one row at the south edge, bottom at [join [lmap y $row_y {um $y}] { }] um"

# -----------------------------------------------------------------------------
# Routing layers and grid
# -----------------------------------------------------------------------------

set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
result [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER" "$max_layer in the settings, $top_layer required"

set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend above [$layer getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [box_layer $box]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
}
result [expr {[llength $above] == 0}] "layers above $top_layer" "[llength $above] found [lrange $above 0 3]"

# Supply pins of every instance on their nets, and both grids whole
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $unpowered] == 0}] "supply pins" \
  "[llength $unpowered] supply pins off VDD or VSS [lrange $unpowered 0 3]"

foreach net_name {VDD VSS} {
  if {$stage eq "detail"} {
    set grid_ok [expr {![catch {check_power_grid -net $net_name} message]}]
  } else {
    set grid_ok [expr {![catch {check_power_grid -net $net_name -floorplanning} message]}]
  }
  result $grid_ok "$net_name grid" [expr {$grid_ok ? "connected" : $message}]
}

# Supply straps by net and layer
array unset straps
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps($net_name,[[$box getTechLayer] getName]) \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Track share: a track counts as taken where a minimum wire on it would break
# the wide-metal spacing to a strap.
foreach {layer_name share_max} $track_share_max {
  set layer    [$tech findLayer $layer_name]
  set grid     [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  lassign [$grid [expr {$vertical ? "getGridPatternX" : "getGridPatternY"}] 0] origin count step
  set reach    [expr {[$layer getWidth] / 2 + 72}]
  set spans    {}
  foreach net_name {VDD VSS} {
    if {![info exists straps($net_name,$layer_name)]} {
      continue
    }
    foreach strap $straps($net_name,$layer_name) {
      lassign $strap lx ly ux uy
      lappend spans [expr {$vertical ? [list $lx $ux] : [list $ly $uy]}]
    }
  }
  set spans [lsort -unique $spans]
  set taken 0
  for {set track 0} {$track < $count} {incr track} {
    set position [expr {$origin + $track * $step}]
    foreach span $spans {
      lassign $span low high
      if {$position > $low - $reach && $position < $high + $reach} {
        incr taken
        break
      }
    }
  }
  set share [expr {double($taken) / $count}]
  result [expr {$share <= $share_max}] "$layer_name track share" \
    [format "%.1f%% of %d tracks (at most %.0f%%)" [expr {100 * $share}] $count [expr {100 * $share_max}]]
}

# Feed points: each lies on a strap of its own net, on a 30 um grid per net,
# with VSS half a pitch from VDD.
set sources [open $::env(CHECK_SOURCES)]
gets $sources
set off_strap {}
array unset first
set rows 0
while {[gets $sources line] >= 0} {
  lassign [split $line ,] net_name layer_name x y
  incr rows
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set hit 0
  if {[info exists straps($net_name,$layer_name)]} {
    foreach strap $straps($net_name,$layer_name) {
      lassign $strap lx ly ux uy
      if {$px > $lx && $px < $ux && $py > $ly && $py < $uy} {
        set hit 1
        break
      }
    }
  }
  if {!$hit} {
    lappend off_strap "$net_name $x $y"
  }
  if {![info exists first($net_name)]} {
    set first($net_name) [list $x $y]
  }
  lassign $first($net_name) x0 y0
  # Distance to the nearest node, since a remainder can come out a hair
  # under a whole pitch
  set gx [expr {($x - $x0) / $feed_pitch}]
  set gy [expr {($y - $y0) / $feed_pitch}]
  if {abs($gx - round($gx)) * $feed_pitch > 1e-6 || abs($gy - round($gy)) * $feed_pitch > 1e-6} {
    lappend off_strap "$net_name $x $y off the grid"
  }
}
close $sources
set offset_ok 0
if {[info exists first(VDD)] && [info exists first(VSS)]} {
  set dx [expr {fmod(abs([lindex $first(VSS) 0] - [lindex $first(VDD) 0]), $feed_pitch)}]
  set dy [expr {fmod(abs([lindex $first(VSS) 1] - [lindex $first(VDD) 1]), $feed_pitch)}]
  set offset_ok [expr {abs($dx - $feed_pitch / 2) < 1e-6 && abs($dy - $feed_pitch / 2) < 1e-6}]
}
result [expr {$rows > 0 && [llength $off_strap] == 0 && $offset_ok}] "feed points" \
  "$rows points, [llength $off_strap] off their straps or grid [lrange $off_strap 0 2], VSS half a pitch from VDD: [expr {$offset_ok ? "yes" : "no"}]"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures of $checks checks)"
  exit 1
}
puts "check_floorplan: PASS ($checks checks)"
exit 0
