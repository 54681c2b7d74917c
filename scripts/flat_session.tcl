# The block flat in sta: the top's netlist with the slice's netlist in every slice
# instance, each level on its own SPEF. Set ::session first, for the messages.
source scripts/timing_model.tcl
source scripts/annotation.tcl

proc fail {message} {
  puts stderr "FAIL $::session: $message"
  exit 1
}

# Run a step with its messages caught, and fail on an error or on any name that it
# can't find. Physical-only cells (taps, fillers, decaps) have no Liberty and are
# left to black boxes.
proc checked {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code} { fail "$step: $result" }
  foreach line [split $messages \n] {
    if {[regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} continue
    if {[regexp {not found|no valid objects} $line]} { fail "$step: $line" }
  }
}

proc open_flat_session {corner top_netlist top_spef slice_netlist slice_spef} {
  foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef] {
    if {![file isfile $file]} { fail "missing input $file" }
  }

  # Cells, SRAMs and the sensor of the corner, without the slice's own view
  suppress_msg 1212
  foreach lib [concat $::cell_libs($corner) $::platform_libs/fakeram_256x64.lib \
                 $::platform_libs/fakeregfile_128x64.lib views/thermal_droop_sensor_$corner.lib] {
    read_liberty $lib
  }
  checked netlists {
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design rfc_top
  }

  set ::slices {}
  foreach cell [get_cells -filter "ref_name == rfc_slice" *] {
    lappend ::slices [get_full_name $cell]
  }
  if {![llength $::slices]} { fail "no rfc_slice instance in $top_netlist" }
  checked parasitics {
    read_spef $top_spef
    foreach slice $::slices {
      read_spef -path $slice $slice_spef
    }
  }
  set ::clock_tree_built 1
}

# The block's functional constraints as its timing view is written on them: the top's
# SDC read as read_model_sdc reads it, and the SRAMs' derate, 10% because their views
# are typical only, which the slice's own constraints give them and the top's don't.
# The resets are bounded by set_max_delay -ignore_clock_latency and have no hold
# check. A view holds neither exception, so they are taken off, and the resets are
# timed as inputs of their clock, setup and hold.
proc block_view_constraints {} {
  checked constraints {
    read_model_sdc flow/constraints/rfc_top_func.sdc
  }
  set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
  foreach reset {core_rst_n reg_rst_n sensor_rst_n} {
    unset_path_exceptions -from [get_ports $reset]
  }
}
