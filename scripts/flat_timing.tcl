# Flat timing of the top with its routed slices (sta), one corner and one mode a session
source flow/common/platform.tcl
source scripts/flat_session.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set sdc flow/constraints/rfc_top_$mode.sdc
set allow_no_top_spef [expr {[info exists ::env(ALLOW_NO_TOP_SPEF)] && $::env(ALLOW_NO_TOP_SPEF)}]

set out $::env(OUT)
file mkdir $out
set session ${mode}_$corner
set report $out/$session.rpt
set summary $out/$session.summary
file delete $report $summary

# Append to the report
proc section {title script} {
  sta::redirect_file_append_begin $::report
  puts "\n== $title\n"
  set code [catch {uplevel 1 $script} result]
  sta::redirect_file_end
  if {$code} { fail "$title: $result" }
}

# Inputs
set inputs [list $top_netlist $slice_netlist $slice_spef $sdc]
if {!$allow_no_top_spef || [file exists $top_spef]} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file isfile $file]} { fail "missing input $file" }
}
set read_top_spef [file isfile $top_spef]

# Liberty of the corner for the cells, SRAMs and sensor, but not the slice's own view.
# Message 1212 is the one the platform's suppressions file silences in OpenROAD.
suppress_msg 1212
set libs [concat $cell_libs($corner) $platform_libs/fakeram_256x64.lib $platform_libs/fakeregfile_128x64.lib \
  views/thermal_droop_sensor_$corner.lib]
foreach lib $libs {
  read_liberty $lib
}

checked netlists {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design rfc_top
}

set slices {}
foreach cell [get_cells -filter "ref_name == rfc_slice" *] {
  lappend slices [get_full_name $cell]
}
if {![llength $slices]} { fail "no rfc_slice instance in $top_netlist" }
puts "Slice instances: $slices"

# Parasitics of the top, then the slice's for each instance
checked parasitics {
  if {$read_top_spef} {
    read_spef $top_spef
  }
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# The SRAM views are typical only, so their instances keep the slice's 10% derate
# here, where the slice's own constraints are not read.
set ::clock_tree_built 1

# Port budgets count from the register that the top's own session takes as its
# reference (port_reference.tcl). Flat, the mean arrival would also count the slices'
# registers, which the top's tree clocks 60 to 80 ps after the spine's.
set reference $out/$session.reference
if {![file isfile $reference]} { fail "missing input $reference" }
source $reference
foreach clock {core_clk reg_clk sensor_clk} {
  if {$read_top_spef && ![info exists ::port_reference($clock)]} { fail "$reference names no register for $clock" }
}

checked constraints {
  read_sdc $sdc
  set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# Parasitic annotation. A driver without a load (the tree's dummy loads, spare
# outputs) needs no parasitics and is left out of the count.
source scripts/annotation.tcl
set annotation_found [parasitic_annotation]
set annotation [dict get $annotation_found report]
set unannotated_loaded [dict get $annotation_found unannotated]
set partial [dict get $annotation_found partial]
set unloaded [dict get $annotation_found unloaded]
set slice_pattern "^([join $slices |])/"
set unannotated_in_slices [lsearch -all -inline -regexp $unannotated_loaded $slice_pattern]

set file [open $out/$session.unannotated w]
puts $file $annotation
close $file

# Without the top's SPEF (a trial on the placed top) only the slices' own nets must
# be annotated.
if {$read_top_spef} {
  set missing [expr {[llength $unannotated_loaded] + [llength $partial]}]
} else {
  set missing [llength $unannotated_in_slices]
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_list [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_list -> unconstrained
set file [open $out/$session.unconstrained w]
puts $file $unconstrained_list
close $file

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

section "Inputs" {
  puts "Mode $mode, corner $corner"
  puts "Top netlist $top_netlist"
  puts "Top parasitics [expr {$read_top_spef ? $top_spef : "none (trial without the top's SPEF)"}]"
  puts "Slice netlist $slice_netlist"
  puts "Slice parasitics $slice_spef, read for [join $slices {, }]"
  puts "Constraints $sdc"
  foreach clock {core_clk reg_clk sensor_clk} {
    if {[info exists ::port_reference($clock)]} {
      puts [format "Port reference of %s: %s, mean arrival here %.1f ps" $clock $::port_reference($clock) \
        [mean_clock_arrival $clock]]
    }
  }
}

section "Slack (ps)" {
  puts [format "%-20s %14.2f" "Setup WNS" [expr {min($setup_wns, 0)}]]
  puts [format "%-20s %14.2f" "Setup TNS" $setup_tns]
  puts [format "%-20s %14.2f" "Setup worst slack" $setup_wns]
  puts [format "%-20s %14.2f" "Hold worst slack" $hold_wns]
  puts [format "%-20s %14.2f" "Hold TNS" $hold_tns]
  puts "Unconstrained endpoints: $unconstrained (listed in $session.unconstrained)"
}

# Worst paths, one an endpoint and up to ten a path group, ranked together. The worst
# ten go to the report by endpoint and to the paths file in full. A search frees the
# path ends of the one before, so each set is reported at once.
set paths $out/$session.paths
file delete $paths

proc show_paths {ends format} {
  if {![llength $ends]} {
    puts "No paths."
    return
  }
  set options [list -format $format -fields {slew cap fanout}]
  sta::parse_report_path_options show_paths options full 0
  sta::report_path_ends $ends
}

proc worst_paths {title delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$args]
  set ends [lrange $ends 0 9]
  section $title { show_paths $ends end }
  sta::redirect_file_append_begin $::paths
  puts "\n== $title\n"
  show_paths $ends full_clock_expanded
  sta::redirect_file_end
}

worst_paths "Worst setup endpoints" max
worst_paths "Worst hold endpoints" min

# Paths across a slice boundary, through the slices' data pins (all but core_clk)
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins -filter "direction == input" $slice/*] {
    if {[get_full_name $pin] ne "$slice/core_clk"} { lappend slice_inputs $pin }
  }
  lappend slice_outputs {*}[get_pins -filter "direction == output" $slice/*]
}
foreach {label pins} [list "into the slices" $slice_inputs "out of the slices" $slice_outputs] {
  worst_paths "Worst setup paths $label" max -through $pins
  worst_paths "Worst hold paths $label" min -through $pins
}

# Clock arrivals at the register clock pins, by slice and for the spine, registers and
# macros (SRAMs, the sensor) apart. A macro's pins of its other clock are left out.
# Early arrivals give the minimum and late ones the maximum.
section "Clock arrival at the registers (ps)" {
  puts [format "%-16s %-10s %-10s %8s %10s %10s" Clock Part Kind Pins Min Max]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set macros {}
    set cells [all_registers -clock $name -cells]
    foreach filter {"is_macro == 1" "is_memory == 1"} {
      foreach cell [get_cells -quiet -filter $filter $cells] {
        dict set macros [get_full_name $cell] 1
      }
    }
    set groups {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set clocks {}
      foreach other [get_property $pin clocks] {
        lappend clocks [get_name $other]
      }
      if {$name ni $clocks} continue
      set pin_name [get_full_name $pin]
      set instance [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      set part spine
      regexp $slice_pattern $pin_name -> part
      set kind [expr {[dict exists $macros $instance] ? "macros" : "registers"}]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} continue
      set key [list $part $kind]
      if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count low high
        dict set groups $key [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
      } else {
        dict set groups $key [list 1 $early $late]
      }
    }
    foreach key [lsort [dict keys $groups]] {
      lassign $key part kind
      lassign [dict get $groups $key] count low high
      puts [format "%-16s %-10s %-10s %8d %10.2f %10.2f" $name $part $kind $count $low $high]
    }
  }
}

section "Parasitics" {
  puts "Drivers without parasitics: [llength $unannotated_loaded] with loads, of which\
    [llength $unannotated_in_slices] inside the slices, and $unloaded without loads"
  puts "Drivers whose parasitics miss some loads: [llength $partial]"
  puts "Listed in $session.unannotated"
  foreach name [lrange $unannotated_loaded 0 19] {
    puts "  $name"
  }
}

set file [open $summary w]
puts $file [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained \
  [llength $unannotated_loaded] [llength $partial] [expr {$read_top_spef ? "yes" : "no"}]]
close $file

if {$missing} {
  fail "$missing nets without parasitics (see $out/$session.unannotated)"
}
puts "Flat timing $session done"
