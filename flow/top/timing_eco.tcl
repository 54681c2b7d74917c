# Top timing ECO on the routed database, with extracted parasitics: port buffers,
# electrical repair, then setup and hold repair, then a legal placement that moves only
# the new and resized cells, and a detailed route of the nets that they touch.
#
# Found by the first sign-off run of the routed top (runs/top-route-02.rst):
# - scan_in[34], [38] and [39] reached their first flop's SI pin with no buffer
#   (the chains were stitched to the ports after placement had buffered them), and
#   scan_in[34] missed hold by 9.3 ps at SS in the functional mode;
# - some input buffers were placed beside their loads, up to 140 um from their port,
#   so the external driver saw the whole wire (404 ps of slew against 320): repair;
# - inverters driving slice inputs over 75 to 105 um reached 415 ps of slew, which
#   the estimates before extraction had left under the limit;
# - north2_rsp_data[105] missed its output budget by 3.5 ps.
# And by the sign-off of this stage's first version: scan_en's hold in the shift mode
# (below).
set build build/rfc_top
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}
set checkpoint $build/5_eco.odb
set corners {ss ff}
suppress_message STA 1111
source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the routed database, extracted in a session of their own (extract.tcl:
# a first version of this stage extracted here, which dropped the router's patches, and
# its detailed route then met some 500,000 markers), the same for both corners
foreach corner $corners {
  read_spef -corner $corner $build/5_eco.spef
}
set ::clock_tree_built 1
set ::scan_free 1
read_sdc flow/constraints/rfc_top_func.sdc

report_state "before the ECO"

# Every cell's master and place, and every net's pins, before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}


# Port buffers: an input whose net reaches anything but a buffer or a macro gets a
# buffer at the port. Clock ports have their trees and are left alone. Long port nets
# are left to repair_design below.
set clock_ports {core_clk reg_clk sensor_clk}
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set needs {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]]} { set needs $port_buffer }
  }
  if {$needs eq ""} continue
  # Just inside the core, beside the port
  set core [$block getCoreArea]
  set x [expr {min(max($px, [$core xMin] + 1000), [$core xMax] - 1000) / double($dbu)}]
  set y [expr {min(max($py, [$core yMin] + 1000), [$core yMax] - 1000) / double($dbu)}]
  set name [$bterm getName]
  # Named here: without names, insert_buffer crashed in odb's name maker
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $needs -location [list $x $y] \
    -buffer_name port_buffer_$buffered -net_name port_buffered_$buffered
  incr buffered
  puts "Port buffer for $name: $needs"
}
puts "Port buffers added: $buffered"

# Slow port nets: a port whose own net breaks 70% of the 320 ps slew limit at any pin
# gets a buffer at the port, so the external driver sees a short wire. The sign-off of
# top-route-03 found core_clk feeding the root and both slice drivers, the east one
# 70 um away (407 ps), and sensor_rst_n's buffer far from its port (333 ps, where the
# parasitics before this stage read under 272 ps, hence the wide margin).
# repair_design leaves a port's own net alone. A clock port gets the tree's buffer,
# and every sink of its clock moves behind it alike, so the tree's balance stays.
set_max_transition [expr {0.70 * 320}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slow_report [sta::redirect_string_end]
set_max_transition 320 [current_design]
set slow_ports {}
foreach line [split $slow_report \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    set bterm NULL
    foreach candidate [$net getBTerms] {
      if {[$candidate getIoType] eq "INPUT"} { set bterm $candidate }
    }
  }
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getName] ni $slow_ports} {
    lappend slow_ports [$bterm getName]
  }
}
set far_ports 0
foreach name $slow_ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell [expr {$name in $clock_ports ? "BUFx12_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set core [$block getCoreArea]
  set x [expr {min(max($px, [$core xMin] + 1000), [$core xMax] - 1000) / double($dbu)}]
  set y [expr {min(max($py, [$core yMin] + 1000), [$core yMax] - 1000) / double($dbu)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -location [list $x $y] \
    -buffer_name port_slow_$far_ports -net_name port_slow_net_$far_ports
  puts "Port buffer for $name: $cell"
  incr far_ports
}
puts "Port buffers for slow port nets: $far_ports"

# Electrical repair with a margin on the extracted slews, then timing
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 6

# scan_en in the shift mode. That mode times scan_en against every clock, and against
# sensor_clk's mean arrival (101 ps at FF on the routed top, 111 ps before core_clk's)
# it reached 12 SE pins of core_clk flops too early (sign-off of the first version of
# this stage: -11.0 ps at FF, -7.0 at TT, -2.3 at SS). The flow times one mode, so
# here scan_en's hold is taken 120 ps before core_clk's mean arrival. Its setup belongs
# to the shift mode too (7 ns from its budget to the edge), so it is given 7 ns here
# and does not stop the hold repair.
set scan_en_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_en_clock -min -120 [get_ports scan_en]
set_input_delay {*}$scan_en_clock -max [expr {937.5 - 7000}] [get_ports scan_en]
repair_timing -hold -hold_margin 6

# Legal placement that moves only new and resized cells: the others are locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed (buffers added or removed) and the nets of every new,
# resized or moved cell lose their wires and are routed again
set changed {}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend nets $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
puts "Cells new, resized or moved: [llength $changed]; nets rerouted: [llength $nets]"
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# A whole global route gives every net its guides. The incremental one, in a first
# version of this stage, left a repaired port net with none, and the detailed route
# stopped on it (checkConnectivity break). Nets that keep their wires keep them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/5_timing_congestion.rpt
source flow/common/supply_check.tcl
write_db $build/5_timing_placed.odb

set_thread_count 12
detailed_route -output_drc $build/5_timing_drc.rpt -verbose 1
check_antennas
report_state "after the ECO, on the parasitics before it"
write_db $build/5_timing.odb
