# =============================================================================
# channel_density.tcl    Partial placement blockages in the pin channels
# =============================================================================

# COMPACT_CHANNEL_DENSITY: the highest cell density in percent, the height
# above the core's bottom edge in um, then the pairs (0 to 3, from the west)
# whose channels take the blockage
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(COMPACT_CHANNEL_DENSITY) max_density height
set pairs [lrange $::env(COMPACT_CHANNEL_DENSITY) 2 end]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend memories [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set memories [lsort -integer -index 0 $memories]
set core_bottom [[$block getCoreArea] yMin]
# The row-end cells beside the memory halos are fixed, and the legalizer
# refuses fixed cells under a blockage, so the blockage keeps 0.5 um off them.
set halo [expr {round(($::env(MACRO_ROWS_HALO_X) + 0.5) * $dbu)}]

foreach pair $pairs {
  set left  [lindex $memories [expr {2 * $pair}] 1]
  set right [lindex $memories [expr {2 * $pair + 1}] 0]
  set blockage [odb::dbBlockage_create $block [expr {$left + $halo}] $core_bottom \
                  [expr {$right - $halo}] [expr {$core_bottom + round($height * $dbu)}]]
  $blockage setMaxDensity $max_density
  puts [format "Channel of pair %d: cells at most %s%% up to %.2f um" $pair $max_density $height]
}
