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
