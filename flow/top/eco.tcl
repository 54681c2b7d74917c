# Top routing ECO: the markers that the detailed route left, rerouted on the routed
# database. Each net named by a marker loses its wires and is routed again within its
# guides. Where a marker lies against a macro's obstruction, a routing obstruction on
# that layer covers the marker, grown by 100 nm and kept outside the macro, while the
# nets are rerouted, so that they leave that gap. The obstructions are removed again
# before the database is written.
#
# Seen on the third run of route.tcl: one M4 spacing marker between the root net of
# core_clk and the wide M4 obstruction of the sensor below its pins (61 nm where the
# wide-metal rule wants more), which the router kept for 60 passes.
set build build/rfc_top
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}
set checkpoint $build/5_route.odb
set corners {ss ff}
suppress_message STA 1111
source flow/common/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Markers of the route's last pass: a type line, a sources line and a box line each
set markers {}
set lines [split [read [open $build/5_route_drc.rpt]] \n]
foreach line $lines {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources {}
  } elseif {[regexp {^srcs: (.*)$} $line -> list]} {
    set sources $list
  } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
               $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list $type $sources [list $x0 $y0 $x1 $y1] $layer]
  } else {
    error "Unparsed line in $build/5_route_drc.rpt: $line"
  }
}
puts "Markers from the route: [llength $markers]"

set nets {}
set obstructions {}
foreach marker $markers {
  lassign $marker type sources box layer_name
  set layer [$tech findLayer $layer_name]
  set macros {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "Marker names an unknown net $name" }
      if {[$net getSigType] in {POWER GROUND}} { error "Marker on supply net $name: not rerouted here" }
      if {$net ni $nets} { lappend nets $net }
    } elseif {[regexp {^inst:(.+)$} $source -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "Marker names an unknown instance $name" }
      if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    } else {
      error "Unparsed marker source $source"
    }
  }
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set grow [expr {round(0.1 * $dbu)}]
  set x0 [expr {$x0 - $grow}]; set y0 [expr {$y0 - $grow}]
  set x1 [expr {$x1 + $grow}]; set y1 [expr {$y1 + $grow}]
  foreach inst $macros {
    # Keep the obstruction on the marker's side of the macro's nearest edge
    set macro [$inst getBBox]
    set left [expr {$x1 - [$macro xMin]}]
    set right [expr {[$macro xMax] - $x0}]
    set below [expr {$y1 - [$macro yMin]}]
    set above [expr {[$macro yMax] - $y0}]
    set least [tcl::mathfunc::min $left $right $below $above]
    if {$least == $left} { set x1 [$macro xMin] } \
    elseif {$least == $right} { set x0 [$macro xMax] } \
    elseif {$least == $below} { set y1 [$macro yMin] } \
    else { set y0 [$macro yMax] }
  }
  if {[llength $macros]} {
    set obstruction [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    lappend obstructions $obstruction
    puts "Obstruction on $layer_name: [lmap v [list $x0 $y0 $x1 $y1] { expr {$v / double($dbu)} }]"
  }
}
if {[llength $nets] == 0} {
  puts "No marker to repair"
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach net $nets {
  puts "Rerouting [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/5_eco_congestion.rpt

set_thread_count 12
detailed_route -output_drc $build/5_eco_drc.rpt -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_antennas
source flow/common/supply_check.tcl
write_db $build/5_eco.odb
