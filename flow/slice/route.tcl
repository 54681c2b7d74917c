# Slice routing: global route, repair on its parasitics, detailed route
set build build/rfc_slice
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
read_sdc flow/constraints/rfc_slice_func.sdc
set_thread_count 8

# Signals on M2 to M6, clocks on M4 to M6. M1 serves pin access only, and nothing
# goes above M6, which the top keeps for its own M7 and the straps above.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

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

# Detailed routing took up to 6 ps of hold at SRAM inputs in the first run, so the
# margin here is twice that of the tree stage
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 12
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_congestion_repair_timing.rpt
check_placement
source flow/common/supply_check.tcl
estimate_parasitics -global_routing

report_stage_timing $build/5_global_timing.rpt $corners -electrical

# Detailed route. The kit has no antenna rules, so no antenna repair follows.
detailed_route -output_drc $build/5_route_drc.rpt -output_maze $build/5_route_maze.log \
  -drc_report_iter_step 10 -verbose 1
check_antennas
report_design_area
write_db $build/5_route.odb
