# ECO 1, placement: the new cells are legalized beside their first places in the spine,
# with every released cell locked. The gaps left are filled again in the final stage.
set build build/rfc_top_eco1
set checkpoint $build/1_patch.odb
set corners {ss ff}
suppress_message STA 1111
source flow/common/open.tcl
source flow/eco/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New flops become their scan twins here, so that the places found fit them
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {UNPLACED NONE}} continue
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  $flop setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  puts "ECO place: $name is a scan flop"
}

# New cells: every unplaced instance
set added {}
set area 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "UNPLACED" || [$inst getPlacementStatus] eq "NONE"} {
    lappend added $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
}
puts "ECO place: [llength $added] new cells, [format %.1f [expr {$area / $dbu / $dbu}]] um2"

set removed [eco_legalize $added]
set out [open $build/2_place_fillers.txt w]
puts $out [join [lsort $removed] \n]
close $out
write_db $build/2_place.odb
