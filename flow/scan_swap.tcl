# =============================================================================
# scan_swap.tcl    Plain flip-flops to scan flip-flops
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan enable already reaches the clock gates' test enables. Every scan
# flop takes it now, so that its buffer tree is built with the placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en in the netlist"
}

# Swap by drive strength and threshold voltage
# SDFH has only QN like DFFHQN, so the swap keeps every polarity. The two
# stages of each reset synchronizer stay plain flops: in test mode their
# output is held off, and a chain must not end on a first stage.
# The database swaps masters only between cells with the same pins, so each
# flop is replaced by a scan flop of the same name on the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} {
    continue
  }
  if {[string match {*_reset.*_stage*} [$inst getName]]} {
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_$flavor"]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFH${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }

  # Scan input tied to the flop's own output until the chains are stitched
  # by location after global placement. With the enable low it is not seen.
  set scan_input [dict get $nets QN]
  if {$scan_input eq "NULL"} {
    set scan_input [dict get $nets D]
  }
  [$scan_inst findITerm SI] connect $scan_input
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "Scan swap: $swapped flops now scan flops, [llength $left] plain flops left"
foreach entry $left {
  puts "  plain flop $entry"
}
