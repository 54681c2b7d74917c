# Sign-off settings of the block that the release and its ECOs share

[[mode]]
name = "func"
sdc = ["flow/constraints/rfc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rfc_top_shift.sdc"]

# The sensor's reference clock, restarted on the output of its clock gate, is
# sensor_clk under another name
[[timing.clock]]
name = ["sensor_ref_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# Scan ports in the functional mode take the budget of the edge they lie on
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.33]

# Macros: the slice's SRAMs with our own models, the sensor, the hardened slice
[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["views/thermal_droop_sensor.sv"]

[[macro]]
name = "rfc_slice"
lef = "build/rfc_slice/rfc_slice_final.lef"
gds = "build/rfc_slice/6_final.gds"
lib = { slow = "build/rfc_slice/rfc_slice_final_ss.lib", typical = "build/rfc_slice/rfc_slice_final_tt.lib", fast = "build/rfc_slice/rfc_slice_final_ff.lib" }

# The register port is 32 bits wide, and the writable registers with content
# (HOLDOFF, and TEMP_LIMIT from ECO 1) keep bits [15:0] (interface document, Register map)
[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the writable registers keep write data bits [15:0]; bits [31:16] of every register read 0 or are counters that a write clears whatever the data"

# Crossings named by the specification
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "sensor_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters a two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "sensor_rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizer flops are chain members and the tester holds the reset pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request_q*", "u_csr_bridge.done_q*"]
reason = "register port request from reg_clk to core_clk and its acknowledge back, four-phase"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.write_q*", "u_csr_bridge.address_q*", "u_csr_bridge.wdata_q*", "u_csr_bridge.core_rdata_q*"]
reason = "register access and read data held stable while the synchronized request or acknowledge selects them"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.request_q*", "u_sensor_interface.ack_q*"]
reason = "temperature code request from sensor_clk to core_clk and its acknowledge back, four-phase"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_interface.sample_q*"]
reason = "temperature code held by the sensor side until the acknowledge falls, stored on the synchronized request"

# Bit 60 of a segment is reserved and always 0 (specification, Segment format). The
# slice drives it from a tie cell, so its timing view has no arc for the pin.
[[crossing]]
scheme = "static"
from = ["u_slice*.south_wr_data[60]"]
reason = "reserved segment bit 60, a constant 0 from a tie cell inside each slice"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by flow/common/scan.tcl after synthesis"

# The sensor model's output delays order its outputs against same-edge captures
[[mutants.keep]]
module = "thermal_droop_sensor"
reason = "the behavioural model of the black box needs its output delays, which Yosys drops"
