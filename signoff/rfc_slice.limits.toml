# Reference-frame compressor slice: limits from the specification
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the slice estimate of 26,000 cells
cells = 52000

# Static IR drop: the 2% per rail is shared, 0.3% inside the slice and 1.7% at the top
[limits]
ir_drop_pct = 0.3

# Core clock, functional mode: SS 0.63 V 100 C, 937.5 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port drivers and loads in every mode; the partition's own budgets follow from the placed spine
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Slices route signals and supplies on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the IR analysis
[power]
macro_mw.fakeram_256x64 = 1.3
macro_mw.fakeregfile_128x64 = 1.6

# Slice outline at RTL freeze: 56% utilization at placement
[[goal]]
figure = "die_area_um2"
max = 12950
