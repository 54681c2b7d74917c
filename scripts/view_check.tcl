# A level's timing view against its netlist and SPEF (sta), one corner a run: the
# routed slice's (LEVEL=rfc_slice, the default), or the block's against flat timing of
# both levels' netlists (LEVEL=rfc_top)
source flow/common/platform.tcl
source scripts/flat_session.tcl

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "rfc_slice"}]
set corner $::env(CORNER)
set view $::env(VIEW)
set out $::env(OUT)
set part [expr {[info exists ::env(VIEW_CHECK_PART)] ? $::env(VIEW_CHECK_PART) : "netlist"}]
set build build/rfc_slice

# Timed alike, the view and the netlist agree to 0.01 ps on every input and latency
# figure, so the tolerance is no noise allowance. It is kept below the top's 8 ps hold
# uncertainty. The view's earliest clock to output may lie below the netlist's, which
# is safe for hold at the top, by up to spread ps, and its latest clock to output
# may lie above the netlist's, safe for setup, by up to late ps.
set tolerance 5.0
set spread 30.0
set late $tolerance

file mkdir $out
set figures_file $out/view_check_${corner}_$part.figures
set table_file $out/view_check_$corner.txt
file delete $figures_file

proc fail {message} {
  puts "FAIL view check $::corner: $message"
  exit 1
}

# A cell or module that the link can't find fails the check
proc link {top} {
  sta::redirect_string_begin
  set code [catch {link_design $top} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code} { fail "link $top: $result" }
  foreach line [split $messages \n] {
    if {[regexp {not found} $line]} { fail "link $top: $line" }
  }
}

# Pins compared, each with its clock, and the clocks' periods
if {$level eq "rfc_slice"} {
  set periods {core_clk 937.5}
  set inputs {north_wr_valid north_wr_data[0] north_rd_valid north_rd_addr[0] south_ret_valid south_ret_data[0]
    hold core_rst_n}
  set outputs {north_rsp_valid south_wr_valid event_block}
  foreach pin [concat $inputs $outputs] { dict set clocks $pin core_clk }
} else {
  set periods {core_clk 937.5 reg_clk 5000}
  set inputs {north0_wr_valid north2_wr_data[0] north1_rd_addr[0] south1_ret_valid south3_ret_data[0] core_rst_n
    csr_req csr_wdata[0] reg_rst_n}
  set outputs {north0_rsp_valid south1_wr_valid csr_ack csr_rdata[0]}
  foreach pin [concat $inputs $outputs] {
    dict set clocks $pin [expr {[regexp {^(csr|reg)_} $pin] ? "reg_clk" : "core_clk"}]
  }

  # The block's clock to output is half as long again as the slice's, and so is the
  # reach of the early derate below it (37 ps at SS). Its view also puts an output's
  # whole load on the driver, where the flat netlist sees the external load beyond the
  # port's wire, so on outputs with long port wires (csr_ack and csr_rdata, 18 to 26 fF)
  # the view's latest clock to output lies above the netlist's, by 13 ps at SS.
  set spread 50.0
  set late 20.0
}

# Plain budgets of our own: an input or output delay of 0 against its clock on each
# compared pin, so that its slack or arrival is the level's own share of the period.
# On the netlist they replace the SDC's budgets on the same clock edge, reference pin
# included, which sdc.tcl allows because nothing is unset.
# Both sides get the same load on outputs. Inputs have no driver: the view's checks
# are scalar, so the slew that a driver gives the pin's wire is not in them, and
# with a BUFx2 on each side the view read setup up to 14.6 ps better and hold up
# to 9.9 ps worse than the netlist at SS. Flat timing covers that part.
proc own_delays {} {
  foreach pin $::inputs {
    set clock [dict get $::clocks $pin]
    set_input_delay -clock $clock -max 0 [get_ports $pin]
    set_input_delay -clock $clock -min 0 [get_ports $pin]
  }
  foreach pin $::outputs {
    set clock [dict get $::clocks $pin]
    set_output_delay -clock $clock -max 0 [get_ports $pin]
    set_output_delay -clock $clock -min 0 [get_ports $pin]
    set_load 5 [get_ports $pin]
  }
}

# Figures in ps. Inputs take their worst register check and outputs their latest and
# earliest arrival from a register, so that the reset's combinational paths to the
# ready outputs and the other ports' budgets stay out.
proc record {pin check value} {
  lappend ::figures [list $pin $check $value]
}

proc input_figures {pin} {
  foreach {check delay} {"setup slack" max "hold slack" min} {
    set slack ""
    foreach end [find_timing_paths -from [get_ports $pin] -path_delay $delay \
                   -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
      if {[$end is_check]} {
        set slack [sta::time_sta_ui [$end slack]]
        break
      }
    }
    record $pin $check $slack
  }
}

proc output_figures {pin} {
  foreach {check delay} {"clock to out max" max "clock to out min" min} {
    set arrival ""
    set ends [find_timing_paths -from [all_registers -clock_pins] -to [get_ports $pin] -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    }
    record $pin $check $arrival
  }
}

# Earliest and latest arrival of the rising clock at the registers, without derates.
# The view holds them as its clock pin's min and max clock tree paths, which
# -include_internal_latency adds on, and which the top reads as they stand.
proc latency_figures {pin} {
  unset_timing_derate
  sta::redirect_string_begin
  report_clock_latency -clocks $pin -include_internal_latency -digits 3
  set report [sta::redirect_string_end]
  set min ""
  set max ""
  regexp {rise -> rise\n(?:[^\n]*\n)*?\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $report -> min max
  if {$min eq ""} { puts $report }
  record $pin "latency min" $min
  record $pin "latency max" $max
}

proc all_figures {} {
  set ::figures {}
  foreach pin $::inputs { input_figures $pin }
  foreach pin $::outputs { output_figures $pin }
  foreach pin [dict keys $::periods] { latency_figures $pin }
  set file [open $::figures_file w]
  foreach row $::figures { puts $file $row }
  close $file
}

suppress_msg 1212
set cell_views [concat $cell_libs($corner) $platform_libs/fakeram_256x64.lib $platform_libs/fakeregfile_128x64.lib]

if {$part eq "view"} {
  # View side: a wrapper around the view's cell, every compared pin on a top port of
  # the same name
  if {![file isfile $view]} { fail "missing view $view" }
  foreach lib [concat $cell_views [list $view]] {
    read_liberty $lib
  }
  set cells [get_lib_cells -quiet */$level]
  if {[llength $cells] != 1} { fail "$view holds [llength $cells] cells named $level" }
  set cell_name [get_full_name $cells]

  set ports {}
  foreach pin [concat $inputs $outputs [dict keys $periods]] {
    if {![llength [get_lib_pins -quiet $cell_name/$pin]]} { fail "$pin is missing from $view" }
    set bus [regsub {\[\d+\]$} $pin ""]
    if {[dict exists $ports $bus]} continue
    set direction [expr {$pin in $outputs ? "output" : "input"}]
    set high -1
    if {$bus ne $pin} {
      foreach bit [get_lib_pins $cell_name/$bus\[*\]] {
        regexp {\[(\d+)\]$} [get_full_name $bit] -> index
        set high [expr {max($high, $index)}]
      }
    }
    dict set ports $bus [list $direction $high]
  }
  set wrapper $out/view_check_${corner}_top.v
  set file [open $wrapper w]
  puts $file "module view_check_top ([join [dict keys $ports] {, }]);"
  dict for {bus port} $ports {
    lassign $port direction high
    puts $file "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$bus;"
  }
  set connections {}
  foreach bus [dict keys $ports] { lappend connections ".$bus\($bus\)" }
  puts $file "  $level view ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link view_check_top

  # The level's clocks, and the derates that the top's SDC gives every cell and the
  # slice's view. The block's view takes the slice's early derate, which its users
  # must give it too.
  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 28 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early -data -cell_delay 0.85 $cells
  own_delays
  all_figures
  exit 0
}

# Netlist side, timed as when the level's views are written: the routed slice on its
# SPEF, or the block flat on the netlists and SPEF of both levels
file delete $table_file $out/view_check_${corner}_view.figures
if {![file isfile $view]} { fail "missing view $view" }
if {$level eq "rfc_slice"} {
  set netlist_file $build/6_final.v
  foreach file [list $netlist_file $build/6_final.spef flow/constraints/rfc_slice_func.sdc] {
    if {![file isfile $file]} { fail "missing input $file" }
  }
  foreach lib $cell_views {
    read_liberty $lib
  }
  read_verilog $netlist_file
  link rfc_slice
  read_spef $build/6_final.spef
  set ::timing_model 1
  set ::clock_tree_built 1
  read_sdc flow/constraints/rfc_slice_func.sdc
} else {
  set netlist_file $::env(TOP_NETLIST)
  open_flat_session $corner $netlist_file $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF)
  block_view_constraints
}

set problems {}
source scripts/annotation.tcl
set annotation [parasitic_annotation]
set missing [concat [dict get $annotation unannotated] [dict get $annotation partial]]
puts "Parasitics: [llength $missing] loaded nets unannotated or partial"
if {[llength $missing]} {
  lappend problems "[llength $missing] loaded nets of $level have no parasitics, first [lindex $missing 0]"
}

own_delays
all_figures

# View side in a session of its own, because the netlist's module and the view's
# cell share the level's name
set ::env(VIEW_CHECK_PART) view
if {[catch {exec [info nameofexecutable] -no_splash -threads [sta::thread_count] -exit [info script] \
              >@ stdout 2>@ stderr} result]} {
  lappend problems "view session: $result"
}

proc read_figures {file} {
  set found {}
  if {![file isfile $file]} { return $found }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line pin check value
    dict set found [list $pin $check] $value
  }
  close $channel
  return $found
}
set netlist [read_figures $out/view_check_${corner}_netlist.figures]
set model [read_figures $out/view_check_${corner}_view.figures]

# Table
set row "%-20s %-18s %10s %10s %11s"
set lines [list "View check at $corner: $view against $netlist_file" \
  "(ps, tolerance $tolerance, clock to out min down to -$spread, max up to +$late)" \
  [format $row Pin Check Netlist View Difference]]
foreach figure $figures {
  lassign $figure pin check
  set key [list $pin $check]
  set a [expr {[dict exists $netlist $key] ? [dict get $netlist $key] : ""}]
  set b [expr {[dict exists $model $key] ? [dict get $model $key] : ""}]
  if {![string is double -strict $a] || ![string is double -strict $b]} {
    set shown {}
    foreach value [list $a $b] {
      lappend shown [expr {[string is double -strict $value] ? [format %.2f $value] : "none"}]
    }
    lappend lines [format $row $pin $check {*}$shown unread]
    lappend problems "no $check figure for $pin"
    continue
  }
  set difference [expr {$b - $a}]
  if {$check eq "clock to out min"} {
    set mark [expr {$difference > $tolerance || $difference < -$spread ? " *" : ""}]
  } elseif {$check eq "clock to out max"} {
    set mark [expr {$difference > $late || $difference < -$tolerance ? " *" : ""}]
  } else {
    set mark [expr {abs($difference) > $tolerance ? " *" : ""}]
  }
  lappend lines [format "$row%s" $pin $check [format %.2f $a] [format %.2f $b] [format %+.2f $difference] $mark]
  if {$mark ne ""} {
    lappend problems "$pin $check differs by [format %+.2f $difference] ps"
  }
}
if {[llength $problems]} {
  lappend lines "FAIL view check $corner: [llength $problems] problems"
  foreach problem $problems { lappend lines "  $problem" }
} else {
  lappend lines "PASS view check $corner: every figure within its limits"
}
set file [open $table_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $problems] ? 1 : 0}]
