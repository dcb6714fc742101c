# =============================================================================
# spares.tcl    Spare cell clusters on the release 1.1 database
# =============================================================================

set source_dir $::env(SPARES_SOURCE)
set mix_file   $::env(SPARES_MIX)
set report     $::env(REPORTS_DIR)/6_0_spares.rpt
set drc_report $::env(REPORTS_DIR)/6_0_spares_drc.rpt

set dense_pitch  $::env(SPARES_DENSE_PITCH)
set sparse_pitch [expr {2 * $dense_pitch}]
set keep_out     $::env(SPARES_KEEP_OUT)
set search_step  $::env(SPARES_SEARCH_STEP)

# -----------------------------------------------------------------------------
# Release database
# -----------------------------------------------------------------------------

source $::env(PLATFORM_TCL)
read_db $source_dir/6_final.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Mix
# -----------------------------------------------------------------------------

set mix {}
set stream [open $mix_file]
gets $stream header
if {$header ne "kind,master,count"} {
  error "$mix_file: header is $header"
}
while {[gets $stream line] >= 0} {
  lassign [split $line ,] kind master count
  if {[$db findMaster $master] eq "NULL" || ![string is integer -strict $count] || $count < 1} {
    error "$mix_file: unparsed row $line"
  }
  if {![string match *_ASAP7_75t_R $master]} {
    error "$mix_file: $master is not RVT"
  }
  lappend mix [list $kind $master $count]
}
close $stream
foreach kind {tiehi tielo} {
  if {[lsearch -index 0 $mix $kind] < 0} {
    error "$mix_file: no $kind row"
  }
}

# -----------------------------------------------------------------------------
# Blocked areas
# -----------------------------------------------------------------------------

# Memories with their halo and the keep-out, the south pin channels between
# the two memories of each pair, up to the memories' top edge, and a band
# along the die edge where the ports stand.
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend memories [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set memories [lsort -real -index 0 $memories]
if {[llength $memories] != 8} {
  error "expected 8 memories, found [llength $memories]"
}

set blocked {}
foreach memory $memories {
  lassign $memory x0 y0 x1 y1
  set halo [expr {$::env(MACRO_ROWS_HALO_X) + $keep_out}]
  lappend blocked [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
# With SPARES_CONFIG_CHANNELS set to 1, a channel that holds a register of
# the dense tiles' kinds (below) stays open to spares, so that an ECO on the
# configuration access path finds them beside its registers.
set dense_pattern {^u_config_registers\.(select|index|config_acknowledge|config_read_data|config_error|counter|grant_counter|counter_events)|^u_axi_lite_slave\.(config_|read_address|write_address)|^u_grant_arbiter\.grant[01]_valid}
set config_channels [expr {[info exists ::env(SPARES_CONFIG_CHANNELS)] && $::env(SPARES_CONFIG_CHANNELS) eq "1"}]
set open_channels {}
set channel 0
foreach {left right} $memories {
  incr channel
  set box [list [lindex $left 2] 0.0 [lindex $right 0] [expr {[lindex $right 3] + $keep_out}]]
  if {$config_channels} {
    set held 0
    foreach inst [$block getInsts] {
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || \
          ![regexp $dense_pattern [string map {\\ ""} [$inst getName]]]} {
        continue
      }
      set ibox [$inst getBBox]
      set x [um [expr {([$ibox xMin] + [$ibox xMax]) / 2}]]
      set y [um [expr {([$ibox yMin] + [$ibox yMax]) / 2}]]
      if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y <= [lindex $box 3]} {
        set held 1
        break
      }
    }
    if {$held} {
      lappend open_channels $channel
      continue
    }
  }
  lappend blocked $box
}
if {$config_channels} {
  puts "Pin channels open to spares, holding configuration registers: [expr {[llength $open_channels] ? [join $open_channels {, }] : {none}}]"
}

set core [$block getCoreArea]
set core_box [list [expr {[um [$core xMin]] + $keep_out}] [expr {[um [$core yMin]] + $keep_out}] \
                   [expr {[um [$core xMax]] - $keep_out}] [expr {[um [$core yMax]] - $keep_out}]]

# The outline is an L: rows cover the notch's complement only.
proc on_rows {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set x_um [expr {$x * $::dbu}]
    set y_um [expr {$y * $::dbu}]
    if {$x_um >= [$box xMin] + $::keep_out * $::dbu && $x_um <= [$box xMax] - $::keep_out * $::dbu &&
        $y_um >= [$box yMin] && $y_um <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc allowed {x y} {
  lassign $::core_box x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 0
    }
  }
  return [on_rows $x $y]
}

# -----------------------------------------------------------------------------
# Cluster sites
# -----------------------------------------------------------------------------

# Dense tiles hold a register of the configuration access path, a status
# counter or its event register, or a grant valid register, which an ECO on
# the registers or counters would touch.
array set dense_tile {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || ![regexp $dense_pattern $name]} {
    continue
  }
  set box [$inst getBBox]
  set i [expr {int(floor([um [$box xMin]] / $dense_pitch))}]
  set j [expr {int(floor([um [$box yMin]] / $dense_pitch))}]
  set dense_tile($i,$j) 1
}

# A tile's site is its centre, or else the allowed point nearest to it
# within reach. A dense tile reaches to its edges, a sparse one a quarter of
# its pitch, so that sparse sites are not crowded onto the die edge.
proc tile_site {i j pitch reach} {
  set centre_x [expr {($i + 0.5) * $pitch}]
  set centre_y [expr {($j + 0.5) * $pitch}]
  set best ""
  set steps [expr {int(floor($reach / $::search_step))}]
  for {set m -$steps} {$m <= $steps} {incr m} {
    for {set n -$steps} {$n <= $steps} {incr n} {
      set dx [expr {$m * $::search_step}]
      set dy [expr {$n * $::search_step}]
      set x [expr {$centre_x + $dx}]
      set y [expr {$centre_y + $dy}]
      set gap [expr {abs($dx) + abs($dy)}]
      if {($best eq "" || $gap < [lindex $best 2]) && [allowed $x $y]} {
        set best [list $x $y $gap]
      }
    }
  }
  return $best
}

set die [$block getDieArea]
set columns [expr {int(ceil([um [$die xMax]] / $dense_pitch))}]
set rows    [expr {int(ceil([um [$die yMax]] / $dense_pitch))}]
set clusters {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    if {[info exists dense_tile($i,$j)]} {
      set site [tile_site $i $j $dense_pitch [expr {$dense_pitch / 2.0}]]
      set zone dense
    } elseif {$i % 2 == 0 && $j % 2 == 0 &&
              ![info exists dense_tile([expr {$i + 1}],$j)] && ![info exists dense_tile($i,[expr {$j + 1}])] &&
              ![info exists dense_tile([expr {$i + 1}],[expr {$j + 1}])]} {
      set site [tile_site [expr {$i / 2}] [expr {$j / 2}] $sparse_pitch [expr {$sparse_pitch / 4.0}]]
      set zone sparse
    } else {
      continue
    }
    if {$site ne ""} {
      lappend clusters [list [lindex $site 0] [lindex $site 1] $zone]
    }
  }
}
if {[llength $clusters] == 0} {
  error "no cluster site is allowed"
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The fill goes, and the router records the nets from here on.
remove_fillers
source [file join [file dirname [info script]] global_route_layers.tcl]
global_route -start_incremental

set release_insts [$block getInsts]

# Release buffers sized up in place, into sites that the fill held
foreach {name master} $::env(SPARES_SIZE_UP) {
  set inst [$block findInst $name]
  set library_cell [$db findMaster $master]
  if {$inst eq "NULL" || $library_cell eq "NULL"} {
    error "cannot size $name up to $master"
  }
  puts "Spares: $name sized up from [[$inst getMaster] getName] to $master"
  $inst swapMaster $library_cell
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# The flop, the multiplexers, AND2, OR2 and XOR2 take their inputs from the
# cluster's tie-low cell, the other gates from its tie-high cell, so that
# neither tie drives half the cluster. The flop's clock is tied as well: it
# joins a clk leaf only when an ECO uses it.
set low_kinds {flop mux and2 or2 xor2}
set spares {}
set index 0
set stream [open $::env(RESULTS_DIR)/spare_clusters.csv w]
puts $stream "cluster,x_um,y_um,zone"
foreach cluster $clusters {
  lassign $cluster x y zone
  set label [format "c%02d" $index]
  puts $stream [format "%s,%.3f,%.3f,%s" $label $x $y $zone]
  set low  [odb::dbNet_create $block "spare_${label}_low"]
  set high [odb::dbNet_create $block "spare_${label}_high"]
  foreach entry $mix {
    lassign $entry kind master count
    for {set n 0} {$n < $count} {incr n} {
      set library_cell [$db findMaster $master]
      set inst [odb::dbInst_create $block $library_cell "spare_${label}_${kind}_$n"]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setOrient R0
      $inst setPlacementStatus PLACED
      if {$kind eq "tielo"} {
        [$inst findITerm L] connect $low
      } elseif {$kind eq "tiehi"} {
        [$inst findITerm H] connect $high
      } else {
        set tie [expr {[lsearch -exact $low_kinds $kind] >= 0 ? $low : $high}]
        foreach pin [input_pins $library_cell] {
          [$inst findITerm $pin] connect $tie
        }
      }
      lappend spares $inst
    }
  }
  incr index
}
close $stream

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Every cell of the release is locked, so that only spares move into the
# sites that the fill held.
set locked {}
foreach inst $release_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set spread 0.0
foreach inst $spares {
  regexp {^spare_(c\d+)_} [$inst getName] -> label
  set cluster [lindex $clusters [scan [string range $label 1 end] %d]]
  set box [$inst getBBox]
  set gap [expr {abs([um [$box xMin]] - [lindex $cluster 0]) + abs([um [$box yMin]] - [lindex $cluster 1])}]
  set spread [expr {max($spread, $gap)}]
}

# -----------------------------------------------------------------------------
# Tie nets
# -----------------------------------------------------------------------------

set tie_nets {}
foreach net [$block getNets] {
  if {[regexp {^spare_c\d+_(low|high)$} [$net getName]]} {
    lappend tie_nets $net
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_spares_congestion.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed -verbose]} {
  error "nets are left unrouted after the spares' detailed route"
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

# The floorplan check counts placed area, so it reads the layout before fill.
write_def $::env(RESULTS_DIR)/6_0_spares_unfilled.def

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set dense  [llength [lsearch -all -index 2 $clusters dense]]
set sparse [llength [lsearch -all -index 2 $clusters sparse]]
set lines {}
lappend lines "Spare cells on [file join $source_dir 6_final.odb]"
lappend lines ""
lappend lines [format "%-32s %d at %.1f um, %d at %.1f um" "Clusters" $dense $dense_pitch $sparse $sparse_pitch]
lappend lines [format "%-32s %d" "Cells per cluster" [tcl::mathop::+ {*}[lmap entry $mix {lindex $entry 2}]]]
lappend lines [format "%-32s %d" "Spare cells" [llength $spares]]
lappend lines [format "%-32s %.2f um" "Farthest cell from its site" $spread]
lappend lines [format "%-32s %d" "Tie nets routed" [llength $tie_nets]]
lappend lines [format "%-32s %d" "Router violations" $violations]
lappend lines ""
lappend lines [format "%-8s %9s %9s  %s" cluster x y zone]
set index 0
foreach cluster $clusters {
  lassign $cluster x y zone
  lappend lines [format "c%02d      %9.3f %9.3f  %s" $index $x $y $zone]
  incr index
}

set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
