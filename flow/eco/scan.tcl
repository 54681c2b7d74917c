# ECO 1, scan: the new flops join the top's own core_clk chain that passes nearest to
# them. The chain is cut after its flop nearest to the new flops' centre, and they are
# stitched in by nearest neighbour, so the top keeps its 8 chains of its own.
set build build/rfc_top_eco1
set checkpoint $build/2_place.odb
set corners {ss ff}
suppress_message STA 1111
source flow/common/open.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]

set new_flops {}
set old_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend new_flops $inst
  } else {
    lappend old_flops $inst
  }
}
puts "ECO scan: [llength $new_flops] new scan flops"

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The cut: a core_clk flop whose QN feeds the next flop's SI directly. Its clock comes
# from the core_clk tree, which the new flops' pins do not reach yet.
set sx 0; set sy 0
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
}
set centre [odb::dbInst_create $block [[lindex $new_flops 0] getMaster] eco_scan_centre]
$centre setLocation [expr {$sx / [llength $new_flops]}] [expr {$sy / [llength $new_flops]}]
set best {}
foreach inst $old_flops {
  if {[scan_clock_port [$inst findITerm CLK]] ne "core_clk"} continue
  if {[string match *first_stage* [$inst getName]]} continue
  set next {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set next $iterm
    }
  }
  if {$next eq ""} continue
  set gap [distance $inst $centre]
  if {$best eq "" || $gap < [lindex $best 0]} {
    set best [list $gap $inst $next]
  }
}
odb::dbInst_destroy $centre
lassign $best gap from next
puts "ECO scan: cut after [$from getName], before [[$next getInst] getName]"

# Nearest neighbour from the cut
set order {}
set here $from
set left $new_flops
while {[llength $left]} {
  set nearest [lindex $left 0]
  foreach inst $left {
    if {[distance $here $inst] < [distance $here $nearest]} { set nearest $inst }
  }
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set here $nearest
}

# Stitch, with the scan enable of the flop at the cut
set enable [[$from findITerm SE] getNet]
set previous [[$from findITerm QN] getNet]
$next disconnect
foreach inst $order {
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect $enable
  set previous [[$inst findITerm QN] getNet]
  puts "ECO scan: [$inst getName]"
}
$next connect $previous
write_db $build/3_scan.odb
