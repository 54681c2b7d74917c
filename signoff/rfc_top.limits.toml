# Reference-frame compressor block: limits from the specification
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the top-level estimate of 14,000 cells, slices excluded
cells = 28000

# Static IR drop: 1.7% at the top for every rail, VDD_SENSOR included; the slices hold the other 0.3%
[limits]
ir_drop_pct = 1.7

# Functional clocks: SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["sensor_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# North edge: transcoder side
[[timing.port]]
name = ["north*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# South edge: memory controller channels
[[timing.port]]
name = ["south*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# Register port, on reg_clk
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Top signals on M1 to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput, worst slice, from the sustained workload
[[goal]]
figure = "bench_write_cycles_per_block"
max = 2.0

[[goal]]
figure = "bench_read_cycles_per_block"
max = 1.0

# Latency bounds, worst slice
[[goal]]
figure = "bench_read_latency_cycles"
max = 15

[[goal]]
figure = "bench_alarm_stop_cycles"
max = 4

# Block outline at RTL freeze: four slices at 56% utilization, the 70 um spine and a 5.4 um channel
[[goal]]
figure = "die_area_um2"
max = 72300
