# =============================================================================
# global_place_outputs_compact.tcl    Scan chains of the compact outline
# =============================================================================

# The chains are stitched as in release 1.1, each in its column of flops in
# the order of the scan_in pins from west to east, so that each chain's ends
# lie at the south foot of its column. The stitch moves each scan pin to the
# free track nearest its chain's end. This level keeps release 1.3.1's pin
# order, so each scan pin then goes back to its floorplan place, and the
# distance from each chain end to its pin is reported.
source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set floorplan_order [file join $::env(RESULTS_DIR) pin_order_floorplan.csv]
set stream [open $floorplan_order]
gets $stream
array unset planned
while {[gets $stream row] >= 0} {
  lassign [split $row ,] port edge layer x y
  if {[regexp {^scan_(in|out)\[} $port]} {
    set planned($port) [list $edge $layer $x $y]
  }
}
close $stream
if {[array size planned] != 24} {
  error "[array size planned] scan pins in $floorplan_order, not 24"
}

set worst 0.0
set report {}
foreach port [lsort -dictionary [array names planned]] {
  lassign $planned($port) edge layer x y
  set bterm [$block findBTerm $port]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set size  [list [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
  set moved [expr {abs(double([$box xMin] + [$box xMax]) / 2 / $dbu - $x)}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
  set worst [expr {max($worst, $moved)}]
  lappend report [format "%s %.1f" $port $moved]
}

# Pin order file with the floorplan's places
set order_path [file join $::env(RESULTS_DIR) pin_order.csv]
set stream [open $order_path]
set order_rows [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set stream [open $order_path w]
foreach row $order_rows {
  set fields [split $row ,]
  set port [lindex $fields 0]
  if {[info exists planned($port)]} {
    set fields [list $port {*}$planned($port)]
  }
  puts $stream [join $fields ,]
}
close $stream

puts [format "Scan pins back at their floorplan places; chain end to pin along the edge, worst %.1f um:" $worst]
puts "  [join $report {, }]"

# Supplies of the new scan cells
global_connect

write_def     $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
