# Slice clock tree, then timing repair against the built tree: setup at SS, hold at FF
set build build/rfc_slice
set checkpoint $build/4_place.odb
set corners {ss ff}
# The FF views are a later release than SS and TT, with state-dependent arcs on the
# XOR, XNOR and half-adder cells that the slower views lack. OpenSTA warns on each
# in a session with both; sign-off times one corner a session.
suppress_message STA 1111
source flow/common/open.tcl
# Functional constraints with scan_en free, so its paths get hold repair
set ::scan_free 1
read_sdc flow/constraints/rfc_slice_func.sdc
set block [ord::get_db_block]

# The tree builder gives macros a tree of their own, which clocked SRAMs well ahead of
# the flops. Their clock pins leave the net for the build and join a leaf of the
# register tree after it.
set sram_clocks {}
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks $iterm
  }
}
foreach iterm $sram_clocks {
  $iterm disconnect
}

# Tree from the clock pin on the spine edge, BUFx12 throughout. With the default
# 50 um cluster diameter, leaves spanned up to 47 um of wire and broke the 60 ps clock
# slew limit at TT, so clusters are kept within 20 um.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L

# Whether a clock net lies behind a clock gate
proc behind_gate {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Leaves of the free-running register tree: tree buffers that drive flop clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && ![behind_gate $net]} {
    lappend leaves [list $inst $net]
  }
}
puts "Clock tree: [llength $leaves] free-running leaf buffers"

# Each SRAM's clock pins get a buffer of their own, driven from the same net as the
# nearest leaf buffer, so the SRAM is clocked with the flops around it. Hung on the
# leaf itself, an SRAM's clock load broke the clock slew limit at the leaf's flops.
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
array set sram_pins {}
foreach iterm $sram_clocks {
  lappend sram_pins([[$iterm getInst] getName]) $iterm
}
set index 0
foreach name [lsort [array names sram_pins]] {
  set pin [[lindex $sram_pins($name) 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest {}
  set best inf
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [lindex $leaf 0]
    }
  }
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $sram_pins($name) {
    $iterm connect $net
  }
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on %s beside %s, %.1f um away" $name [$buffer getName] [$nearest getName] \
    [expr {$best / double($dbu)}]]
  incr index
}
global_connect

# Chains stitched again by clock net, now that the tree's leaves are known
source flow/common/scan.tcl
source flow/common/scan_restitch.tcl
scan_restitch {core_clk {0 1 2 3 4 5 6 7}}
estimate_parasitics -placement

# Port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc flow/constraints/rfc_slice_func.sdc
estimate_parasitics -placement

set report $build/4_cts_tree.rpt
report_clock_corners $report $corners
report_worst_slack -max
report_worst_slack -min

# Legal placement of the tree, then setup and hold repair. The hold margin covers the
# few ps by which flat timing of the block in the top reads worse than the block alone.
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
report_design_area
write_db $build/4_cts.odb
