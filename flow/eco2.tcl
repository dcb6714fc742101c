# =============================================================================
# eco2.tcl    ECO 2: counter freeze on spare cells, in metal alone
# =============================================================================

set source_dir $::env(ECO2_SOURCE)
set trial      [expr {[info exists ::env(ECO2_TRIAL)] && $::env(ECO2_TRIAL)}]
set stem       [expr {$trial ? "6_0_eco2_trial" : "6_0_eco2"}]
set report     $::env(REPORTS_DIR)/$stem.rpt
set drc_report $::env(REPORTS_DIR)/6_0_eco2_drc.rpt

set modes {func shift}
array set setup_scene {func slow shift shift_slow}
array set hold_mode   {func func_hold shift shift_hold}
array set hold_scene  {func func_hold_fast shift shift_hold_fast}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the release 1.3 database"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name/$pin has no net in the release 1.3 database"
  }
  return [$iterm getNet]
}

proc named_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "no net $name in the release 1.3 database"
  }
  return $net
}

proc driver_master {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[[$driver getInst] getMaster] getName]
}

proc expect_driver {net pattern} {
  set master [driver_master $net]
  if {![string match $pattern $master]} {
    error "net [$net getName] is driven by '$master', not $pattern"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_place {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Nets that carry the same value as a net, through buffers and inverter
# pairs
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
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]]]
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

proc slack_figures {scene side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# -----------------------------------------------------------------------------
# Release 1.3 database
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

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Release nets that the change reads or cuts
# -----------------------------------------------------------------------------

# The configuration address is a multiplexer of the slave's read and write
# address registers. Each bit's OA222 of release 1.0 gives the bit inverted;
# ECO 1's copies of them feed only its own select register.
array set address_n {}
foreach inst [$block getInsts] {
  if {![string match OA222* [[$inst getMaster] getName]] || [string match eco1_* [$inst getName]]} {
    continue
  }
  set read_bits {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {u_axi_lite_slave\\?\.read_address\\?\[(\d+)\\?\]} [[$driver getInst] getName] -> bit]} {
      lappend read_bits $bit
    }
  }
  set read_bits [lsort -unique $read_bits]
  if {[llength $read_bits] == 1} {
    set address_n([lindex $read_bits 0]) [output_net $inst]
  }
}
for {set bit 0} {$bit < 12} {incr bit} {
  if {![info exists address_n($bit)]} {
    error "no address multiplexer for bit $bit"
  }
}

# Core reset and grant counter clear, both active low, and their OR, as
# ECO 1 built them ahead of the grant counters
set reset_n   [named_net eco1_net__09811_]
set clear_n   [named_net eco1_net__09816_]
set reset_or_clear [named_net eco1_net__09818_]
expect_driver $reset_n OR2*
expect_driver $clear_n OR2*
expect_driver $reset_or_clear OR2*

set write_access [named_net _09465_]
expect_driver $write_access AND2*
set strobe_n [pin_net {u_axi_lite_slave.config_write_strobe[0]$_DFF_P_} QN]
set data_n   [pin_net {u_axi_lite_slave.config_write_data[0]$_DFF_P_} QN]

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

# One row a gate: name, spare kind, input pins with their nets, output pin
# and net. A net is a release net object or the name of a new net.
set gates {}
proc gate {name kind inputs output} {
  lappend ::gates [list $name $kind $inputs $output]
}

# Cuts: a release pin moves from its net to a new net.
set cuts {}
proc cut {inst pin net} {
  lappend ::cuts [list $inst $pin $net]
}

# 0x218, from the inverted address bits: bits 9, 4 and 3 set, the rest
# clear, in four levels of gates, because the address arrives from aclk
# through the slave's multiplexer
gate decode_11_10 nand2 [list A $address_n(11) B $address_n(10)] {Y high_pair_n}
gate decode_8_7   nand2 [list A $address_n(8)  B $address_n(7)]  {Y middle_pair_n}
gate decode_6_5   nand2 [list A $address_n(6)  B $address_n(5)]  {Y low_pair_n}
gate decode_2_1   nand2 [list A $address_n(2)  B $address_n(1)]  {Y byte_pair_n}
gate decode_9_4   nor2  [list A $address_n(9)  B $address_n(4)]  {Y upper_ones}
gate decode_3     inv_small [list A $address_n(3)]               {Y bit_3}
gate decode_upper nor2  {A high_pair_n B middle_pair_n}          {Y upper_clear}
gate decode_lower nor2  {A low_pair_n B byte_pair_n}             {Y lower_clear}
gate decode_ones  and2  {A upper_ones B bit_3}                   {Y ones_set}
gate decode_clear and2  {A upper_clear B lower_clear}            {Y eight_clear}
gate decode_rest  and2  [list A ones_set B $address_n(0)]        {Y rest_match}
gate select       and2  {A eight_clear B rest_match}             {Y control_select}
gate select_n     nand2 {A eight_clear B rest_match}             {Y control_select_n}

# FREEZE, loaded under an enable and cleared by the core reset. Both data
# terms and the write strobe are ready early, so only the select and one
# multiplexer follow the address.
gate strobe       inv_small [list A $strobe_n]                   {Y write_strobe}
gate write        and2  [list A $write_access B write_strobe]    {Y strobe_write}
gate load         and2  {A control_select B strobe_write}        {Y freeze_load}
gate load_n       nand2 {A control_select B strobe_write}        {Y freeze_load_n}
gate data         inv_small [list A $data_n]                     {Y write_data}
gate data_reset   and2  [list A write_data B $reset_n]           {Y load_value}
gate freeze       inv_small {A freeze_n}                         {Y freeze}
gate hold_reset   and2  [list A freeze B $reset_n]               {Y hold_value}
gate next         mux   {A1 freeze_load A2 load_value B1 freeze_load_n B2 hold_value} {Y freeze_d}
gate register     flop  {D freeze_d}                             {QN freeze_n}
gate fanout       buf_large {A freeze_n}                         {Y freeze_n_counters}

# Counters 0 to 3: the event registers take no event under FREEZE, so a
# clear then loads zero as well. Two event bits are constant.
foreach bit {0 2 3 4 6 7} {
  set name "u_config_registers.counter_events\[$bit\]\$_DFF_P_"
  gate event_$bit and2 [list A [pin_net $name D] B freeze_n_counters] [list Y event_$bit]
  cut $name D event_$bit
}

# Grant counters: FREEZE keeps only a reset or a clear in the clock gate's
# enable, and a clear under FREEZE takes the reset term, which loads zero.
set gate_inst {u_config_registers.grant_counter_gate.icg}
gate grant_keep   or2  [list A freeze_n_counters B $reset_or_clear]   {Y grant_keep}
gate grant_enable and2 [list A [pin_net $gate_inst ENA] B grant_keep] {Y grant_enable}
cut $gate_inst ENA grant_enable
gate grant_clear  or2  [list A freeze_n_counters B $clear_n]          {Y grant_clear_keep}
gate grant_reset  and2 [list A $reset_n B grant_clear_keep]           {Y grant_reset_n}
foreach iterm [$reset_n getITerms] {
  if {[$iterm isInputSignal]} {
    cut [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] grant_reset_n
  }
}

# Read data bit 0 and the error flag
set read_inst  {u_config_registers.config_read_data[0]$_DFF_P_}
set error_inst {u_config_registers.config_error$_DFF_P_}
gate read_term nor2 {A control_select_n B freeze_n}                       {Y read_term}
gate read      or2  [list A [pin_net $read_inst D] B read_term]          {Y read_data}
cut $read_inst D read_data
gate error     and2 [list A [pin_net $error_inst D] B control_select_n] {Y error_data}
cut $error_inst D error_data

puts "ECO 2: [llength $gates] gates, [llength $cuts] release pins cut"

# -----------------------------------------------------------------------------
# Mapping onto spares
# -----------------------------------------------------------------------------

array set new_net_names {}
foreach entry $gates {
  set new_net_names([lindex $entry 3 1]) 1
}
proc is_new {net} {
  return [info exists ::new_net_names($net)]
}

# Release places a gate connects to: drivers of its release inputs and the
# cells whose pins it takes over
array set anchor_places {}
foreach entry $gates {
  lassign $entry name kind inputs output
  set places {}
  foreach {pin net} $inputs {
    if {![is_new $net]} {
      lappend places [net_place $net]
    }
  }
  foreach entry_cut $cuts {
    lassign $entry_cut inst pin net
    if {$net eq [lindex $output 1]} {
      lappend places [centre [find_inst $inst]]
    }
  }
  set anchor_places($name) $places
}

# Neighbours through new nets, both ways
array set driver_of {}
foreach entry $gates {
  set driver_of([lindex $entry 3 1]) [lindex $entry 0]
}
array set neighbours {}
foreach entry $gates {
  lassign $entry name kind inputs output
  foreach {pin net} $inputs {
    if {[is_new $net]} {
      lappend neighbours($name) $driver_of($net)
      lappend neighbours($driver_of($net)) $name
    }
  }
}

# Each gate starts at the mean of its release places, then moves to the
# mean of those and its neighbours' places a few times. A gate with
# neither starts at the mean of all anchored gates.
array set place {}
set anchored {}
foreach entry $gates {
  set name [lindex $entry 0]
  if {[llength $anchor_places($name)] > 0} {
    set place($name) [mean_place $anchor_places($name)]
    lappend anchored $place($name)
  }
}
set middle [mean_place $anchored]
foreach entry $gates {
  set name [lindex $entry 0]
  if {![info exists place($name)]} {
    set place($name) $middle
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach entry $gates {
    set name [lindex $entry 0]
    set places $anchor_places($name)
    if {[info exists neighbours($name)]} {
      foreach other $neighbours($name) {
        lappend places $place($other)
      }
    }
    if {[llength $places] > 0} {
      set place($name) [mean_place $places]
    }
  }
}

# Free spares by kind
array set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+)_([a-z0-9_]+)_(\d+)$} [$inst getName] -> cluster kind index]} {
    lappend free($kind) [list $inst $cluster [centre $inst]]
  }
}

# A NAND2 or NOR2 may also take an AOI22 or OAI22 with each input on two
# pins (A1 and B1, A2 and B2), which computes the same function.
array set alternatives {nand2 {nand2 aoi22} nor2 {nor2 oai22}}
array set pin_map {
  nand2,nand2 {A A B B}       nor2,nor2 {A A B B}
  nand2,aoi22 {A {A1 B1} B {A2 B2}} nor2,oai22 {A {A1 B1} B {A2 B2}}
}

# Gates on the counters' cuts take their spares first, then the register
# and the rest in their order above. Each takes the nearest free spare of
# its kind.
set order {}
foreach entry $gates {
  if {[regexp {^(event_|grant_|read|error)} [lindex $entry 0]]} {
    lappend order $entry
  }
}
foreach entry $gates {
  if {[lsearch -exact $order $entry] < 0} {
    lappend order $entry
  }
}
array set spare_of {}
set mapping {}
foreach entry $order {
  lassign $entry name kind
  set kinds [expr {[info exists alternatives($kind)] ? $alternatives($kind) : [list $kind]}]
  set best ""
  foreach spare_kind $kinds {
    set index 0
    foreach candidate [expr {[info exists free($spare_kind)] ? $free($spare_kind) : {}}] {
      set gap [distance [lindex $candidate 2] $place($name)]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $spare_kind $index]
        set best_gap $gap
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind for $name"
  }
  lassign $best spare_kind index
  lassign [lindex $free($spare_kind) $index] inst cluster spare_place
  set free($spare_kind) [lreplace $free($spare_kind) $index $index]
  set spare_of($name) $inst
  set spare_kind_of($name) $spare_kind
  lappend mapping [list $name $kind [$inst getName] $cluster $place($name) $spare_place $best_gap]
}

set stream [open $::env(RESULTS_DIR)/$stem.csv w]
puts $stream "gate,kind,spare,cluster,gate_x_um,gate_y_um,spare_x_um,spare_y_um,distance_um"
foreach row [lsort -index 0 $mapping] {
  lassign $row name kind spare cluster gate_place spare_place gap
  puts $stream [format "%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f" $name $kind $spare $cluster \
    {*}$gate_place {*}$spare_place $gap]
}
close $stream

set gaps [lmap row $mapping {lindex $row 6}]
set clusters_used [llength [lsort -unique [lmap row $mapping {lindex $row 3}]]]
set lines {}
lappend lines "ECO 2 mapped onto the spares of [file join $source_dir 6_final.odb]"
lappend lines ""
lappend lines [format "%-34s %d" "Gates" [llength $gates]]
lappend lines [format "%-34s %d" "Release pins cut" [llength $cuts]]
lappend lines [format "%-34s %d" "Clusters drawn on" $clusters_used]
lappend lines [format "%-34s %.1f um" "Mean distance, gate to spare" [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]]
lappend lines [format "%-34s %.1f um" "Largest distance, gate to spare" [tcl::mathfunc::max {*}$gaps]]
lappend lines ""
lappend lines [format "%-16s %-10s %-26s %8s %8s %8s" gate kind spare "gate x" "gate y" distance]
foreach row $mapping {
  lassign $row name kind spare cluster gate_place spare_place gap
  lappend lines [format "%-16s %-10s %-26s %8.1f %8.1f %8.1f" $name $kind $spare {*}$gate_place $gap]
}
puts [join $lines \n]

if {$trial} {
  set stream [open $report w]
  puts $stream [join $lines \n]
  close $stream
  exit
}

# -----------------------------------------------------------------------------
# Timing of release 1.3
# -----------------------------------------------------------------------------

proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(ECO_CONSTRAINTS)/func.sdc
  set_propagated_clock [all_clocks]
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  read_sdc -mode shift $::env(ECO_CONSTRAINTS)/shift.sdc
  set_propagated_clock [all_clocks]
  foreach mode $::modes {
    set_mode $::hold_mode($mode)
    define_scene $::hold_scene($mode) -mode $::hold_mode($mode) -liberty $::env(FAST_LIB_FILES)
    read_sdc -mode $::hold_mode($mode) $::env(ECO_HOLD_CONSTRAINTS)/$mode.sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc annotate_scenes {spef} {
  write_spef $spef
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $scene $spef
  }
}

proc mode_figures {} {
  set figures {}
  foreach mode $::modes {
    set_mode $mode
    dict set figures $mode setup [slack_figures $::setup_scene($mode) max]
    set_mode $::hold_mode($mode)
    dict set figures $mode hold [slack_figures $::hold_scene($mode) min]
  }
  set_mode func
  return $figures
}

# Worst slack at each cut pin, setup at SS and hold at FF
proc cut_figures {} {
  set figures {}
  foreach entry $::cuts {
    lassign $entry inst pin
    set name "$inst/$pin"
    if {[dict exists $figures $name]} {
      continue
    }
    set_mode func
    set pins [get_pins [string map {[ \\[ ] \\]} $name]]
    set side [expr {[regexp {^(SDF|ICG)} [[[find_inst $inst] getMaster] getName]] ? "-to" : "-through"}]
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow $side $pins] 0] slack]
    set_mode func_hold
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes func_hold_fast $side $pins] 0] slack]
    dict set figures $name [list $setup $hold]
  }
  set_mode func
  return $figures
}

read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_scenes $::env(OBJECTS_DIR)/6_0_eco2_before.spef
set before_figures [mode_figures]
set before_cuts    [cut_figures]

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# The router records the nets from here on. Every cell, fill included, stays
# where it is: only wires and vias change.
source [file join [file dirname [info script]] global_route_layers.tcl]
global_route -start_incremental

proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set original_cells [cell_state]

array set new_net {}
proc eco_net {name} {
  if {![is_new $name]} {
    return $name
  }
  if {![info exists ::new_net($name)]} {
    set ::new_net($name) [odb::dbNet_create $::block "eco2_net_$name"]
  }
  return $::new_net($name)
}

set touched {}
proc touch {net} {
  lappend ::touched [$net getName]
}

# A spare leaves its ties, then takes the change's nets.
foreach entry $gates {
  lassign $entry name kind inputs output
  set inst $spare_of($name)
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  set key $kind,$spare_kind_of($name)
  foreach {pin net} $inputs {
    set pins [expr {[info exists pin_map($key)] ? [dict get $pin_map($key) $pin] : [list $pin]}]
    foreach spare_pin $pins {
      set iterm [$inst findITerm $spare_pin]
      if {$iterm eq "NULL"} {
        error "no pin $spare_pin on [$inst getName] for $name"
      }
      $iterm connect [eco_net $net]
      touch [eco_net $net]
    }
  }
  lassign $output pin net
  [$inst findITerm $pin] connect [eco_net $net]
  touch [eco_net $net]
}

foreach entry $cuts {
  lassign $entry inst pin net
  set iterm [[find_inst $inst] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net]
  touch [eco_net $net]
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Leaves of the clk tree that drive register clock pins, reached from the
# port through buffers and inverters only, so never behind a clock gate
proc free_running_leaves {net} {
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
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          set output [output_net [$iterm getInst]]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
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

set register $spare_of(register)
set clock_leaf [nearest_net [free_running_leaves [[$block findBTerm clk] getNet]] [centre $register]]
[$register findITerm CLK] connect $clock_leaf
touch $clock_leaf
puts "ECO 2: FREEZE is [$register getName], clocked from [$clock_leaf getName]"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# FREEZE goes after the nearest release flop whose successor in its chain is
# also on clk, with its scan enable from the nearest scan enable copy.
set stream [open $::env(ECO2_CHAINS)]
gets $stream header
if {$header ne "chain,position,instance,clock,inverted"} {
  error "$::env(ECO2_CHAINS): header is $header"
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
    if {[[$iterm getMTerm] getName] eq "SE" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]] &&
        ![string match spare_* [[$iterm getInst] getName]]} {
      lappend scan_enables $net
      break
    }
  }
}
set scan_enable [nearest_net $scan_enables [centre $register]]
[$register findITerm SE] connect $scan_enable
touch $scan_enable

set best ""
foreach chain [array names chain_rows] {
  set rows $chain_rows($chain)
  for {set position 0} {$position < [llength $rows] - 1} {incr position} {
    lassign [lindex $rows $position] name clock
    lassign [lindex $rows [expr {$position + 1}]] next_name next_clock
    if {$clock eq "clk" && $next_clock eq "clk"} {
      set gap [distance [centre [find_inst $name]] [centre $register]]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $chain $position]
        set best_gap $gap
      }
    }
  }
}
lassign $best scan_chain position
set rows $chain_rows($scan_chain)
set previous  [lindex $rows $position 0]
set successor [find_inst [lindex $rows [expr {$position + 1}] 0]]
set scan_net [[$successor findITerm SI] getNet]
touch $scan_net
[$successor findITerm SI] disconnect
[$register findITerm SI] connect $scan_net
[$successor findITerm SI] connect [[$register findITerm QN] getNet]
set register_name [$register getName]
set chain_rows($scan_chain) [linsert $rows [expr {$position + 1}] [list $register_name clk]]
puts "ECO 2: $register_name inserted in chain $scan_chain after $previous"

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
# Routing
# -----------------------------------------------------------------------------

# Only the touched nets lose their wires and are routed again.
set touched [lsort -unique $touched]
set unwired 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO 2: [llength $touched] nets touched, $unwired of them had wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco2_congestion.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed -verbose]} {
  error "nets are left unrouted after ECO 2's detailed route"
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream

set changed 0
dict for {name cell} [cell_state] {
  if {![dict exists $original_cells $name] || [dict get $original_cells $name] ne $cell} {
    incr changed
  }
}
if {$changed > 0 || [dict size [cell_state]] != [dict size $original_cells]} {
  error "ECO 2 changed $changed cells; only wires and vias may change"
}

# -----------------------------------------------------------------------------
# Timing of the result
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_scenes $::env(OBJECTS_DIR)/6_0_eco2_after.spef
set after_figures [mode_figures]
set after_cuts    [cut_figures]

set_mode func
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/6_0_eco2_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap input_pins} -digits 1 \
  > $::env(REPORTS_DIR)/6_0_eco2_setup_paths.rpt
set_mode func_hold
report_checks -path_delay min -scenes func_hold_fast -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/6_0_eco2_hold_ends.rpt
set_mode func

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The floorplan check counts placed area, so it reads a copy without fill.
remove_fillers
write_def $::env(RESULTS_DIR)/6_0_eco2_unfilled.def

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

lappend lines ""
lappend lines "Slack (ps) of release 1.3 and after ECO 2, with extracted parasitics"
lappend lines ""
lappend lines [format "%-6s %-9s  %8s %8s" mode check "1.3" "1.3.1"]
foreach mode $modes {
  foreach check {setup hold} {
    set corner [expr {$check eq "setup" ? "SS" : "FF"}]
    lappend lines [format "%-6s %-9s  %8.2f %8.2f" $mode "$check $corner" \
      [dict get $before_figures $mode $check] [dict get $after_figures $mode $check]]
  }
}
lappend lines ""
lappend lines "Cut pins, worst slack (ps), setup at SS and hold at FF"
lappend lines ""
lappend lines [format "%-58s %8s %8s %8s %8s" pin "setup" "" "hold" ""]
lappend lines [format "%-58s %8s %8s %8s %8s" "" "1.3" "1.3.1" "1.3" "1.3.1"]
dict for {name figures} $before_cuts {
  lassign $figures setup_before hold_before
  lassign [dict get $after_cuts $name] setup_after hold_after
  lappend lines [format "%-58s %8.2f %8.2f %8.2f %8.2f" $name $setup_before $setup_after $hold_before $hold_after]
}
lappend lines ""
lappend lines [format "%-34s %s" "FREEZE register" $register_name]
lappend lines [format "%-34s %s" "Clock leaf" [$clock_leaf getName]]
lappend lines [format "%-34s %s" "Scan enable" [$scan_enable getName]]
lappend lines [format "%-34s chain %d after %s" "Scan position" $scan_chain $previous]
lappend lines [format "%-34s %d" "Nets routed again" [llength $touched]]
lappend lines [format "%-34s %d" "Cells added, removed, moved" $changed]
lappend lines [format "%-34s %d" "Router violations" $violations]

set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
