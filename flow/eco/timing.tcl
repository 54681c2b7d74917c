# ECO 1, timing on extracted parasitics. The routed ECO is timed against the top's
# functional constraints at SS and FF, and repaired only where sign-off needs it: slew
# by buffers in front of new loads, setup by resizing new cells with every released
# cell dont_touch, and hold by delay buffers. New and grown cells are placed with the
# released cells locked, and routed.
set build build/rfc_top_eco1
set checkpoint $build/5_route.odb
set corners {ss ff}
suppress_message STA 1111
source flow/common/open.tcl
source flow/eco/common.tcl

set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_sdc flow/constraints/rfc_top_func.sdc
report_state "after the ECO's routing"
report_stage_timing $build/5_route_timing.rpt $corners -hold_path -electrical

proc margins {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "ECO timing: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" $setup $hold $electrical]
  return [list $setup $hold $electrical]
}
lassign [margins] setup hold electrical

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set patched [split [string trim [read [open $build/1_patch_added.txt]]] \n]

# Slew: a released net that the new cells overload keeps its released loads, and its new
# loads move behind a buffer of their own beside them
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set slow_nets {}
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  if {$net ni $slow_nets} { lappend slow_nets $net }
}
set buffered 0
foreach net $slow_nets {
  set loads {}
  set sx 0; set sy 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] ni $patched} continue
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  }
  if {[llength $loads] == 0} {
    error "ECO timing: slew on [$net getName], which has no new load"
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$sx / [llength $loads] / double($dbu)}] [expr {$sy / [llength $loads] / double($dbu)}]]
  insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $loads] -buffer_cell BUFx4_ASAP7_75t_R \
    -location $location -buffer_name eco1_slew_$buffered -net_name eco1_slew_net_$buffered
  puts "ECO timing: [llength $loads] new loads of [$net getName] behind eco1_slew_$buffered"
  incr buffered
}
if {$setup < 5} {
  set touchable {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $patched && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touchable $inst
    }
  }
  repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning
  foreach inst $touchable {
    $inst setDoNotTouch 0
  }
}
if {$hold < 0} {
  repair_timing -hold -hold_margin 6
}

# Every released cell keeps its master; new and grown cells are placed and routed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    if {$name ni $patched} { error "ECO timing: released cell $name was resized" }
    lappend changed $inst
  }
}
puts "ECO timing: [llength $changed] cells new or resized"
set removed {}
if {[llength $changed]} {
  set removed [eco_legalize $changed]
  eco_route $build/start_netlist.txt $build/5_timing $changed 5
  check_antennas
  source flow/common/supply_check.tcl
}
set out [open $build/5_timing_fillers.txt w]
puts $out [join [lsort $removed] \n]
close $out
write_db $build/5_timing.odb
