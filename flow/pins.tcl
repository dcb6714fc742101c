# =============================================================================
# pins.tcl    Port placement by edge, in data flow order
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Die corners
# The notch corner is the one vertex of the L that lies inside the bounding
# box. Polygon points come as a list of pairs or as a vector of points,
# depending on the database build.
set die_box    [$block getDieArea]
set die_width  [expr {double([$die_box xMax]) / $dbu}]
set die_height [expr {double([$die_box yMax]) / $dbu}]
set points     [[$block getDieAreaPolygon] getPoints]
set corners    {}
if {[llength $points] > 1} {
  set corners $points
} else {
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend corners [list [[$points get $i] getX] [[$points get $i] getY]]
  }
}
foreach corner $corners {
  lassign $corner x y
  if {$x > 0 && $x < [$die_box xMax] && $y > 0 && $y < [$die_box yMax]} {
    set step_x [expr {double($x) / $dbu}]
    set step_y [expr {double($y) / $dbu}]
  }
}
if {![info exists step_x]} {
  error "the die has no notch: [$block getDieAreaPolygon]"
}

set pin_length 0.24
set pin_width  0.024
set pin_order  {}

# Bus bits in ascending order
proc port_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# One group of pins spread evenly over a stretch of an edge
# Edges: west (x = 0), south (y = 0), notch_x (the notch's upright edge) and
# notch_y (its lower edge). Each pin lies inside the die and ends on its edge.
proc place_group {names layer_name edge from to} {
  upvar block block tech tech dbu dbu pin_length pin_length pin_width pin_width
  upvar step_x step_x step_y step_y pin_order pin_order

  set layer [$tech findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] \
    [expr {[$layer getDirection] eq "HORIZONTAL" ? "getGridPatternY" : "getGridPatternX"}] 0] \
    origin count step

  set spacing [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set along [expr {[llength $names] == 1 ? ($from + $to) / 2.0 : $from + $index * $spacing}]
    set track [expr {round(($along * $dbu - $origin) / double($step))}]
    set along [expr {($origin + $track * $step) / double($dbu)}]
    switch $edge {
      west    { set location [list [expr {$pin_length / 2}] $along] }
      notch_x { set location [list [expr {$step_x - $pin_length / 2}] $along] }
      south   { set location [list $along [expr {$pin_length / 2}]] }
      notch_y { set location [list $along [expr {$step_y - $pin_length / 2}]] }
    }
    if {$edge in {west notch_x}} {
      set size [list $pin_length $pin_width]
    } else {
      set size [list $pin_width $pin_length]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    lappend pin_order [list $name $edge $layer_name {*}[lmap value $location {format %.3f $value}]]
    incr index
  }
}

# -----------------------------------------------------------------------------
# West edge: request ports, one source after another from the south
# -----------------------------------------------------------------------------

set request_pins {}
for {set source 0} {$source < 16} {incr source} {
  lappend request_pins "req_valid\[$source\]"
  for {set bit 0} {$bit < 26} {incr bit} {
    lappend request_pins "req_data\[[expr {26 * $source + $bit}]\]"
  }
  lappend request_pins "req_ready\[$source\]"
}
place_group $request_pins M4 west 2.0 [expr {$die_height - 2.0}]

# -----------------------------------------------------------------------------
# Notch, upright edge: grant buses
# -----------------------------------------------------------------------------

set grant_pins [concat \
  grant0_valid [port_bits grant0_data 40] \
  grant1_valid [port_bits grant1_data 40]]
place_group $grant_pins M4 notch_x [expr {$step_y + 2.0}] [expr {$die_height - 2.0}]

# -----------------------------------------------------------------------------
# Notch, lower edge: credit returns nearest the corner, then acknowledges
# -----------------------------------------------------------------------------

set return_pins [concat \
  [port_bits credit_valid 2] [port_bits credit_vc 10] \
  ack_valid [port_bits ack_dest 9] [port_bits ack_path 4] ack_ordered [port_bits ack_count 4]]
place_group $return_pins M5 notch_y [expr {$step_x + 2.0}] [expr {$step_x + 32.0}]

# -----------------------------------------------------------------------------
# South edge
# -----------------------------------------------------------------------------

# South ports stand only where no memory lies above them, so that their wires
# leave the edge without crossing the memory row on the lower layers. The
# stretches are the strips beside the row, the pin channels of the four pairs
# and the narrow gaps between the pairs' backs, from west to east.
set memory_halo $::env(MACRO_ROWS_HALO_X)
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
if {[llength $spans] != 8} {
  error "expected 8 placed memories before the south ports, found [llength $spans]"
}
set spans      [lsort -real -index 0 $spans]
set core       [$block getCoreArea]
set west_strip [list [expr {double([$core xMin]) / $dbu + 2.0}] \
                     [expr {[lindex $spans 0 0] - $memory_halo - 0.5}]]
set east_strip [list [expr {[lindex $spans end 1] + $memory_halo + 0.5}] \
                     [expr {double([$core xMax]) / $dbu - 2.0}]]
set channels {}
set gaps     {}
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
  set low  [lindex $left 1]
  set high [lindex $right 0]
  if {$high - $low > 10.0} {
    lappend channels [list [expr {$low + $memory_halo}] [expr {$high - $memory_halo}]]
  } else {
    lappend gaps [list $low $high]
  }
}

# Clocks and resets in the gap nearest the middle of the edge
set middle [expr {$die_width / 2}]
set middle_gap [lindex $gaps 0]
foreach gap $gaps {
  lassign $gap low high
  lassign $middle_gap best_low best_high
  if {abs(($low + $high) / 2 - $middle) < abs(($best_low + $best_high) / 2 - $middle)} {
    set middle_gap $gap
  }
}
lassign $middle_gap gap_low gap_high
place_group {rst_n clk aclk aresetn} M5 south [expr {$gap_low + 0.4}] [expr {$gap_high - 0.4}]

# Room for scan pins at both ends of every strip and channel
# Flops crowd the west of the die, so where a chain starts and ends is known
# only once they are placed. The scan chains then move each scan pin to the
# free track nearest its chain's end, so every stretch keeps room at both ends
# and its own group between. The scan pins stand in that room until then, in
# the order of their chains from west to east.
set pin_spans [concat [list $west_strip] $channels [list $east_strip]]
set scan_room 1.6
set scan_slots {}
foreach span $pin_spans {
  lassign $span low high
  lappend scan_slots [list [expr {$low + 0.2}] [expr {$low + $scan_room - 0.2}]] \
                     [list [expr {$high - $scan_room + 0.2}] [expr {$high - 0.2}]]
}
foreach slot $scan_slots chain [lsearch -all $scan_slots *] {
  place_group [list scan_in\[$chain\] scan_out\[$chain\]] M5 south {*}$slot
}

proc group_stretch {index} {
  upvar pin_spans pin_spans scan_room scan_room
  lassign [lindex $pin_spans $index] low high
  return [list [expr {$low + $scan_room}] [expr {$high - $scan_room}]]
}

# Test controls in the west strip
place_group {scan_en test_mode} M5 south {*}[group_stretch 0]

# One feedback message in each of the first two channels
place_group [concat feedback_valid\[0\] [lrange [port_bits feedback_data 48] 0 23]] \
  M5 south {*}[group_stretch 1]
place_group [concat feedback_valid\[1\] [lrange [port_bits feedback_data 48] 24 47]] \
  M5 south {*}[group_stretch 2]

# Configuration interface: write channels in the fourth channel, read
# channels in the east strip beside the AXI slave
place_group [concat \
  s_axi_awvalid s_axi_awready [port_bits s_axi_awaddr 12] \
  s_axi_wvalid s_axi_wready [port_bits s_axi_wdata 32] [port_bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [port_bits s_axi_bresp 2]] \
  M5 south {*}[group_stretch 4]
place_group [concat \
  s_axi_arvalid s_axi_arready [port_bits s_axi_araddr 12] \
  s_axi_rvalid s_axi_rready [port_bits s_axi_rdata 32] [port_bits s_axi_rresp 2]] \
  M5 south {*}[group_stretch 5]

# -----------------------------------------------------------------------------
# Pin order for the top level
# -----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: [join $unplaced { }]"
}

set order_file [open $::env(RESULTS_DIR)/pin_order.csv w]
puts $order_file "port,edge,layer,x_um,y_um"
foreach row $pin_order {
  puts $order_file [join $row ,]
}
close $order_file

# -----------------------------------------------------------------------------
# Notch obstruction clear of the notch pins
# -----------------------------------------------------------------------------

# The floorplan blocks every layer over the notch, and that obstruction abuts
# the ends of the notch pins, so the router reported a short and an
# end-of-line spacing error on each of them. Nothing of the block lies in the
# notch, and the top connects these pins there, so the obstruction on the pin
# layers is kept clear of each pin end and of its sides. The router spaces an
# obstruction as wide metal, 72 nm from a minimum-width wire, so the clearance
# is two M4 and M5 pitches.
set notch_clearance 0.096
set notch_box [list [expr {round($step_x * $dbu)}] [expr {round($step_y * $dbu)}] \
                    [$die_box xMax] [$die_box yMax]]
array unset pockets
foreach row $pin_order {
  lassign $row name edge layer_name
  if {$edge ni {notch_x notch_y}} {
    continue
  }
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set clearance [expr {round($notch_clearance * $dbu)}]
  if {$edge eq "notch_x"} {
    lappend pockets($layer_name) [list x [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
  } else {
    lappend pockets($layer_name) [list y [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
  }
}

set reshaped 0
foreach layer_name [array names pockets] {
  set layer [$tech findLayer $layer_name]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer || \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $notch_box} {
      continue
    }
    odb::dbObstruction_destroy $obstruction
    lassign $notch_box x1 y1 x2 y2
    set clearance [expr {round($notch_clearance * $dbu)}]
    set axis [lindex $pockets($layer_name) 0 0]

    # Body of the notch behind the pockets, then the strip between them
    if {$axis eq "x"} {
      odb::dbObstruction_create $block $layer [expr {$x1 + $clearance}] $y1 $x2 $y2
      set from $y1
      foreach pocket [lsort -integer -index 1 $pockets($layer_name)] {
        lassign $pocket axis low high
        if {$low > $from} {
          odb::dbObstruction_create $block $layer $x1 $from [expr {$x1 + $clearance}] $low
        }
        set from $high
      }
      odb::dbObstruction_create $block $layer $x1 $from [expr {$x1 + $clearance}] $y2
    } else {
      odb::dbObstruction_create $block $layer $x1 [expr {$y1 + $clearance}] $x2 $y2
      set from $x1
      foreach pocket [lsort -integer -index 1 $pockets($layer_name)] {
        lassign $pocket axis low high
        if {$low > $from} {
          odb::dbObstruction_create $block $layer $from $y1 $low [expr {$y1 + $clearance}]
        }
        set from $high
      }
      odb::dbObstruction_create $block $layer $from $y1 $x2 [expr {$y1 + $clearance}]
    }
    incr reshaped
  }
}
if {$reshaped != [llength [array names pockets]]} {
  error "found $reshaped notch obstructions on the pin layers [array names pockets], expected one each"
}
puts "Notch obstruction cleared in front of the notch pins on [join [lsort [array names pockets]] {, }]"

# Keep-out inside the die along the notch
# Sign-off spaces every wire from the notch as from wide metal, 72 nm, except
# the notch pins, which end on its edge. The pockets above hide the notch
# from the router beside each pin, where an ECO route once put another net's
# via 62 nm from the edge. A band 72 nm deep inside the die, on every routing
# layer, stands in for the notch there. It is open only at the pins, 72 nm
# to each side of them, where no other net fits.
set band      [expr {round(0.072 * $dbu)}]
set die_xmax  [$die_box xMax]
set die_ymax  [$die_box yMax]
set notch_x0  [expr {round($step_x * $dbu)}]
set notch_y0  [expr {round($step_y * $dbu)}]
set openings_x {}
set openings_y {}
foreach row $pin_order {
  lassign $row name edge
  if {$edge ni {notch_x notch_y}} {
    continue
  }
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {$edge eq "notch_x"} {
    lappend openings_y [list [expr {[$box yMin] - $band}] [expr {[$box yMax] + $band}]]
  } else {
    lappend openings_x [list [expr {[$box xMin] - $band}] [expr {[$box xMax] + $band}]]
  }
}
set band_pieces 0
for {set level 2} {$level <= 7} {incr level} {
  set layer [$tech findLayer M$level]

  # Upright edge, from the lower band to the top of the die
  set from $notch_y0
  foreach opening [lsort -integer -index 0 $openings_y] {
    lassign $opening low high
    if {$low > $from} {
      odb::dbObstruction_create $block $layer [expr {$notch_x0 - $band}] $from $notch_x0 $low
      incr band_pieces
    }
    set from $high
  }
  odb::dbObstruction_create $block $layer [expr {$notch_x0 - $band}] $from $notch_x0 $die_ymax
  incr band_pieces

  # Lower edge, from the inner corner to the east edge of the die
  set from [expr {$notch_x0 - $band}]
  foreach opening [lsort -integer -index 0 $openings_x] {
    lassign $opening low high
    if {$low > $from} {
      odb::dbObstruction_create $block $layer $from [expr {$notch_y0 - $band}] $low $notch_y0
      incr band_pieces
    }
    set from $high
  }
  odb::dbObstruction_create $block $layer $from [expr {$notch_y0 - $band}] $die_xmax $notch_y0
  incr band_pieces
}
puts "Keep-out band inside the notch edges: $band_pieces pieces on M2 to M7"
