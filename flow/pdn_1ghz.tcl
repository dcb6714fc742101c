# =============================================================================
# pdn_1ghz.tcl    Power grid of the 1 GHz grade
# =============================================================================

# Strap sizes
# M6 keeps the released straps, since it has no tracks left. M7 gets seven
# straps of each net in every 30 um feed pitch instead of five. Seven is odd,
# so the two nets still interleave half a pitch apart and each feed point
# stays on a crossing of its own net's M6 and M7 straps. The straps through
# the feed points keep the widest legal width and the others take the next
# one down, which holds M7 under its track share.
set m5_width         0.312
set m5_pitch         2.160
set m5_memory_width  0.696
set m6_width         0.544
set m6_pitch         6.000
set m6_first         2.000
set m7_feed_width    0.544
set m7_width         0.416
set m7_straps        7

# Feed points of each net: first point and pitch, in um from the die origin
# The flow sources this file at global level, where feed_points.tcl reads
# these two settings once the grid is built. The two grids stand 15 um apart
# both ways. VSS takes four columns of the upper band and VDD three, because
# the VSS drop there was the larger one.
set feed_pitch 30.0
set feed_first {VDD {29.0 17.0} VSS {14.0 2.0}}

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

# M7 straps, one pattern per position in the feed pitch
# The position through the feed points gets the wide strap. A strap closer
# than 1 um to the core's edge moves one feed pitch in.
foreach {net_name first} $feed_first {
  set feed_x [lindex $first 0]
  set step [expr {$feed_pitch / $m7_straps}]
  for {set position 0} {$position < $m7_straps} {incr position} {
    set offset [expr {fmod($feed_x - $position * $step - $core_left, $feed_pitch)}]
    if {$offset < 0} {
      set offset [expr {$offset + $feed_pitch}]
    }
    if {$offset < 1.0} {
      set offset [expr {$offset + $feed_pitch}]
    }
    set width [expr {$position == 0 ? $m7_feed_width : $m7_width}]
    add_pdn_stripe -grid core -layer M7 -nets $net_name -width $width -pitch $feed_pitch -offset $offset
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, below the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# -----------------------------------------------------------------------------
# Memory grid
# -----------------------------------------------------------------------------

# M5 straps over each memory reach its M4 supply stripes, and the core's M6
# straps cross them. Each memory's current leaves through them alone, and the
# worst drop of both rails lies on a memory, so they are more than twice as
# wide as the core's M5 straps.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $halo_x $halo_y $halo_x $halo_y]

add_pdn_stripe -grid memory -layer M5 -width $m5_memory_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_memory_width}] -offset 0.5

add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
