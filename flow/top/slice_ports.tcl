# Timing view of the synthesized slice (sta). The top's synthesis needs only the
# slice's ports, and this view exists long before the placed slice's abstract.
source flow/common/platform.tcl
set build build/rfc_slice

foreach lib [concat $cell_libs(ss) [macro_libs ss]] {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design rfc_slice

set timing_model 1
read_sdc flow/constraints/rfc_slice_func.sdc
write_timing_model -library_name rfc_slice_ports -cell_name rfc_slice build/rfc_top/rfc_slice_ports.lib
