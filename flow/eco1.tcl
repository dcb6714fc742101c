# =============================================================================
# eco1.tcl    ECO 1: grant counters on the release 1.0 database
# =============================================================================

set source_dir   $::env(ECO1_SOURCE)
set cone_file    $::env(ECO1_CONES)
set chain_source $::env(ECO1_CHAINS)
set constraints  $::env(ECO_CONSTRAINTS)
set report       $::env(REPORTS_DIR)/6_0_eco1.rpt
set drc_report   $::env(REPORTS_DIR)/6_0_eco1_drc.rpt

set modes {func shift}
array set setup_mode  {func func shift shift}
array set setup_scene {func slow shift shift_slow}
array set hold_mode   {func func_hold shift shift_hold}
array set hold_scene  {func func_hold_fast shift shift_hold_fast}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

proc slack_figures {scene side margin} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set under 0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin -group_path_count 1000000] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr under
  }
  return [list $worst $total $under]
}

proc mode_figures {} {
  global modes setup_mode setup_scene hold_mode hold_scene
  set figures {}
  foreach mode $modes {
    set_mode $setup_mode($mode)
    dict set figures $mode setup [slack_figures $setup_scene($mode) max $::env(SETUP_SLACK_MARGIN)]
    set_mode $hold_mode($mode)
    dict set figures $mode hold  [slack_figures $hold_scene($mode) min $::env(HOLD_SLACK_MARGIN)]
  }
  set_mode func
  return $figures
}

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_changes {before after} {
  set inserted 0
  set resized  0
  set removed  0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      incr inserted
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      incr resized
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  return [list $inserted $resized $removed]
}

proc annotate_scenes {spef} {
  write_spef $spef
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $scene $spef
  }
}

# Database names escape the brackets that the netlist writes plainly
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the release database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Every net that carries the same value as a net: the net itself and the
# nets behind buffers and pairs of inverters, with their drivers' places
proc same_value_nets {net} {
  set found {}
  set frontier [list [list $net 0]]
  array set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry current parity
      if {[info exists seen([$current getName])]} {
        continue
      }
      set seen([$current getName]) 1
      if {$parity == 0} {
        lappend found $current
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set step 0
        } elseif {[regexp {^INV} $master]} {
          set step 1
        } else {
          continue
        }
        set output [output_net [$iterm getInst]]
        if {$output ne "NULL"} {
          lappend next [list $output [expr {$parity ^ $step}]]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc nearest_net {nets place} {
  set best "NULL"
  foreach net $nets {
    set gap [distance [net_place $net] $place]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Libraries and release database
# -----------------------------------------------------------------------------

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]

set ::clock_tree_built 1
read_sdc -mode func $constraints/func.sdc
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $constraints/shift.sdc
set_propagated_clock [all_clocks]
foreach mode $modes {
  set_mode $hold_mode($mode)
  define_scene $hold_scene($mode) -mode $hold_mode($mode) -liberty $::env(FAST_LIB_FILES)
  read_sdc -mode $hold_mode($mode) $::env(ECO_HOLD_CONSTRAINTS)/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_scenes $::env(OBJECTS_DIR)/6_0_eco1_before.spef
set before_figures [mode_figures]

# -----------------------------------------------------------------------------
# Cone file
# -----------------------------------------------------------------------------

set registers {}
set cells     {}
array set pins_of {}
array set boundary {}
set changed   {}
set stream [open $cone_file]
while {[gets $stream line] >= 0} {
  switch -- [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    cell     { lappend cells [lrange $line 1 end] }
    pin      { lappend pins_of([lindex $line 1]) [lrange $line 2 3] }
    boundary { set boundary([lindex $line 1]) [lrange $line 2 end] }
    changed  { lappend changed [lindex $line 1] }
    default  { error "unparsed line in $cone_file: $line" }
  }
}
close $stream
if {[llength $registers] == 0 || [llength $cells] == 0} {
  error "$cone_file holds no new register or no cone"
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# The fill goes, and the router records the nets from here on.
remove_fillers
source [file join [file dirname [info script]] global_route_layers.tcl]
global_route -start_incremental

set original_cells [cell_state $block]
set original_pins  [net_pins $block]

# Every cell of the release keeps its master, place and pins through the
# repair, so that only new cells are sized and only changed nets buffered.
set release_insts [$block getInsts]

# New registers get the scan flop of the same drive that the floorplan swaps
# in, and copied gates a prefix, because the two netlists number their gates
# alike.
proc new_name {name} {
  return "eco1_$name"
}

proc scan_master {master} {
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    return $master
  }
  return "SDFHx${drive}_ASAP7_75t_$flavor"
}

array set new_inst {}
foreach entry $registers {
  lassign $entry name master
  set library_cell [$db findMaster [scan_master $master]]
  if {$library_cell eq "NULL"} {
    error "no cell [scan_master $master] for $name"
  }
  set new_inst($name) [odb::dbInst_create $block $library_cell [db_name $name]]
}
foreach entry $cells {
  lassign $entry name master
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "no cell $master for $name"
  }
  set new_inst($name) [odb::dbInst_create $block $library_cell [new_name $name]]
}

# Nets inside the cones are new. Boundary nets are first joined at their
# source, and later at the copy of their value nearest to each new pin.
array set new_net {}
proc cone_net {name} {
  global new_net new_inst boundary block
  if {[info exists boundary($name)] && ![info exists new_inst([lindex $boundary($name) 1])]} {
    lassign $boundary($name) kind source pin
    if {$kind eq "port"} {
      set bterm [$block findBTerm $source]
      if {$bterm eq "NULL"} {
        error "no port $source in the release database"
      }
      return [$bterm getNet]
    }
    set net [[[find_inst $source] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "$source/$pin has no net in the release database"
    }
    return $net
  }
  if {![info exists new_net($name)]} {
    set new_net($name) [odb::dbNet_create $block "eco1_net_$name"]
  }
  return $new_net($name)
}

foreach name [array names pins_of] {
  foreach entry $pins_of($name) {
    lassign $entry pin net_name
    if {$pin eq "CLK"} {
      continue
    }
    set iterm [$new_inst($name) findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on [[$new_inst($name) getMaster] getName] for $name"
    }
    $iterm connect [cone_net $net_name]
  }
}

# -----------------------------------------------------------------------------
# Read data and error flag
# -----------------------------------------------------------------------------

# The read multiplexer's cone is large and restructured by synthesis, while
# the change adds one term to bits 15 to 0. Its release cone is kept, and
# the term is added at its end: D = old D | select[13] & counter[index[0]].
# The scan flops have QN only, so the counter bits and index[0] come
# inverted and an AOI22 selects them. The error flag is cleared by the new
# select. A changed register without a rule here stops the ECO.
proc qn_net {name} {
  global new_inst
  if {[info exists new_inst($name)]} {
    set inst $new_inst($name)
  } else {
    set inst [find_inst $name]
  }
  return [[$inst findITerm QN] getNet]
}

proc add_gate {master name connections} {
  global db block new_inst
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco1_patch_$name"]
  set new_inst(patch_$name) $inst
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc patch_net {name} {
  global block new_net
  set new_net(patch_$name) [odb::dbNet_create $block "eco1_net_patch_$name"]
  return $new_net(patch_$name)
}

set select_name  {u_config_registers.select[13]$_DFF_P_}
set index_name   {u_config_registers.index[0]$_DFF_P_}
set select_true  [patch_net select_true]
set index_true   [patch_net index_true]
add_gate INVx1_ASAP7_75t_R select_inv [list A [qn_net $select_name] Y $select_true]
add_gate INVx1_ASAP7_75t_R index_inv  [list A [qn_net $index_name] Y $index_true]

set patched {}
foreach name $changed {
  if {[regexp {^u_config_registers\.config_read_data\[(\d+)\]\$_DFF_P_$} $name -> bit] && $bit < 16} {
    set flop [find_inst $name]
    set old_d [[$flop findITerm D] getNet]
    set term  [patch_net term_$bit]
    set new_d [patch_net read_$bit]
    add_gate AOI22x1_ASAP7_75t_R term_$bit [list \
      A1 $index_true A2 [qn_net "u_config_registers.grant_counter\[1\].value\[$bit\]\$_DFF_P_"] \
      B1 [qn_net $index_name] B2 [qn_net "u_config_registers.grant_counter\[0\].value\[$bit\]\$_DFF_P_"] \
      Y $term]
    [$flop findITerm D] disconnect
    add_gate AO21x1_ASAP7_75t_R read_$bit [list A1 $term A2 $select_true B $old_d Y $new_d]
    [$flop findITerm D] connect $new_d
    lappend patched $name
  } elseif {$name eq {u_config_registers.config_error$_DFF_P_}} {
    set flop [find_inst $name]
    set old_d [[$flop findITerm D] getNet]
    set new_d [patch_net error]
    [$flop findITerm D] disconnect
    add_gate AND2x2_ASAP7_75t_R error [list A $old_d B [qn_net $select_name] Y $new_d]
    [$flop findITerm D] connect $new_d
    lappend patched $name
  } elseif {[lsearch -exact [lmap entry $registers {lindex $entry 0}] $name] < 0} {
    error "register $name of the release has a changed cone and no patch"
  }
}
puts "ECO 1: [llength $patched] registers of the release patched at the end of their cones"

# -----------------------------------------------------------------------------
# First places
# -----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells of the release that it
# connects to, and then moves to the mean of all its neighbours a few times,
# so that a cone settles between its boundary registers. Ports and nets of
# more than 40 pins (resets, scan enable) do not pull.
proc neighbour_places {inst placed_only} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {$placed_only && ![$neighbour isPlaced]} {
        continue
      }
      if {[$neighbour isPlaced] || [info exists ::place([$neighbour getName])]} {
        lappend places [expr {[$neighbour isPlaced] ? [centre $neighbour] : $::place([$neighbour getName])}]
      }
    }
  }
  return $places
}

proc mean_place {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set count [llength $places]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set new_names [array names new_inst]
array set place {}
set anchored {}
foreach name $new_names {
  set places [neighbour_places $new_inst($name) 1]
  if {[llength $places] > 0} {
    set place([$new_inst($name) getName]) [mean_place $places]
    lappend anchored [mean_place $places]
  }
}
set cone_centre [mean_place $anchored]
foreach name $new_names {
  if {![info exists place([$new_inst($name) getName])]} {
    set place([$new_inst($name) getName]) $cone_centre
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach name $new_names {
    set places [neighbour_places $new_inst($name) 0]
    if {[llength $places] > 0} {
      set place([$new_inst($name) getName]) [mean_place $places]
    }
  }
}
foreach name $new_names {
  set inst $new_inst($name)
  lassign $place([$inst getName]) x y
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Boundary nets
# -----------------------------------------------------------------------------

# A boundary value often has buffered copies across the block (the core
# reset, the scan enable). Each new pin takes the copy nearest to its cell.
set moved_pins 0
foreach name $new_names {
  set inst $new_inst($name)
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match eco1_* [$net getName]]} {
      continue
    }
    set best [nearest_net [same_value_nets $net] [centre $inst]]
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_pins
    }
  }
}
puts "ECO 1: $moved_pins boundary pins joined to a nearer copy of their value"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The nets of a clock tree below a net, through buffers and inverters, that
# drive register or clock gate clock pins
proc clock_leaves {net} {
  set leaves {}
  set frontier [list $net]
  array set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      if {[info exists seen([$current getName])]} {
        continue
      }
      set seen([$current getName]) 1
      set sinks 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          set output [output_net $inst]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          incr sinks
        }
      }
      if {$sinks > 0} {
        lappend leaves $current
      }
    }
    set frontier $next
  }
  return $leaves
}

# Clock gates join the nearest leaf of the tree of their source, and the new
# registers behind a new gate get one buffer per counter, as the tree gives
# each counter of the release. Registers behind a gate of the release join
# the nearest leaf below that gate.
set clock_buffer_master $::env(ECO1_CLOCK_BUFFER)
array set gate_groups {}
set port_clocked {}
foreach entry $registers {
  lassign $entry name master kind source
  set inst $new_inst($name)
  set clock_pin [$inst findITerm CLK]
  if {$kind eq "port"} {
    lappend port_clocked [list $inst $source]
  } elseif {[info exists new_inst($source)]} {
    regexp {^(.*)\.value\[\d+\]\$_DFF_P_$} $name -> group
    lappend gate_groups($source,$group) $inst
  } else {
    set gate [find_inst $source]
    set root [[$gate findITerm GCLK] getNet]
    $clock_pin connect [nearest_net [clock_leaves $root] [centre $inst]]
  }
}
set clock_buffers 0
foreach key [lsort [array names gate_groups]] {
  lassign [split $key ,] gate group
  set gated [[$new_inst($gate) findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    set gated [odb::dbNet_create $block "eco1_net_[string map {. _} $gate]_clock"]
    [$new_inst($gate) findITerm GCLK] connect $gated
  }
  set suffix [incr clock_buffers]
  set leaf [odb::dbNet_create $block "eco1_net_clock_leaf_$suffix"]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer_master] "eco1_clock_buffer_$suffix"]
  set new_inst(clock_buffer_$suffix) $buffer
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $leaf
  set places {}
  foreach flop $gate_groups($key) {
    [$flop findITerm CLK] connect $leaf
    lappend places [centre $flop]
  }
  lassign [mean_place $places] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend gate_buffers($gate) [list $x $y]
}
puts "ECO 1: $clock_buffers clock buffers behind new clock gates"

# A new gate moves beside its buffers, so that its output net stays short,
# and then joins the nearest leaf of its clock's tree.
foreach entry $port_clocked {
  lassign $entry inst port
  set name [string map {\\ ""} [$inst getName]]
  if {[info exists gate_buffers($name)]} {
    lassign [mean_place $gate_buffers($name)] x y
    $inst setLocation $x $y
  }
  set root [[$block findBTerm $port] getNet]
  [$inst findITerm CLK] connect [nearest_net [clock_leaves $root] [centre $inst]]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each new flop goes after the nearest flop of the release whose successor in
# its chain is on the same clock, so no lockup latch is needed. Its scan
# enable is the nearest copy of scan_en.
set stream [open $chain_source]
gets $stream header
if {$header ne "chain,position,instance,clock,inverted"} {
  error "$chain_source: header is $header"
}
array set chain_rows {}
while {[gets $stream line] >= 0} {
  lassign [split $line ,] chain position name clock inverted
  lappend chain_rows($chain) [list $name $clock]
}
close $stream

set scan_enables {}
foreach net [same_value_nets [[$block findBTerm scan_en] getNet]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lappend scan_enables $net
      break
    }
  }
}

set candidates {}
foreach chain [array names chain_rows] {
  set rows $chain_rows($chain)
  for {set position 0} {$position < [llength $rows] - 1} {incr position} {
    lassign [lindex $rows $position] name clock
    lassign [lindex $rows [expr {$position + 1}]] next_name next_clock
    if {$clock eq "clk" && $next_clock eq "clk"} {
      lappend candidates [list $chain $name [centre [find_inst $name]]]
    }
  }
}

array set inserted_after {}
foreach entry [lsort -index 0 $registers] {
  lassign $entry name master
  set inst $new_inst($name)
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SE] connect [nearest_net $scan_enables [centre $inst]]
  set best ""
  foreach candidate $candidates {
    set gap [distance [lindex $candidate 2] [centre $inst]]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  lappend inserted_after([lindex $best 0],[lindex $best 1]) $name
}

# Splice each group in after its flop: the successor's scan input net feeds
# the first new flop, and the last new flop's output feeds the successor.
set scan_inserted 0
foreach key [array names inserted_after] {
  lassign [split $key ,] chain previous
  set rows $chain_rows($chain)
  set position [lsearch -exact -index 0 $rows $previous]
  set successor [find_inst [lindex $rows [expr {$position + 1}] 0]]
  set scan_net [[$successor findITerm SI] getNet]
  [$successor findITerm SI] disconnect
  foreach name $inserted_after($key) {
    [$new_inst($name) findITerm SI] connect $scan_net
    set scan_net [qn_net $name]
    incr position
    set rows [linsert $rows $position [list $name clk]]
    incr scan_inserted
  }
  [$successor findITerm SI] connect $scan_net
  set chain_rows($chain) $rows
}

set lengths [lmap chain [lsort -integer [array names chain_rows]] {llength $chain_rows($chain)}]
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {double($longest - $shortest) / $longest > 0.10} {
  error "chain lengths $shortest to $longest differ by more than 10%"
}
puts "ECO 1: $scan_inserted flops inserted into scan chains, lengths $shortest to $longest"

set stream [open $::env(RESULTS_DIR)/scan_chains.csv w]
puts $stream "chain,position,instance,clock,inverted"
foreach chain [lsort -integer [array names chain_rows]] {
  set position 0
  foreach row $chain_rows($chain) {
    lassign $row name clock
    puts $stream "$chain,$position,$name,$clock,[expr {($position + 1) % 2}]"
    incr position
  }
}
close $stream

# -----------------------------------------------------------------------------
# Gates left driving nothing
# -----------------------------------------------------------------------------

# A gate whose output lost its last load to the edits is removed, and the
# nets that it read are looked at in turn. Registers, ports and supplies
# stay.
set dead_nets {}
dict for {name pins} [net_pins $block] {
  if {[dict exists $original_pins $name] && [dict get $original_pins $name] ne $pins} {
    lappend dead_nets [$block findNet $name]
  }
}
set gates_removed 0
while {[llength $dead_nets] > 0} {
  set next {}
  foreach net $dead_nets {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fake|TAP|FILL|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
    puts "ECO 1: removed [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr gates_removed
  }
  set dead_nets [lsort -unique $next]
}
puts "ECO 1: $gates_removed gates left driving nothing removed"

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Every cell of the release is locked, so that only new cells move.
proc legalize {} {
  set locked {}
  foreach inst $::release_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

global_connect
legalize

# -----------------------------------------------------------------------------
# Incremental routing
# -----------------------------------------------------------------------------

# A net is routed again where its pins changed or one of its cells is new,
# resized or moved. The router keeps every other wire.
array set routed_again {}
proc route_changes {cells_before pins_before} {
  global block drc_report routed_again
  set cells_after [cell_state $block]
  set pins_after  [net_pins $block]
  array set touched {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set touched($name) 1
    }
  }
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          set touched([$net getName]) 1
        }
      }
    }
  }
  set unwired 0
  foreach name [array names touched] {
    set routed_again($name) 1
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "ECO 1: [array size touched] nets touched, $unwired of them had wires"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco1_congestion.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if {![design_is_routed -verbose]} {
    error "nets are left unrouted after ECO 1's detailed route"
  }
}

route_changes $original_cells $original_pins

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The new nets are routed and extracted first, so that the repair sees
# their wires. Cells of the release are not touched, so that buffers go only
# on nets that the ECO changed and only new cells are resized. Setup is
# repaired with a guard for the difference between this extraction and
# sign-off's.
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_scenes $::env(OBJECTS_DIR)/6_0_eco1_routed.spef
set routed_figures [mode_figures]

global_route -start_incremental
set routed_cells [cell_state $block]
set routed_pins  [net_pins $block]
foreach inst $release_insts {
  $inst setDoNotTouch 1
}

set changes {}
set state $routed_cells
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + $::env(ECO1_SETUP_GUARD)}]
foreach mode $modes {
  set_mode $setup_mode($mode)

  repair_design
  set next [cell_state $block]
  lappend changes [list "slew, cap and fanout" $mode {*}[cell_changes $state $next]]
  set state $next

  repair_timing -setup -setup_margin $setup_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set next [cell_state $block]
  lappend changes [list "setup" $mode {*}[cell_changes $state $next]]
  set state $next

  set_mode $hold_mode($mode)
  repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + $::env(ECO_HOLD_GUARD)}] \
    {*}$::env(ECO_HOLD_OPTIONS)
  set next [cell_state $block]
  lappend changes [list "hold" $mode {*}[cell_changes $state $next]]
  set state $next
}
set_mode func
foreach inst $release_insts {
  $inst setDoNotTouch 0
}

global_connect
legalize
route_changes $routed_cells $routed_pins

set final_cells [cell_state $block]
set moved 0
dict for {name cell} $original_cells {
  if {![dict exists $final_cells $name]} {
    continue
  }
  if {[lrange [dict get $final_cells $name] 1 2] ne [lrange $cell 1 2]} {
    incr moved
  }
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

# The floorplan check counts placed area, so it reads the layout before fill.
write_def $::env(RESULTS_DIR)/6_0_eco1_unfilled.def

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# -----------------------------------------------------------------------------
# Timing of the result
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_scenes $::env(OBJECTS_DIR)/6_0_eco1_after.spef
set after_figures [mode_figures]

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set lines {}
lappend lines "ECO 1 on [file join $source_dir 6_final.odb]"
lappend lines "Margins: setup $::env(SETUP_SLACK_MARGIN) ps, repaired to $::env(SETUP_SLACK_MARGIN) + $::env(ECO1_SETUP_GUARD) ps, hold $::env(HOLD_SLACK_MARGIN) ps, repaired to $::env(HOLD_SLACK_MARGIN) + $::env(ECO_HOLD_GUARD) ps"
lappend lines ""
lappend lines "Slack (ps) of release 1.0 and after ECO 1, with extracted parasitics"
lappend lines ""
lappend lines "(first route: the new cells routed, before their repair)"
lappend lines ""
lappend lines [format "%-6s %-9s  %-26s  %-29s  %s" "" "" "worst slack" "TNS" "under margin"]
lappend lines [format "%-6s %-9s  %8s %8s %8s  %9s %9s %9s  %6s %6s %6s" mode check \
  "1.0" "first" "1.1" "1.0" "first" "1.1" "1.0" "first" "1.1"]
foreach mode $modes {
  foreach check {setup hold} {
    set corner [expr {$check eq "setup" ? "SS" : "FF"}]
    lassign [dict get $before_figures $mode $check] worst_before total_before under_before
    lassign [dict get $routed_figures $mode $check] worst_routed total_routed under_routed
    lassign [dict get $after_figures $mode $check] worst_after total_after under_after
    lappend lines [format "%-6s %-9s  %8.2f %8.2f %8.2f  %9.2f %9.2f %9.2f  %6d %6d %6d" $mode "$check $corner" \
      $worst_before $worst_routed $worst_after $total_before $total_routed $total_after \
      $under_before $under_routed $under_after]
  }
}
lappend lines ""
lappend lines "Cells"
lappend lines ""
lappend lines [format "%-32s %d" "New registers and clock gates" [llength $registers]]
lappend lines [format "%-32s %d" "Copied cone gates" [llength $cells]]
lappend lines [format "%-32s %d" "Read data and error patch" [llength [array names new_inst patch_*]]]
lappend lines [format "%-32s %d" "Clock buffers" $clock_buffers]
lappend lines [format "%-32s %d" "Gates left driving nothing" $gates_removed]
lappend lines ""
lappend lines [format "%-22s %-6s %9s %9s %9s" "repair step" mode inserted resized removed]
foreach change $changes {
  lappend lines [format "%-22s %-6s %9d %9d %9d" {*}$change]
}
lassign [cell_changes $original_cells $final_cells] inserted resized removed
lappend lines [format "%-22s %-6s %9d %9d %9d" "total, fill aside" "" $inserted $resized $removed]
lappend lines ""
lappend lines [format "%-32s %d" "Release cells moved" $moved]
lappend lines [format "%-32s %d" "Scan flops inserted" $scan_inserted]
lappend lines [format "%-32s %d to %d" "Chain lengths" $shortest $longest]
lappend lines [format "%-32s %d" "Nets routed again" [array size routed_again]]
lappend lines [format "%-32s %d" "Router violations" $violations]

set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
