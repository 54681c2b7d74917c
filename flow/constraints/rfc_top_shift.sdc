# rfc_top, scan shift mode (ps, fF)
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

set shift_period 10000

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
create_clock -name sensor_clk -period $shift_period [get_ports sensor_clk]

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
# Test mode closes the sensor clock gate, so the sensor's reference pin never sees
# the shift clock. scan_en stays free so both shift and capture transitions are timed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Slice buses, core_clk
set core_outside [port_reference core_clk]
set core_inputs [get_ports -filter "direction == input" {north* south*}]
set core_outputs [get_ports -filter "direction == output" {north* south*}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port, reg_clk
set reg_outside [port_reference reg_clk]
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$reg_outside -max 3000 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 3000 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# Scan ports, each against the clock of its own chain. No chain mixes domains: chain
# 38 shifts on reg_clk, chain 39 on sensor_clk and the others on core_clk, so a port
# has no path to another clock's flops.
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
    set_input_delay {*}$outside -max 3000 $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max 3000 $port
    set_output_delay {*}$outside -min 0 $port
  }
}

# Scan enable reaches the flops of every domain, so the tester's budget is checked
# against every shift clock.
foreach outside [list $core_outside $reg_outside $sensor_outside] {
  set_input_delay {*}$outside -max 3000 -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}

# Resets
# Each reset pin is asynchronous and goes only to the two-flop synchronizer of its
# own domain. The bound keeps the pin-to-synchronizer wire within the tester's
# budget, and there is no hold relation to a clock that the pin does not have.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
set_input_delay {*}$sensor_outside 0 [get_ports sensor_rst_n]
foreach reset {core_rst_n reg_rst_n sensor_rst_n} {
  set_max_delay 3000 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# Clock domain crossings
# The shift clocks come from the tester without a defined phase, so paths between
# flops of different domains, which only capture cycles use, are bounded to the
# tester budget and get no hold check. The bound is written between flops because
# the scan ports are timed against every clock and keep their hold checks, and the
# sensor, a register of two clocks, keeps its alarm path to core_clk.
foreach {launch capture} {
  reg_clk core_clk
  core_clk reg_clk
  sensor_clk core_clk
  core_clk sensor_clk
} {
  set launch_flops [get_cells -filter "is_macro != 1" [all_registers -clock $launch]]
  set capture_flops [get_cells -filter "is_macro != 1" [all_registers -clock $capture]]
  set_max_delay 3000 -ignore_clock_latency -from $launch_flops -to $capture_flops
  set_false_path -hold -from $launch_flops -to $capture_flops
}
