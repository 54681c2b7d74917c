# Top clock trees, then timing repair against them: setup at SS, hold at FF
set build build/rfc_top
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}
set checkpoint $build/3_place.odb
set corners {ss ff}
# The FF views are a later release than SS and TT, with state-dependent arcs on the
# XOR, XNOR and half-adder cells that the slower views lack. OpenSTA warns on each
# in a session with both; sign-off times one corner a session.
suppress_message STA 1111
source flow/common/open.tcl
# Functional constraints with scan_en free, so its paths get hold repair
set ::scan_free 1
read_sdc flow/constraints/rfc_top_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L

# Macro clock pins leave core_clk for the build. The tree builder would give the
# slices and the sensor a macro tree of their own, balanced to nothing we want: each
# slice has its own tree inside, and the sensor only launches the alarm.
set slice_clocks {}
foreach iterm [[$block findNet core_clk] getITerms] {
  switch [[[$iterm getInst] getMaster] getName] {
    rfc_slice { lappend slice_clocks $iterm }
    thermal_droop_sensor { set sensor_clock $iterm }
  }
}
foreach iterm [concat $slice_clocks [list $sensor_clock]] {
  $iterm disconnect
}

# The channel's mouth: where the channel between the west slices meets the spine
set spine_x0 inf
set channel_y0 inf
set channel_y1 0
foreach iterm $slice_clocks {
  set box [[$iterm getInst] getBBox]
  set spine_x0 [expr {min($spine_x0, [$box xMax])}]
  set channel_y0 [expr {min($channel_y0, [$box yMax])}]
  set channel_y1 [expr {max($channel_y1, [$box yMin])}]
}
set mouth [list [expr {$spine_x0 / double($dbu) + 6.0}] [expr {($channel_y0 + $channel_y1) / 2.0 / $dbu}]]

# A clock buffer placed at a location, its input on a net and its output on a new one
proc clock_buffer_at {name input output location} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] $name]
  $buffer setLocation {*}[lmap value $location { expr {round($value * $dbu)} }]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $output]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Trunk. The pin's 110 um of channel has no rows, so the root buffer stands at the
# mouth and drives the whole register tree. The tree builder's first buffer then
# lands at the spine's centre, beside the sensor, and the tree fans out north and
# south from there.
set root [clock_buffer_at clock_root [$block findNet core_clk] clock_trunk $mouth]
set trunk [[$root findITerm Y] getNet]
foreach iterm [[$block findNet core_clk] getITerms] {
  if {$iterm ne [$root findITerm A]} {
    $iterm disconnect
    $iterm connect $trunk
  }
}
estimate_parasitics -placement

clock_tree_synthesis -clk_nets [list [$trunk getName] reg_clk sensor_clk] \
  -sink_clustering_enable -repair_clock_nets -buf_list $clock_buffer -root_buf $clock_buffer
set ::clock_tree_built 1
estimate_parasitics -placement

# The sensor launches the alarm to alarm_q beside it, so its clock pin joins that
# flop's leaf
foreach inst [$block getInsts] {
  if {[string match *sensor_interface.alarm_q* [$inst getName]]} {
    $sensor_clock connect [[$inst findITerm CLK] getNet]
    puts "Clock tree: [[$sensor_clock getInst] getName]/core_clk on [[[$inst findITerm CLK] getNet] getName]"
  }
}

# Insertion of the slice's own tree at a corner, from its timing view: the mean of
# its shortest and longest clock path, rising edge
proc slice_insertion {corner} {
  foreach lib [macro_libs $corner] {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {cell\s*\(\s*"?rfc_slice"?\s*\)} $text]} continue
    set pattern {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"}
    set paths {}
    foreach {match side value} [regexp -all -inline $pattern $text] {
      dict set paths $side $value
    }
    if {[dict size $paths] == 2} {
      return [expr {([dict get $paths min] + [dict get $paths max]) / 2.0}]
    }
  }
  error "No clock tree paths of rfc_slice in [macro_libs $corner]"
}

# Clock arrival at a pin at a corner, midway between early and late
proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc slice_pin_arrival {iterms corner} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival [[$iterm getInst] getName]/core_clk $corner]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Slice branches. A slice's port budgets count from its registers, which its own tree
# clocks well after the pin, so each pair of slices gets a driver of its own that taps
# the trunk where the pins' arrival plus that insertion meets the spine flops' mean
# arrival at SS. The taps in order of arrival are the clock pin's net, the root's
# output, and delay buffers after the root, one at a time; a later tap stays only
# where it lands nearer the target.
proc tap_slices {driver iterms target} {
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  set miss [expr {[slice_pin_arrival $iterms ss] - $target}]
  set stage 0
  while {$miss < 0} {
    set tap [$input getNet]
    $input disconnect
    if {$tap eq [$block findNet core_clk]} {
      set next [$block findNet clock_trunk]
      set delay {}
    } else {
      incr stage
      set name [$driver getName]_delay$stage
      set delay [clock_buffer_at $name $tap ${name}_out $::mouth]
      set next [[$delay findITerm Y] getNet]
    }
    $input connect $next
    estimate_parasitics -placement
    set later [expr {[slice_pin_arrival $iterms ss] - $target}]
    if {$later > -$miss} {
      $input disconnect
      $input connect $tap
      if {$delay ne {}} {
        set net [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        incr stage -1
      }
      estimate_parasitics -placement
      break
    }
    set miss $later
  }
  puts [format "Clock tree: %s on %s, %d delay buffers, its slices' registers %+.1f ps from the spine's mean at SS" \
    [$driver getName] [[$input getNet] getName] $stage [expr {[slice_pin_arrival $iterms ss] - $target}]]
}

# The west pair's driver stands at the mouth and the east pair's at the same height on
# the spine's east edge, each a few microns from its two pins
set spine_x1 0
foreach iterm $slice_clocks {
  set spine_x1 [expr {max($spine_x1, [[[$iterm getInst] getBBox] xMin])}]
}
set target [expr {[mean_clock_arrival core_clk ss] - [slice_insertion ss]}]
foreach side {west east} {
  set pins {}
  foreach iterm $slice_clocks {
    set pin_x [[$iterm getBBox] xMin]
    if {($side eq "west") == ($pin_x < ($spine_x0 + $spine_x1) / 2)} {
      lappend pins $iterm
    }
  }
  set location $mouth
  if {$side eq "east"} {
    set location [list [expr {$spine_x1 / double($dbu) - 6.0}] [lindex $mouth 1]]
  }
  set driver [clock_buffer_at clock_slices_$side [$block findNet core_clk] slice_clock_$side $location]
  foreach iterm $pins {
    $iterm connect [[$driver findITerm Y] getNet]
  }
  estimate_parasitics -placement
  tap_slices $driver $pins $target
}

# Port budgets count from the built tree's mean arrival, so the constraints are read again
read_sdc flow/constraints/rfc_top_func.sdc
estimate_parasitics -placement

# Tree reports: latency and skew, the spine flops' mean arrival and the slices' pins
# and registers, at each corner
proc tree_report {report} {
  set file [open $report a]
  foreach corner $::corners {
    set spine [mean_clock_arrival core_clk $corner]
    set insertion [slice_insertion $corner]
    puts $file [format "core_clk at %s: spine flops mean %.1f ps, slice insertion %.1f ps" $corner $spine $insertion]
    foreach iterm $::slice_clocks {
      set name [[$iterm getInst] getName]
      set arrival [pin_arrival $name/core_clk $corner]
      puts $file [format "  %s pin %.1f ps, registers %.1f ps (%+.1f from the spine)" $name $arrival \
        [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $spine}]]
    }
  }
  close $file
}

set report $build/4_cts_tree.rpt
file delete $report
tree_report $report
report_clock_corners $report $corners
report_worst_slack -max
report_worst_slack -min

# Legal placement of the tree, then setup and hold repair. The hold margin covers the
# few ps by which flat timing reads hold inside a block worse than its views.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
source flow/common/supply_check.tcl
estimate_parasitics -placement

# Reports
set report $build/4_cts_timing.rpt
report_stage_timing $report $corners -hold_path -skew
tree_report $report
report_design_area
write_db $build/4_cts.odb
