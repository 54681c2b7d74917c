# Views of the placed slice for the top: VIEW=lef for the abstract LEF, or VIEW=ss, tt
# or ff for that corner's timing view. A session holds one corner only, because with
# several loaded every view gets the slow corner's clock to output.
set build build/rfc_slice
set checkpoint $build/4_place.odb
set view $::env(VIEW)

if {$view eq "lef"} {
  source flow/common/platform.tcl
  set_thread_count 4
  read_db $checkpoint
  write_abstract_lef -bloat_occupied_layers $build/rfc_slice.lef
} else {
  set corners $view
  source flow/common/open.tcl
  set timing_model 1
  read_sdc flow/constraints/rfc_slice_func.sdc
  estimate_parasitics -placement
  write_timing_model -library_name rfc_slice_$view -cell_name rfc_slice $build/rfc_slice_$view.lib
}
