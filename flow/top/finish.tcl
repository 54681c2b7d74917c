# Top finish: fill, final checks, the final database, DEF and netlist, then timing on
# extracted parasitics against the slices' and the sensor's views
set build build/rfc_top
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}
set checkpoint $build/5_timing.odb
set corners {ss tt ff}
# The FF views are a later release than SS and TT, with state-dependent arcs on the
# XOR, XNOR and half-adder cells that the slower views lack. OpenSTA warns on each
# in a session with both; sign-off times one corner a session.
suppress_message STA 1111
source flow/common/open.tcl

# Every row filled, with fillers of each threshold voltage so that each gap takes its
# neighbours' implant. Filler cells only, because decap cells placed after routing
# can break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
source flow/common/supply_check.tcl

# Final views, written before extraction, which drops the router's patches
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $physical_only $build/6_final.v

# Extraction with the platform's rules, one set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc flow/constraints/rfc_top_func.sdc

# Reports
report_stage_timing $build/6_final_timing.rpt $corners -log_slack -clocks -hold_path -electrical
report_design_area
