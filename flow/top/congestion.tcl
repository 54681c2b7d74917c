# Top congestion check: global route of the placed block before its clock tree, to
# judge the spine's width. It writes the congestion report and no checkpoint.
set build build/rfc_top
set checkpoint $build/3_place.odb
set corners ss
source flow/common/open.tcl

# The top routes signals on M2 to M7; above a slice only M7 is free
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $build/3_congestion.rpt -verbose -allow_congestion
