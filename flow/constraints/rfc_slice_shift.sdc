# rfc_slice, scan shift mode (ps, fF)

# Core clock at the tester's 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test mode on. scan_en stays free, so both shift and capture transitions are timed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads of the block's pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# No clock driver in the timing views, as in the functional constraints
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# On-chip variation: 5% on cells and nets, 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Port budgets: the tester's 3.0 ns on every port, against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set tester_budget 3000

# Scan ports
set_input_delay {*}$outside -max $tester_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $tester_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports, which capture and launch in the capture cycle
set functional_inputs [get_ports -filter "direction == input" {north_* south_* core_rst_n hold}]
set functional_outputs [get_ports -filter "direction == output" {north_* south_* event_*}]
set_input_delay {*}$outside -max $tester_budget $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $tester_budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
