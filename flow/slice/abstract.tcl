# Views of the slice for the top: VIEW=lef for the abstract LEF, or VIEW=ss, tt or ff
# for that corner's timing view. A session holds one corner only, because with several
# loaded every view gets the slow corner's clock to output. CHECKPOINT=6_final gives
# the routed slice's views, on its extracted SPEF (6_final.spef) and the built tree.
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
  # The routed slice's wires come from the SPEF that finish.tcl extracted. The timer
  # takes parasitics only through read_spef: extraction alone leaves them in the
  # database, and views written so carried pin loads only (clock path 177-198 ps at SS
  # against 225-286 ps in the slice's clock report).
  set corners $view
  source flow/common/open.tcl
  set spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "$build/6_final.spef"}]
  read_spef $spef
  set timing_model 1
  set clock_tree_built 1
  read_sdc flow/constraints/rfc_slice_func.sdc
  # A loaded net without parasitics would be timed as a bare pin load, as in the views
  # before, so the view is not written
  source scripts/annotation.tcl
  require_annotation "the slice in $spef"
  write_timing_model -library_name ${name}_$view -cell_name rfc_slice $build/${name}_$view.lib

  # The view's setup and hold values carry the derates, which write_timing_model
  # leaves out. The test controls are constants here.
  source scripts/timing_model.tcl
  add_derate_cost $build/${name}_$view.lib {test_mode scan_en}
} else {
  set corners $view
  source flow/common/open.tcl
  set timing_model 1
  read_sdc flow/constraints/rfc_slice_func.sdc
  estimate_parasitics -placement
  write_timing_model -library_name ${name}_$view -cell_name rfc_slice $build/${name}_$view.lib
}
