# rfc_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Ports are referenced to the register nearest the mean clock arrival. Flat timing
# across both levels sets ::port_reference to the register that the top's own session
# takes, because a flat mean would also count the slices' registers.
proc port_reference {clock} {
  if {[info exists ::port_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}

set core_period 937.5

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
create_clock -name sensor_clk -period 20000 [get_ports sensor_clk]

# OpenSTA passes no edge through an ICG whose enable is a constant, and test_mode
# holds the sensor clock gate open here. The gated clock is restarted on the gate's
# output, so the sensor's reference pin is timed and checked against its Liberty.
set sensor_gate [get_cells -filter "ref_name =~ ICG*" *sensor_clock_gate*]
create_generated_clock -name sensor_ref_clk -source [get_ports sensor_clk] -divide_by 1 \
  [get_pins -of_objects $sensor_gate -filter "direction == output"]

# The sensor's Liberty asks 8 ns of high and of low pulse at ref_clk. OpenSTA keeps a
# width arc's value only at a clock pin that clocks a setup or hold check, which ref_clk
# does not, and then checks the pin against 0 ps; the limit is therefore stated here.
set_min_pulse_width -high 8000 [get_pins u_sensor/ref_clk]
set_min_pulse_width -low 8000 [get_pins u_sensor/ref_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation: 5% on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# A slice's timing view holds one clock to output an arc, its latest, which hold checks
# would take as the earliest too. Its early derate on data covers the spread: in the
# slice's own timing, the earliest clock to output was 0.874 to 0.892 of the view's
# value at SS and FF. Flat, the slices are netlists and the pattern matches nothing.
set slice_views [get_lib_cells -quiet */rfc_slice]
if {[llength $slice_views]} {
  set_timing_derate -early -data -cell_delay 0.85 $slice_views
}

# Test controls
# Functional mode: scan shift and test mode are off. The flow's stages set
# ::scan_free to leave scan_en free and timed as a port (below), so that its paths to
# the scan flops get the hold repair that the shift mode needs.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# North edge, core_clk
set core_outside [port_reference core_clk]
set north_inputs [get_ports -filter "direction == input" north*]
set north_outputs [get_ports -filter "direction == output" north*]
set_input_delay {*}$core_outside -max 470 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 470 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# South edge, core_clk
set south_inputs [get_ports -filter "direction == input" south*]
set south_outputs [get_ports -filter "direction == output" south*]
set_input_delay {*}$core_outside -max 330 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 330 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# Register port, reg_clk
set reg_outside [port_reference reg_clk]
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$reg_outside -max 2500 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 2500 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# Scan ports. The chains only move data in the shift mode. scan_in lies on the north
# edge and scan_out on the south edge, so each takes its edge's budget, against the
# clock of its own chain: chain 38 shifts on reg_clk and chain 39 on sensor_clk.
set sensor_outside [port_reference sensor_clk]
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  regexp {\[([0-9]+)\]} $name -> chain
  switch $chain {
    38 { set outside $reg_outside }
    39 { set outside $sensor_outside }
    default { set outside $core_outside }
  }
  if {[string match scan_in* $name]} {
    set_input_delay {*}$outside -max 470 $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max 330 $port
    set_output_delay {*}$outside -min 0 $port
  }
}

# Scan enable, when the flow leaves it free. Only its hold matters here: its setup
# belongs to the shift mode, which gives it 7 ns.
if {[info exists ::scan_free]} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# Resets
# Each reset pin is asynchronous and goes only to the two-flop synchronizer of its
# own domain. The bound keeps the pin-to-synchronizer wire within one core period,
# and there is no hold relation to a clock that the pin does not have.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
set_input_delay {*}$sensor_outside 0 [get_ports sensor_rst_n]
foreach reset {core_rst_n reg_rst_n sensor_rst_n} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# Clock domain crossings
# core_clk, reg_clk and sensor_clk are asynchronous. Every path between them
# ends in a two-flop synchronizer or is held data qualified by one, so it is bounded
# to one core period instead of being timed at the clocks' phases, and has no hold
# check because no edge of one clock is related to the other.
foreach {launch capture} {
  reg_clk core_clk
  core_clk reg_clk
  sensor_clk core_clk
  core_clk sensor_clk
} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
