# rfc_slice, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 937.5 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test inputs held inactive in functional mode. The flow's stages set ::scan_free to
# leave scan_en free and timed as a port (below), so that it gets a port buffer and
# its paths to the scan flops get the hold repair that the shift mode needs.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads of the block's pins. The slice's timing views are written without
# them, because write_timing_model counts a driver's delay into every arc of the view
# and a load into every clock to output, and the top adds its own again.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
}

# On-chip variation: 5% on cells and nets, 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Port budgets against the mean clock arrival at the registers. The spine takes 60% of
# the period on every slice port, so the slice keeps 375 ps from pin to register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The views' arcs don't depend on the budgets. Taken from the clock itself, they leave
# every port's arrival fixed while abstract.tcl times the slice with and without its
# derates.
if {[info exists ::timing_model]} {
  set outside [list -clock core_clk]
}
set spine_budget [expr {0.6 * 937.5}]

# North interface: sample writes, read requests, read responses
set north_inputs [get_ports -filter "direction == input" north_*]
set north_outputs [get_ports -filter "direction == output" north_*]
set_input_delay {*}$outside -max $spine_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $spine_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# South interface: compressed writes, read requests, returns
set south_inputs [get_ports -filter "direction == input" south_*]
set south_outputs [get_ports -filter "direction == output" south_*]
set_input_delay {*}$outside -max $spine_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $spine_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Hold from the spine's alarm logic, event pulses to its counters
set_input_delay {*}$outside -max $spine_budget [get_ports hold]
set_input_delay {*}$outside -min 0 [get_ports hold]
set_output_delay {*}$outside -max $spine_budget [get_ports event_*]
set_output_delay {*}$outside -min 0 [get_ports event_*]

# The reset comes from the spine's own reset flop for this slice, placed at the pin, so
# its side is a clock to output and a short wire: 20% of the period. The reset reaches
# every control register and gates the ready outputs directly (ready = ready_q &
# core_rst_n), and the 60% of the other ports would leave it no time for either.
set reset_budget [expr {0.2 * 937.5}]
set_input_delay {*}$outside -max $reset_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan chain ends, timed as ordinary ports in this mode
set_input_delay {*}$outside -max $spine_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $spine_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable, when the flow leaves it free. Only its hold matters here: its setup
# belongs to the shift mode, which gives it 7 ns, so the flow asks no more of its
# buffer tree than one period.
if {[info exists ::scan_free]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
