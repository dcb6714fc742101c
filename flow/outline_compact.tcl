# =============================================================================
# outline_compact.tcl    L-shaped die and core of the compact outline
# =============================================================================

# The compact level's area sets its outline (Specification, section Compact
# outline): release 1.1's shape in a bounding box of at most 85% of release
# 1.1's. The outline is the largest one on the 0.54 um grid of release 1.1's
# outline whose bounding box stays within the limit and whose aspect ratio is
# within 0.5% of 1.6. The starting utilization follows from it.
set area_max           17167.0
set aspect_ratio       1.6
set aspect_tolerance   0.005
set notch_width_share  0.40
set notch_height_share 0.45
set core_margin        1.08
set snap               0.54
set site_width         0.054
set row_height         0.27

# Largest height, then the widest width that keeps the ratio and the area
set best {}
for {set rows [expr {int(sqrt($area_max / $aspect_ratio) / $snap)}]} {$rows > 0} {incr rows -1} {
  set height [expr {$rows * $snap}]
  for {set cols [expr {int($area_max / $height / $snap)}]} {$cols > 0} {incr cols -1} {
    set width [expr {$cols * $snap}]
    if {abs($width / $height - $aspect_ratio) <= $aspect_ratio * $aspect_tolerance && \
        $width * $height <= $area_max} {
      set best [list $width $height]
      break
    }
  }
  if {[llength $best]} {
    break
  }
}
if {![llength $best]} {
  error "no outline on the $snap um grid fits $area_max um2 at an aspect ratio of $aspect_ratio"
}
lassign $best die_width die_height
set die_width  [format %.3f $die_width]
set die_height [format %.3f $die_height]

# The notch lands on the site and row grid, as in release 1.1's outline.
set notch_width  [format %.3f [expr {round($notch_width_share * $die_width / $site_width) * $site_width}]]
set notch_height [format %.3f [expr {round($notch_height_share * $die_height / $row_height) * $row_height}]]
set step_x       [expr {$die_width - $notch_width}]
set step_y       [expr {$die_height - $notch_height}]

# Die and core polygons
set m $core_margin
set ::env(DIE_AREA) [list \
  0 0  $die_width 0  $die_width $step_y  $step_x $step_y  $step_x $die_height  0 $die_height]
set ::env(CORE_AREA) [list \
  $m $m \
  [expr {$die_width - $m}] $m \
  [expr {$die_width - $m}] [expr {$step_y - $m}] \
  [expr {$step_x - $m}] [expr {$step_y - $m}] \
  [expr {$step_x - $m}] [expr {$die_height - $m}] \
  $m [expr {$die_height - $m}]]

# Outline summary, with the starting utilization of this netlist once every
# DFFHQN flop has become its scan flop (five sites wider)
set scan_growth_um2 0.0729
set core_l_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m) - $notch_width * $notch_height}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match DFFHQN* [$master getName]]} {
    set netlist_area [expr {$netlist_area + $scan_growth_um2}]
  }
}
puts [format "Outline %.2f x %.2f um (bounding box %.1f um2, at most %.0f; ratio %.4f), notch %.3f x %.3f um, core %.1f um2" \
  $die_width $die_height [expr {$die_width * $die_height}] $area_max [expr {$die_width / $die_height}] \
  $notch_width $notch_height $core_l_area]
puts [format "Starting utilization %.1f%% for this netlist with scan flops (%.1f um2)" \
  [expr {100.0 * $netlist_area / $core_l_area}] $netlist_area]
