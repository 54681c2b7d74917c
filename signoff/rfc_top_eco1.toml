# Sign-off of ECO 1 (over-temperature hold), made on the released top's final database
include = [
  "signoff/rfc_top.limits.toml",
  "signoff/rfc_top.bumps.toml",
  "signoff/rfc_top.common.toml",
  "signoff/rfc_top_eco1.frozen.toml",
]
design = "designs/rfc_top_eco1.json"

[files]
synth = "build/rfc_top_eco1/synth.v"
odb = "build/rfc_top_eco1/6_final.odb"
gds = "build/rfc_top_eco1/6_final.gds"

# Over-temperature stop, worst slice and transform, as the alarm's
[[goal]]
figure = "bench_over_temperature_stop_cycles"
max = 4

# The ECO's size, from the patch builder's figures: 359 cells copied from the patched
# synthesis, 12 of them flops, and up to about 40 buffers and resized cells from timing
# repair
[[goal]]
figure = "cells_added"
max = 400

# No released cell moves
[[goal]]
figure = "cells_moved"
max = 0

# About 750 nets whose pins change, and the nets with a pin within 5 um of the new cells,
# which are routed afresh with them (3,100 in all on the first ECO of this flow)
[[goal]]
figure = "nets_rerouted"
max = 4000
