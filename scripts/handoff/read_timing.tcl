# Read-back of a level's hand-off views in sta, one corner and mode a session
# (SESSION=level_corner_mode): its Liberty (cells, macros and for the top the slice's
# and sensor's views), netlist, SPEF and SDC, as the level's sign-off reads them
source flow/common/platform.tcl
source scripts/annotation.tcl

proc fail {message} {
  puts "FAIL read-back $::env(SESSION): $message"
  exit 1
}

if {![regexp {^(rfc_slice|rfc_top)_(ss|tt|ff)_(func|shift)$} $::env(SESSION) -> level corner mode]} {
  fail "no level, corner and mode in the session's name"
}
set views $::env(VIEWS)
set tag [string toupper $corner]

if {$level eq "rfc_slice"} {
  set macros [list $platform_libs/fakeram_256x64.lib $platform_libs/fakeregfile_128x64.lib]
} else {
  set macros [list $views/rfc_slice/lib/rfc_slice_final_$corner.lib \
    $views/thermal_droop_sensor/lib/thermal_droop_sensor_$corner.lib]
}
set netlist $views/$level/netlist/$level.v
set spef $views/$level/spef/${level}_$tag.spef
set sdc $views/$level/sdc/${level}_$mode.sdc
foreach file [concat $macros [list $netlist $spef $sdc]] {
  if {![file isfile $file]} { fail "missing input $file" }
}

suppress_msg 1212
foreach lib [concat $cell_libs($corner) $macros] {
  read_liberty $lib
}
read_verilog $netlist
if {![link_design $level]} { fail "link $level" }
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

if {[catch {require_annotation $level} annotation]} {
  fail $annotation
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "Read-back %s %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps, setup TNS %.1f ps,\
  every loaded net annotated (%d drivers without a load)" $level $corner $mode $setup $hold \
  [total_negative_slack -max] [dict get $annotation unloaded]]
