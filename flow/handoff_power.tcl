# =============================================================================
# handoff_power.tcl    Static IR drop of each rail from its feed points
# =============================================================================

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DATABASE)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)

# Feed points, supply voltage and memory power of the sign-off configuration
source $::env(HANDOFF_POWER_SETTINGS)

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The memory's view has no power worth the name, so each instance takes the
# configuration's figure in place of its computed one.
foreach {master watts} $macro_power {
  set instances [get_cells -filter "ref_name == $master" *]
  if {[llength $instances] == 0} {
    error "no instance of $master"
  }
  foreach instance $instances {
    set_pdnsim_inst_power -inst [get_full_name $instance] -power $watts
  }
}

# -----------------------------------------------------------------------------
# IR drop per rail
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach rail $::env(HANDOFF_RAILS) {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "no supply net $rail"
  }
  if {![dict exists $feed_points $rail]} {
    error "the configuration gives no feed points for $rail"
  }

  # Sources of one voltage, each a square as wide as the strap that it lies on
  set volts   [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply_voltage}]
  set sources $::env(HANDOFF_WORK)/sources_$rail.csv
  set file    [open $sources w]
  foreach point [dict get $feed_points $rail] {
    lassign $point layer x y
    set px    [expr {round($x * $dbu)}]
    set py    [expr {round($y * $dbu)}]
    set width 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer &&
            [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
          set width [expr {max($width, min([$box getDX], [$box getDY]))}]
        }
      }
    }
    if {$width == 0} {
      error "feed point $layer $x $y lies on no wire of $rail"
    }
    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {double($width) / $dbu}] $volts]
  }
  close $file

  with_output_to_variable summary {
    analyze_power_grid -net $rail -vsrc $sources \
      -voltage_file $::env(HANDOFF_WORK)/ir_$rail.csv \
      -error_file $::env(HANDOFF_WORK)/ir_$rail.errors
  }
  puts $summary
  set file [open $::env(HANDOFF_WORK)/ir_$rail.txt w]
  puts $file $summary
  close $file
}
