# Sign-off of the slice, a hardened partition tested where it stands in the top's bench
include = "signoff/rfc_slice.limits.toml"
design = "designs/rfc_slice.json"

[files]
synth = "build/rfc_slice/synth.v"
odb = "build/rfc_slice/6_final.odb"
gds = "build/rfc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rfc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rfc_slice_shift.sdc"]

# Port budgets of the partition. The spine takes 60% of the period at every slice
# port, and 20% on the reset, which comes from a flop of the spine at the pin.
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.1875]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5625]
output_ns = [0.0, 0.5625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The SRAMs with our own models, and the sensor that the top's RTL around the slice holds
[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
model = ["views/thermal_droop_sensor.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by flow/common/scan.tcl after synthesis"


# Constant and unread ports of the slice
[[allow]]
what = "constant_output"
names = ["south_wr_data[60]"]
reason = "with three trial encoders the widest candidate payload is 60 bits and the bit-plane fallback keeps bit 60 at 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's clock gates open on scan_en alone, so no logic inside reads test_mode; it is a pin of the partition's test interface"
