# Connectivity of a netlist or database for the patch builder: a line a pin
# (pin INSTANCE MASTER PIN DIRECTION NET), a line a port (port NAME DIRECTION NET) and a
# line a placed instance (place INSTANCE X Y, in um)
source flow/common/platform.tcl

proc dump_block {block path} {
  set out [open $path w]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
      puts $out "place [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      puts $out "pin [$inst getName] $master [$mterm getName] [$mterm getIoType] $name"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out "port [$bterm getName] [$bterm getIoType] [$net getName]"
  }
  close $out
}

if {[info exists ::env(DUMP_DB)]} {
  read_db $::env(DUMP_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [split $::env(MACRO_LEFS)]] {
    read_lef $lef
  }
  foreach lib [concat $cell_libs(ss) [macro_libs ss]] {
    read_liberty $lib
  }
  read_verilog $::env(DUMP_VERILOG)
  link_design rfc_top
}
dump_block [ord::get_db_block] $::env(DUMP_OUT)
