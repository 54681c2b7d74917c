# Sign-off of the block, slices as hardened partitions and the sensor as a black box
include = ["signoff/rfc_top.limits.toml", "signoff/rfc_top.bumps.toml", "signoff/rfc_top.common.toml"]
design = "designs/rfc_top.json"

[files]
synth = "build/rfc_top/synth.v"
odb = "build/rfc_top/6_final.odb"
gds = "build/rfc_top/6_final.gds"
