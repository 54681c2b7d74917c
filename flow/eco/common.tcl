# Placement and routing of an ECO's changes on the released database

# Legal places for an ECO's new cells with every released cell locked. Fillers are
# lifted in a window around the new cells, grown until they free four times the new
# area, and those that no new cell overlaps go back under their own names. Returns the
# names of the fillers removed.
proc eco_legalize {added} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set area 0
  foreach inst $added {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set xs [lmap inst $added { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $added { lindex [$inst getLocation] 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]

  # Window and its fillers
  set fillers {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { lappend fillers $inst }
  }
  set grow 0
  while 1 {
    set margin [expr {$grow * $dbu}]
    set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set inside {}
    set free 0
    foreach inst $fillers {
      lassign [$inst getLocation] x y
      if {$x >= [lindex $window 0] && $x <= [lindex $window 2] && $y >= [lindex $window 1] && $y <= [lindex $window 3]} {
        lappend inside $inst
        set master [$inst getMaster]
        set free [expr {$free + [$master getWidth] * double([$master getHeight])}]
      }
    }
    if {$free >= 4 * $area} break
    incr grow
  }
  puts "ECO legalize: [llength $added] cells, window [lmap v $window { expr {$v / double($dbu)} }] um,\
    [llength $inside] fillers lifted"
  set lifted {}
  foreach inst $inside {
    lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }

  # A site of space beside each new cell, to leave the released cells' pins beside it
  # room for access
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $added {
    $inst setPlacementStatus PLACED
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Fillers back where no new cell lies
  set boxes {}
  foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set removed {}
  foreach entry $lifted {
    lassign $entry name master location orient status
    set filler [odb::dbInst_create $block [$db findMaster $master] $name]
    $filler setOrient $orient
    $filler setLocation {*}$location
    set box [$filler getBBox]
    set overlap 0
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {[$box xMin] < $ox1 && [$box xMax] > $ox0 && [$box yMin] < $oy1 && [$box yMax] > $oy0} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      lappend removed $name
      odb::dbInst_destroy $filler
    } else {
      $filler setPlacementStatus $status
    }
  }
  puts "ECO legalize: [llength $removed] fillers removed under new cells"
  check_placement
  global_connect
  return $removed
}

# Nets whose pins differ from the released database's (its connectivity dump) lose their
# wires, and so do the signal nets with a pin within GROW um of the new cells' box. Then
# every net is routed globally and the nets without wires in detail. With only the
# changed nets unrouted, the router ripped up a released net beside the new cells in its
# third pass and found no access point at one of its pins, a flop's SI (DRT-1231), after
# incremental and after whole global routing alike. The list of nets goes to
# PREFIX_nets.txt, the router's markers to PREFIX_drc.rpt.
proc eco_route {dump_path prefix new_cells grow} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set released [dict create]
  set dump [open $dump_path]
  while {[gets $dump line] >= 0} {
    set fields [split $line]
    if {[lindex $fields 0] eq "pin"} {
      lassign $fields kind inst master pin direction net
      if {$net ne "-"} { dict lappend released $net $inst/$pin }
    } elseif {[lindex $fields 0] eq "port"} {
      lassign $fields kind name direction net
      dict lappend released $net $name
    }
  }
  close $dump

  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $released $name] || [lsort [dict get $released $name]] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  set pin_changes [llength $changed]

  # Nets near the new cells
  set margin [expr {round($grow * $dbu)}]
  set x0 [expr {[tcl::mathfunc::min {*}[lmap inst $new_cells { [$inst getBBox] xMin }]] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap inst $new_cells { [$inst getBBox] yMin }]] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap inst $new_cells { [$inst getBBox] xMax }]] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap inst $new_cells { [$inst getBBox] yMax }]] + $margin}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net in $changed} continue
      lappend changed $net
    }
  }
  puts "ECO route: [llength $changed] nets to route, $pin_changes of them with changed pins"
  set out [open ${prefix}_nets.txt w]
  puts $out [join [lsort [lmap net $changed { $net getName }]] \n]
  close $out

  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_report_file ${prefix}_congestion.rpt

  set_thread_count 8
  detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
  set_thread_count 4
}
