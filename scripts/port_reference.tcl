# The registers that the top's own timing session takes as its port reference, one
# mode and corner a session (sta): the top's netlist and SPEF with the slices as their
# timing views, as the top's sign-off reads them. Writes OUT/MODE_CORNER.reference.
source flow/common/platform.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set slice_view $::env(SLICE_VIEW_DIR)/rfc_slice_final_$corner.lib
set sdc flow/constraints/rfc_top_$mode.sdc
set out $::env(OUT)/${mode}_$corner.reference
set trial [expr {[info exists ::env(ALLOW_NO_TOP_SPEF)] && $::env(ALLOW_NO_TOP_SPEF) && ![file exists $top_spef]}]

set inputs [list $top_netlist $slice_view $sdc]
if {!$trial} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    puts stderr "FAIL ${mode}_$corner: missing input $file"
    exit 1
  }
}

suppress_msg 1212
foreach lib [concat $cell_libs($corner) [list views/thermal_droop_sensor_$corner.lib $slice_view]] {
  read_liberty $lib
}
read_verilog $top_netlist
link_design rfc_top
if {!$trial} {
  read_spef $top_spef
}
set ::clock_tree_built 1
read_sdc $sdc

set file [open $out w]
foreach clock {core_clk reg_clk sensor_clk} {
  set words [at_mean_arrival $clock]
  if {$trial && [llength $words] == 2} {
    puts "Port reference of $clock at $corner, $mode mode: the clock itself (trial without the top's SPEF)"
    continue
  }
  if {[llength $words] != 4} {
    puts stderr "FAIL ${mode}_$corner: $clock has no reference register"
    exit 1
  }
  set pin [get_full_name [lindex $words 3]]
  set mean [mean_clock_arrival $clock]
  puts [format "Port reference of %s at %s, %s mode: %s (mean arrival %.1f ps)" $clock $corner $mode $pin $mean]
  puts $file [list set ::port_reference($clock) $pin]
}
close $file
