# Top routing: global route, repair on its parasitics, detailed route
set build build/rfc_top
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}
set checkpoint $build/4_cts.odb
set corners {ss ff}
# The FF views are a later release than SS and TT, with state-dependent arcs on the
# XOR, XNOR and half-adder cells that the slower views lack. OpenSTA warns on each
# in a session with both; sign-off times one corner a session.
suppress_message STA 1111
source flow/common/open.tcl
set ::clock_tree_built 1
# Functional constraints with scan_en free, so its paths get hold repair
set ::scan_free 1
read_sdc flow/constraints/rfc_top_func.sdc

# Signals on M2 to M7, clocks on M4 to M7. M8 and M9 hold the grid, and above a
# slice only M7 is free.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The slices' M6 pins lie off the top's tracks, by 24 nm in the north slices and 32 nm
# in the mirrored south ones (floorplan.tcl moves the M4 tracks onto their M4 pins).
# The router reached them off the grid and left about 40,000 markers at the slices'
# edges. Over each row of slices the top's M6 tracks follow the slices' pins, and
# elsewhere, with the west pins in the channel, they keep the platform's grid.
proc align_tracks {name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count step
  set last [expr {$origin + ($count - 1) * $step}]

  # Each row of slices and the offset of its pins from the grid
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rfc_slice"} continue
    set offsets {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] ne $layer} continue
      set box [$iterm getBBox]
      dict incr offsets [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
    }
    set box [$inst getBBox]
    set band [list [$box yMin] [$box yMax]]
    if {[dict size $offsets] != 1 || ([dict exists $bands $band] && [dict get $bands $band] != [dict keys $offsets])} {
      error "Slice pins on $name are not on one grid: $offsets"
    }
    dict set bands $band [dict keys $offsets]
  }

  if {[lsort -unique [dict values $bands]] eq 0} {
    puts "Tracks on $name already meet the slices' pins"
    return
  }

  # Tracks from the bottom up: the platform's outside the rows, the pins' over each,
  # with at least one pitch between patterns
  set patterns {}
  set y $origin
  foreach band [lsort -integer -index 0 [dict keys $bands]] {
    lassign $band bottom top
    set offset [dict get $bands $band]
    set first [expr {$origin + $offset + (($bottom - $origin - $offset + $step - 1) / $step) * $step}]
    lappend patterns [list $y [expr {($first - $step - $y) / $step + 1}]]
    set tracks [expr {($top - $first) / $step + 1}]
    lappend patterns [list $first $tracks]
    set end [expr {$first + ($tracks - 1) * $step}]
    set y [expr {$origin + (($end + 2 * $step - $origin - 1) / $step) * $step}]
  }
  lappend patterns [list $y [expr {($last - $y) / $step + 1}]]

  set columns [$grid getGridPatternX 0]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  $grid addGridPatternX {*}$columns
  foreach pattern $patterns {
    lassign $pattern start tracks
    if {$tracks > 0} {
      $grid addGridPatternY $start $tracks $step
    }
  }
  puts "Tracks on $name from, and how many: $patterns"
}

set block [ord::get_db_block]
foreach layer {M4 M6} {
  align_tracks $layer
}

# Case analysis holds test_mode in this mode, so placement gave it no port buffer and
# no repair has seen its net, which reaches the sensor's clock gate and all four
# slices. It gets a buffer at the channel's mouth, the nearest row to its pin, and is
# freed for a repair of its own, which gives it a buffer tree.
set dbu [$block getDbUnitsPerMicron]
set root [[$block findInst clock_root] getLocation]
set buffer [insert_buffer -net test_mode -buffer_cell $port_buffer \
  -location [lmap value $root { expr {$value / double($dbu)} }] -buffer_name test_mode_buffer \
  -net_name test_mode_buffered]
set buffer [$block findInst [get_full_name $buffer]]
$buffer rename test_mode_buffer
[[$buffer findITerm Y] getNet] rename test_mode_buffered
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# Global route. An overflow stops the stage here, with the congestion report written.
global_route -congestion_report_file $build/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Electrical and timing repair on global-route parasitics, each followed by a legal
# placement and a reroute of the nets it moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
# Hold repair puts delay cells at the root of scan_en's tree (its 0 ps budgets in this
# mode), and after the third run's repair one of them drove 35 SE pins at 479 ps
# against the 320 ps limit. Slew and load are repaired again after the timing repair.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_congestion_repair_timing.rpt
check_placement
source flow/common/supply_check.tcl
estimate_parasitics -global_routing

report_stage_timing $build/5_global_timing.rpt $corners -electrical

# Detailed route, on the layers set above. The kit has no antenna rules, so no
# antenna repair follows.
set_thread_count 12
detailed_route -output_drc $build/5_route_drc.rpt -output_maze $build/5_route_maze.log \
  -drc_report_iter_step 10 -verbose 1
check_antennas
report_design_area
write_db $build/5_route.odb
