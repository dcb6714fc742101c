# =============================================================================
# eco1_cones.tcl    Cones of ECO 1's new registers in the patched netlist
# =============================================================================

# The patched netlist is read alone, without a floorplan. Its registers are
# compared by name with those of the release database's netlist, and the
# fan-in cone of every new register and clock gate is written out with the
# cone's boundary: register outputs and ports, which keep their names.

set netlist   $::env(ECO1_NETLIST)
set released  $::env(ECO1_RELEASED_NETLIST)
set cone_file $::env(ECO1_CONES)

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Registers of both netlists
# -----------------------------------------------------------------------------

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} [$master getName]]
}

# Instance names of the release's registers, clock gates and latches
set stream [open $released]
set text [read $stream]
close $stream
array set released_register {}
foreach {match name} [regexp -all -inline -line {^\s*(?:DFF|SDF|DHL|DLL|ICG|fake)\w*\s+\\?(\S+)\s*\(} $text] {
  set released_register($name) 1
}
if {[array size released_register] == 0} {
  error "no register found in $released"
}

# The database escapes brackets inside names, the netlist does not.
proc plain {name} {
  return [string map {\\ ""} $name]
}

set new_registers {}
set old_registers 0
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  if {[info exists released_register([plain [$inst getName]])]} {
    incr old_registers
  } else {
    lappend new_registers $inst
  }
}
puts "ECO 1 cones: [llength $new_registers] new registers and clock gates, $old_registers kept"

# -----------------------------------------------------------------------------
# Fan-in cones
# -----------------------------------------------------------------------------

# A buffer is passed through: its output stands for its input net, and the
# copied nets are buffered again by the layout's repair.
proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# The net that a net stands for, through buffers
proc source_net {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Cone cells and the nets that they read, from the new registers' data and
# enable inputs. The clock pins are joined to the release's clock tree.
array set cone {}
array set boundary {}
set pending {}
foreach inst $new_registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend pending [source_net [$iterm getNet]]
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[llength [$net getBTerms]] > 0} {
    set boundary([$net getName]) [list port [[lindex [$net getBTerms] 0] getName]]
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net [$net getName] in a cone has no driver"
  }
  set inst [$driver getInst]
  if {[is_register [$inst getMaster]]} {
    set boundary([$net getName]) [list register [plain [$inst getName]] [[$driver getMTerm] getName]]
    continue
  }
  if {[info exists cone([$inst getName])]} {
    continue
  }
  set cone([$inst getName]) $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [source_net [$iterm getNet]]
    }
  }
}

# -----------------------------------------------------------------------------
# Registers whose cones reach the new registers
# -----------------------------------------------------------------------------

# Forward from the new registers' outputs through gates, to the registers
# of the release whose next state now depends on them
array set reached {}
array set visited {}
set pending {}
foreach inst $new_registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[info exists visited([$net getName])]} {
    continue
  }
  set visited([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register [$inst getMaster]]} {
      if {[info exists released_register([plain [$inst getName]])]} {
        set reached([plain [$inst getName]]) 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Cone file
# -----------------------------------------------------------------------------

# register NAME MASTER CLOCK-SOURCE, cell NAME MASTER, pin CELL PIN NET,
# boundary NET port NAME or register NAME PIN, changed NAME
proc clock_source {iterm} {
  set net [source_net [$iterm getNet]]
  if {[llength [$net getBTerms]] > 0} {
    return [list port [[lindex [$net getBTerms] 0] getName]]
  }
  set driver [$net getFirstOutput]
  return [list cell [plain [[$driver getInst] getName]]]
}

set stream [open $cone_file w]
set copied 0
foreach inst $new_registers {
  set clock {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set clock [clock_source $iterm]
    }
  }
  puts $stream [list register [plain [$inst getName]] [[$inst getMaster] getName] {*}$clock]
}
foreach inst [concat $new_registers [lmap name [lsort [array names cone]] {set cone($name)}]] {
  if {![is_register [$inst getMaster]]} {
    puts $stream [list cell [plain [$inst getName]] [[$inst getMaster] getName]]
    incr copied
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ne "CLK"} {
      set net [source_net $net]
    }
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      puts $stream [list pin [plain [$inst getName]] $pin [$net getName]]
    }
  }
}
foreach name [lsort [array names boundary]] {
  puts $stream [list boundary $name {*}$boundary($name)]
}
foreach name [lsort [array names reached]] {
  puts $stream [list changed $name]
}
close $stream

puts "ECO 1 cones: $copied gates copied, [array size boundary] boundary nets,\
  [array size reached] registers of the release reached, written to $cone_file"
foreach name [lsort [array names reached]] {
  puts "  changed: $name"
}
