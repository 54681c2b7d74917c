# Timing view of the block at one corner (sta), written from a flat session of both
# levels' final netlists on their extracted parasitics
source flow/common/platform.tcl
source scripts/flat_session.tcl

set corner $::env(CORNER)
set lib $::env(LIB)
set session "block view $corner"

open_flat_session $corner $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF)
block_view_constraints

if {[catch {require_annotation "the block"} result]} {
  fail $result
}

file mkdir [file dirname $lib]
write_timing_model -library_name rfc_top_$corner -cell_name rfc_top $lib

# The test controls are constants in the functional mode
if {[catch {add_derate_cost $lib {test_mode scan_en}} result]} {
  file delete $lib
  fail $result
}
puts "Block view $corner written: $lib"
