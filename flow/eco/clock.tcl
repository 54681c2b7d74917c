# ECO 1, clock: each new flop hangs on the core_clk leaf net whose driver is nearest, so
# the tree's buffers stay as they are
set build build/rfc_top_eco1
set checkpoint $build/3_scan.odb
set corners {ss ff}
suppress_message STA 1111
source flow/common/open.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]

# Leaf drivers: clock buffers whose net reaches core_clk flops
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [scan_clock_port [$inst findITerm CLK]] ne "core_clk"} continue
  set driver [scan_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && $driver ni $leaves} {
    lappend leaves $driver
  }
}
puts "ECO clock: [llength $leaves] core_clk leaf drivers"

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne "NULL"} continue
  lassign [$inst getLocation] x y
  set best {}
  foreach driver $leaves {
    lassign [$driver getLocation] dx dy
    set gap [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $driver] }
  }
  set net [[[lindex $best 1] findITerm Y] getNet]
  $clock connect $net
  puts "ECO clock: [$inst getName] on [$net getName], [expr {[lindex $best 0] / 1000.0}] um from its driver"
}
write_db $build/4_clock.odb
