# =============================================================================
# synthesis.tcl    gatesyn script for the injection arbiter netlist
# =============================================================================

# Arguments: output folder, platform folder, constraints, then the RTL files
lassign $argv out_dir platform_dir sdc_file
set rtl_files [lrange $argv 3 end]
set top       injection_arbiter

set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Slow corner, RVT first for its units, then LVT, the memory last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Seven-layer stack and cell views, for the wire estimate
read_lef [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
flow_source $platform_dir/setRC.tcl

# Cells barred from the netlist
# The layout swaps DFFHQN for SDFH after the floorplan, so every flop must
# have a scan twin. DFFHQx4, DFFLQx4 and the asynchronous DFFASRHQNx1 have
# none, and scan flops come only from that swap. No register of the RTL has
# an asynchronous reset.
set_dont_use [list \
  *x1p*_ASAP7_75t_* \
  *xp*_ASAP7_75t_* \
  DFFHQx4_ASAP7_75t_* \
  DFFLQx4_ASAP7_75t_* \
  DFFASRHQNx1_ASAP7_75t_* \
  SDF*_ASAP7_75t_*]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files

# Registers keep their names, bits and polarity, so that the netlist pairs
# register by register with the RTL in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates beyond those that the RTL places
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -not_behind_gates -min_bits 8

read_sdc -read_dir /opt/signoff $sdc_file

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Stages and hints guide the equivalence checker
synthesize -stages $out_dir/stages
write_hints $out_dir/stages
write_netlist $out_dir/$top.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results                                              > $out_dir/synth_results.txt
report_cell_usage                                           > $out_dir/synth_cell_usage.txt
report_estimate -path_count 4                               > $out_dir/synth_estimate.txt
report_checks -to [get_clocks clk]  -path_count 5 -digits 1 > $out_dir/synth_paths_clk.txt
report_checks -to [get_clocks aclk] -path_count 5 -digits 1 > $out_dir/synth_paths_aclk.txt

# Cell classes and threshold voltages
set classes [dict create flops 0 latches 0 clock_gates 0 memories 0 buffers 0 inverters 0 ties 0 logic 0]
set flavors [dict create R 0 L 0 SL 0]
set area    0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
    set class flops
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    set class latches
  } elseif {[regexp {^ICG} $name]} {
    set class clock_gates
  } elseif {[regexp {^fake} $name]} {
    set class memories
  } elseif {[get_property $cell is_buffer]} {
    set class buffers
  } elseif {[get_property $cell is_inverter]} {
    set class inverters
  } elseif {[regexp {^TIE} $name]} {
    set class ties
  } else {
    set class logic
  }
  dict incr classes $class
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    dict incr flavors $flavor
  }
}

set total 0
dict for {class count} $classes {
  incr total $count
}
set library 0
dict for {flavor count} $flavors {
  incr library $count
}
set summary [open $out_dir/synth_cells.txt w]
puts $summary [format "%-12s %8s" class cells]
dict for {class count} $classes {
  puts $summary [format "%-12s %8d" $class $count]
}
puts $summary [format "%-12s %8d" total $total]
puts $summary ""
puts $summary [format "%-12s %8s %7s" flavor cells share]
dict for {flavor count} $flavors {
  puts $summary [format "%-12s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / max($library, 1)}]]
}
puts $summary ""
puts $summary [format "%-12s %10.1f um2" area $area]
close $summary
