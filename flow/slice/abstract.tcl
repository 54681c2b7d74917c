# Views of the slice for the top: VIEW=lef for the abstract LEF, or VIEW=ss, tt or ff
# for that corner's timing view. A session holds one corner only, because with several
# loaded every view gets the slow corner's clock to output. CHECKPOINT=6_final gives
# the routed slice's views, on extracted parasitics and the built tree.
set build build/rfc_slice
set stage [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "4_place"}]
set checkpoint $build/$stage.odb
set name [expr {$stage eq "6_final" ? "rfc_slice_final" : "rfc_slice"}]
set view $::env(VIEW)

if {$view eq "lef"} {
  source flow/common/platform.tcl
  set_thread_count 4
  read_db $checkpoint
  write_abstract_lef -bloat_occupied_layers $build/$name.lef
} elseif {$stage eq "6_final"} {
  set corners $view
  source flow/common/open.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set timing_model 1
  set clock_tree_built 1
  read_sdc flow/constraints/rfc_slice_func.sdc
  write_timing_model -library_name ${name}_$view -cell_name rfc_slice $build/${name}_$view.lib
} else {
  set corners $view
  source flow/common/open.tcl
  set timing_model 1
  read_sdc flow/constraints/rfc_slice_func.sdc
  estimate_parasitics -placement
  write_timing_model -library_name ${name}_$view -cell_name rfc_slice $build/${name}_$view.lib
}
