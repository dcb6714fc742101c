# =============================================================================
# scan_pins_compact.tcl    Scan pins of the compact outline in release 1.3.1's order
# =============================================================================

# Release 1.3.1's scan pins lie where the scan stitch of its layout put them,
# among the other south pins. Here they are placed first, before the chains
# exist, at release 1.3.1's places carried over to this outline: in a pin
# channel or a gap of the memory row by the row's shift, in a side strip in
# proportion to the strip's width. The chains are then stitched to end near
# them, and the pins stay (Specification, section Compact outline, Pins).
#
# Inputs: COMPACT_PIN_ORDER, release 1.3.1's pin order file, and
# COMPACT_RELEASE_DEF, a DEF of release 1.3.1's floorplan for its memory row
# and outline.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set min_spacing 0.288
set pin_half    0.12

# -----------------------------------------------------------------------------
# Release 1.3.1's south pins, memory row and core
# -----------------------------------------------------------------------------

set release_south {}
set stream [open $::env(COMPACT_PIN_ORDER)]
gets $stream header
if {$header ne "port,edge,layer,x_um,y_um"} {
  error "$::env(COMPACT_PIN_ORDER): header is '$header'"
}
while {[gets $stream row] >= 0} {
  set fields [split $row ,]
  if {[llength $fields] != 5} {
    error "$::env(COMPACT_PIN_ORDER): unparsed row '$row'"
  }
  lassign $fields port edge layer x y
  if {$edge eq "south"} {
    lappend release_south [list $port $x]
  }
}
close $stream
set release_south [lsort -real -index 1 $release_south]
set release_scan [lsearch -all -inline -regexp -index 0 $release_south {^scan_(in|out)\[}]
if {[llength $release_scan] != 24} {
  error "[llength $release_scan] scan pins on the south edge of $::env(COMPACT_PIN_ORDER), not 24"
}

set memory_master fakeregfile_128x64
set memory_width  [expr {double([[[ord::get_db] findMaster $memory_master] getWidth]) / $dbu}]
set release_memories {}
set release_die_width ""
set release_dbu ""
set stream [open $::env(COMPACT_RELEASE_DEF)]
while {[gets $stream line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
    set release_dbu $units
  } elseif {[regexp {^DIEAREA (.*);} $line -> points]} {
    set release_die_width 0
    foreach {open x y close} $points {
      set release_die_width [expr {max($release_die_width, $x)}]
    }
  } elseif {[regexp "$memory_master \\+ (?:FIXED|PLACED) \\( (\[0-9\]+) (\[0-9\]+) \\)" $line -> x y]} {
    lappend release_memories $x
  } elseif {[string match "PINS *" $line]} {
    break
  }
}
close $stream
if {$release_dbu eq "" || $release_die_width eq "" || [llength $release_memories] != 8} {
  error "$::env(COMPACT_RELEASE_DEF): units '$release_dbu', die width '$release_die_width', [llength $release_memories] memories"
}
set release_memories [lmap x [lsort -integer $release_memories] {expr {double($x) / $release_dbu}}]
set release_die_width [expr {double($release_die_width) / $release_dbu}]

# This outline's memory row and core (the same core margin as release 1.1's)
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    lappend memories [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
}
set memories [lsort -real $memories]
set core        [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set die_width   [expr {double([[$block getDieArea] xMax]) / $dbu}]
set release_core_right [expr {$release_die_width - ($die_width - $core_right)}]
set row_shift   [expr {[lindex $memories 0] - [lindex $release_memories 0]}]

# Anchors that tie release places to this outline's: the core edges, the
# memory edges and every other south pin, which pins.tcl has placed here in
# the release's order. A scan pin goes between the two anchors around its
# release place, in proportion, so that it keeps its neighbours.
set anchors [list [list $core_left $core_left] [list $release_core_right $core_right]]
foreach low $release_memories here $memories {
  lappend anchors [list $low $here] [list [expr {$low + $memory_width}] [expr {$here + $memory_width}]]
}
foreach entry $release_south {
  lassign $entry port x
  if {[regexp {^scan_(in|out)\[} $port]} {
    continue
  }
  set box [[$block findBTerm $port] getBBox]
  lappend anchors [list $x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]]
}
set anchors [lsort -real -index 0 $anchors]

proc carried {x} {
  upvar anchors anchors
  foreach left [lrange $anchors 0 end-1] right [lrange $anchors 1 end] {
    lassign $left x0 y0
    lassign $right x1 y1
    if {$x >= $x0 && $x <= $x1} {
      if {$x1 == $x0} {
        return $y0
      }
      return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
    }
  }
  error "release pin at $x um lies outside the release core"
}

# -----------------------------------------------------------------------------
# Scan pins at their carried places
# -----------------------------------------------------------------------------

set layer [$tech findLayer M5]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step

# Centres of the other south pins, in database units
set others {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] == 0} {
    lappend others [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# Each scan pin takes the track nearest its carried place that keeps the
# scan stitch's spacing to every pin placed so far and stays between the
# places of its release neighbours, so that the order holds.
set spacing [expr {round($min_spacing * $dbu)}]
array unset placed_x
set index 0
foreach entry $release_south {
  lassign $entry port x
  if {![regexp {^scan_(in|out)\[} $port]} {
    incr index
    continue
  }
  set lower $core_left
  if {$index > 0} {
    set previous [lindex $release_south [expr {$index - 1}]]
    set lower [carried [lindex $previous 1]]
    if {[info exists placed_x([lindex $previous 0])]} {
      set lower $placed_x([lindex $previous 0])
    }
  }
  set upper [expr {$index + 1 < [llength $release_south] ? [carried [lindex $release_south [expr {$index + 1}] 1]] : $core_right}]
  set target [carried $x]
  set centre [expr {round(($target * $dbu - $track_origin) / double($track_step))}]
  set chosen ""
  for {set offset 0} {$offset < 200 && $chosen eq ""} {incr offset} {
    foreach track [list [expr {$centre - $offset}] [expr {$centre + $offset}]] {
      set x_dbu [expr {$track_origin + $track * $track_step}]
      set x_um  [expr {double($x_dbu) / $dbu}]
      if {$x_um <= $lower || $x_um >= $upper} {
        continue
      }
      set clear 1
      foreach other $others {
        if {abs($other - $x_dbu) < $spacing} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set chosen $x_dbu
        break
      }
    }
  }
  if {$chosen eq ""} {
    error [format "no free track for %s between %.3f and %.3f um" $port $lower $upper]
  }
  lappend others $chosen
  set placed_x($port) [expr {double($chosen) / $dbu}]
  place_pin -pin_name $port -layer M5 -location [list $placed_x($port) $pin_half] -pin_size [list 0.024 [expr {2 * $pin_half}]]
  incr index
}

# -----------------------------------------------------------------------------
# Order and spacing against release 1.3.1
# -----------------------------------------------------------------------------

set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] == 0} {
    lappend south [list [$bterm getName] [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]]
  }
}
set south [lsort -real -index 1 $south]
set names_here    [lmap entry $south {lindex $entry 0}]
set names_release [lmap entry $release_south {lindex $entry 0}]
if {$names_here ne $names_release} {
  foreach a $names_here b $names_release {
    if {$a ne $b} {
      error "south pin order differs from release 1.3.1's: $a where the release has $b"
    }
  }
}
set closest 1e9
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
  if {[regexp {^scan_(in|out)\[} [lindex $left 0]] || [regexp {^scan_(in|out)\[} [lindex $right 0]]} {
    set closest [expr {min($closest, [lindex $right 1] - [lindex $left 1])}]
  }
}
if {$closest < $min_spacing - 1e-6} {
  error [format "a scan pin %.3f um from its neighbour, under %.3f" $closest $min_spacing]
}

# -----------------------------------------------------------------------------
# Pin order files
# -----------------------------------------------------------------------------

# pin_order.csv gets the scan pins' places. The scan stitch rewrites it with
# what it does to the pins, so the floorplan's places are kept apart too.
set order_path [file join $::env(RESULTS_DIR) pin_order.csv]
set stream [open $order_path]
set order_rows [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set stream [open $order_path w]
foreach row $order_rows {
  set fields [split $row ,]
  set port [lindex $fields 0]
  if {[info exists placed_x($port)]} {
    lset fields 3 [format %.3f $placed_x($port)]
  }
  puts $stream [join $fields ,]
}
close $stream
file copy -force $order_path [file join $::env(RESULTS_DIR) pin_order_floorplan.csv]

puts [format "Scan pins: 24 at release 1.3.1's places carried over, memory row shifted %.3f um, south order equal to release 1.3.1's (%d pins), scan pins at least %.3f um from their neighbours" \
  $row_shift [llength $south] $closest]
