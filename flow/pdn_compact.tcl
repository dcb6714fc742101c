# =============================================================================
# pdn_compact.tcl    Power grid of the compact outline
# =============================================================================

# Strap sizes
# The rails between M5 straps carry most of the drop in dense logic, so the
# M5 straps are wide and close. Each net's M6 and M7 straps stand 6 um apart,
# which goes an odd number of times into the 30 um feed pitch, so every feed
# point of both grids lands on a crossing of its own net's M6 and M7 straps,
# with VSS half a feed pitch from VDD. A feed point between crossings sends
# its whole current along one M7 strap to the next via array, which cost
# half of the drop budget in the first 2 um.
set m5_width   0.312
set m5_pitch   2.160
set m6_width   0.544
set m6_pitch   6.000
set m6_first   2.000
set m7_width   0.544
set m7_pitch   6.000

# Feed points of each net: first point and pitch, in um from the die origin
# The flow sources this file at global level, where feed_points.tcl reads
# these two settings once the grid is built. Release 1.1's grid has VDD
# columns at 29 um plus multiples of 30 um and VSS columns 15 um from them,
# with M7 straps from 5 um on. The feed grid's origin is the top's to give.
# This outline's memory row lies west of release 1.1's by the difference of
# the two cores' centres, and the block proposes the grid moved with it: the
# M7 straps and the feed columns of both nets shift by the row's shift, so
# that every memory stands as far from each net's nearest feed column as in
# release 1.1 (Specification, section Compact outline, Power grid and IR).
# The rows of feed points, the M6 straps and the memory row's height stay.
set release_m7_first   5.000
set release_feed_first {VDD {29.0 17.0} VSS {14.0 2.0}}
set feed_pitch 30.0

# Row shift from release 1.1's first memory (COMPACT_RELEASE_DEF) to this
# floorplan's, to the nanometre
proc first_memory_x {} {
  set block [ord::get_db_block]
  set first ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set x [[$inst getBBox] xMin]
      if {$first eq "" || $x < $first} {
        set first $x
      }
    }
  }
  return [expr {double($first) / [$block getDbUnitsPerMicron]}]
}
set release_first ""
set stream [open $::env(COMPACT_RELEASE_DEF)]
while {[gets $stream line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
    set release_units $units
  } elseif {[regexp {fakeregfile_128x64 \+ (?:FIXED|PLACED) \( ([0-9]+) [0-9]+ \)} $line -> x]} {
    if {$release_first eq "" || $x < $release_first} {
      set release_first $x
    }
  }
}
close $stream
if {$release_first eq "" || ![info exists release_units]} {
  error "no memory or units in $::env(COMPACT_RELEASE_DEF)"
}
set row_shift [expr {round(1000.0 * ([first_memory_x] - double($release_first) / $release_units)) / 1000.0}]

# Shifted columns, brought back into the first pitch
proc wrapped {value pitch} {
  set value [expr {fmod($value, $pitch)}]
  if {$value < 0} {
    set value [expr {$value + $pitch}]
  }
  return [format %.3f $value]
}
set feed_first {}
foreach {net_name first} $release_feed_first {
  lassign $first x y
  lappend feed_first $net_name [list [wrapped [expr {$x + $row_shift}] $feed_pitch] $y]
}
puts [format "Feed grid: memory row shifted %.3f um against release 1.1, proposed first points %s" $row_shift $feed_first]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -offset [expr {$m6_first - $core_bottom}] -starts_with GROUND
set m7_first [wrapped [expr {$release_m7_first + $row_shift}] $m7_pitch]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -offset [expr {$m7_first - $core_left}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, below the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# -----------------------------------------------------------------------------
# Memory grid
# -----------------------------------------------------------------------------

# M5 straps over each memory reach its M4 supply stripes, and the core's M6
# straps cross them. They are as wide as the core's M5 straps, because each
# memory's current leaves through them alone.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $halo_x $halo_y $halo_x $halo_y]

add_pdn_stripe -grid memory -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset 0.5

add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
