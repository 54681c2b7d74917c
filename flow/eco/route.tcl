# ECO 1, routing. The new cells' nets are repaired first on placement estimates, with
# every released cell dont_touch, so that repair only adds buffers and sizes new cells.
# Then nets whose pins differ from the released database's lose their wires and are
# routed again, globally and in detail. Every other net keeps its wires.
set build build/rfc_top_eco1
set checkpoint $build/4_clock.odb
set corners {ss ff}
suppress_message STA 1111
source flow/common/open.tcl
source flow/eco/common.tcl

set block [ord::get_db_block]

# Repair before routing, of setup alone: resizing and VT swaps of new cells. Buffering is
# left out, since every released load is dont_touch, and hold is judged on extracted
# parasitics in the next stage.
set ::clock_tree_built 1
read_sdc flow/constraints/rfc_top_func.sdc
estimate_parasitics -placement
report_state "before repair, on placement estimates"
set patched [split [string trim [read [open $build/1_patch_added.txt]]] \n]
set widths [dict create]
set touchable {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $patched} {
    dict set widths [$inst getName] [[$inst getMaster] getWidth]
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touchable $inst
  }
}
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning
foreach inst $touchable {
  $inst setDoNotTouch 0
}

# Cells that grew are placed again
set grown {}
dict for {name width} $widths {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getWidth] > $width} { lappend grown $inst }
}
puts "ECO route: [llength $grown] new cells grew in repair"
set removed {}
if {[llength $grown]} {
  set removed [eco_legalize $grown]
}
set out [open $build/5_route_fillers.txt w]
puts $out [join [lsort $removed] \n]
close $out
estimate_parasitics -placement
report_state "after repair, on placement estimates"

set new_cells [lmap name $patched { $block findInst $name }]
eco_route $build/start_netlist.txt $build/5_route $new_cells 5
check_antennas
source flow/common/supply_check.tcl
write_db $build/5_route.odb
