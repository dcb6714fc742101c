# =============================================================================
# scan_pins_1ghz.tcl    Scan pins of the grade at release 1.1's places
# =============================================================================

# The stitch moves each scan pin to the south-edge track nearest its chain's
# end. The grade must keep release 1.1's pins, so every scan pin goes back to
# its released place once the chains are stitched, and the chains take the
# longer wire.
set release_order [open $::env(GRADE_PIN_ORDER)]
gets $release_order
array unset released
while {[gets $release_order row] >= 0} {
  lassign [split $row ,] port edge layer x y
  if {[regexp {^scan_(in|out)\[} $port]} {
    set released($port) [list $edge $layer $x $y]
  }
}
close $release_order
if {[array size released] != 24} {
  error "[array size released] scan pins in $::env(GRADE_PIN_ORDER), not 24"
}

foreach port [lsort [array names released]] {
  lassign $released($port) edge layer x y
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBoxes]
  set box [lindex $box 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set size [list [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
}

# Pin order file with the released places
set order_path [file join $::env(RESULTS_DIR) pin_order.csv]
set stream [open $order_path]
set order_rows [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set stream [open $order_path w]
foreach row $order_rows {
  set fields [split $row ,]
  set port [lindex $fields 0]
  if {[info exists released($port)]} {
    set fields [list $port {*}$released($port)]
  }
  puts $stream [join $fields ,]
}
close $stream
