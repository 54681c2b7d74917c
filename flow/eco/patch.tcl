# ECO 1, functional patch: the cones that scripts/eco_patch.py copied from the patched
# top's synthesis are built into the released database, the old drivers they replace
# let go, and the cells left driving nothing are removed
set build build/rfc_top_eco1
set checkpoint build/rfc_top/6_final.odb
set corners {ss ff}
suppress_message STA 1111
source flow/common/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Patch commands
proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO patch: no instance $name" }
  return $inst
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "ECO patch: no net $name" }
  return $net
}

proc eco_release_driver {name pin} {
  set inst [eco_find_inst $name]
  lappend ::eco_released_drivers $name
  [$inst findITerm $pin] disconnect
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "ECO patch: no master $master_name" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::eco_added $inst
}

proc eco_connect {name pin net_name} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO patch: no pin $name/$pin" }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::eco_released [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net_name]
}

set eco_released {}
set eco_released_drivers {}
set eco_added {}
source $build/patch.tcl
puts "ECO patch: [llength $eco_added] cells added"
set out [open $build/1_patch_added.txt w]
puts $out [join [lsort [lmap inst $eco_added { $inst getName }]] \n]
close $out

# Dead cells: logic whose outputs drive nothing, from the released drivers back
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set removed {}
set candidates $eco_released_drivers
foreach name $eco_released {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} { lappend candidates [[$iterm getInst] getName] }
  }
}
while {[llength $candidates]} {
  set inst [$block findInst [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} continue
  set live 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [loads $net] > 0} { set live 1 }
  }
  if {$live} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend inputs $net }
  }
  lappend removed [$inst getName]
  if {[$inst isDoNotTouch]} {
    puts "ECO patch: [$inst getName] was dont_touch"
    $inst setDoNotTouch 0
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend candidates [[$iterm getInst] getName] }
    }
  }
}
foreach name $eco_released {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO patch: [llength $removed] dead cells removed"
set out [open $build/1_patch_removed.txt w]
puts $out [join [lsort $removed] \n]
close $out

# First places: the mean of the placed cells on each new cell's nets, repeated so that
# cells among new cells follow their neighbours
set seeded {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_added {
    set sx 0; set sy 0; set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
        if {[$neighbour isPlaced] || [lsearch -exact $seeded $neighbour] >= 0} {
          lassign [$neighbour getLocation] x y
          set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
      if {[lsearch -exact $seeded $inst] < 0} { lappend seeded $inst }
    }
  }
}
puts "ECO patch: [llength $seeded] of [llength $eco_added] cells given a first place"
write_db $build/1_patch.odb
