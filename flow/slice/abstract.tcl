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
  set annotation [parasitic_annotation]
  set missing [concat [dict get $annotation unannotated] [dict get $annotation partial]]
  puts "Parasitics: [llength $missing] loaded nets unannotated or partial,\
    [dict get $annotation unloaded] drivers without a load"
  if {[llength $missing]} {
    puts [dict get $annotation report]
    error "[llength $missing] loaded nets of the slice have no parasitics from $spef"
  }
  write_timing_model -library_name ${name}_$view -cell_name rfc_slice $build/${name}_$view.lib

  # write_timing_model times the slice without its derates, so every setup and hold
  # value of the view is raised here by what the derates cost that pin and data edge:
  # the worst slack from the pin without derates less that with them. The ports'
  # arrivals stay fixed, since their budgets count from the clock in this session.
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {test_mode scan_en}} {
      lappend ports $port
    }
  }
  # Paths to output ports, such as the reset's to the ready outputs, are arcs of
  # their own in the view and are passed over.
  proc pin_slacks {ports} {
    set slacks {}
    foreach port $ports {
      foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
          foreach end [find_timing_paths -${edge}_from $port -path_delay $delay \
                         -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
            if {[$end is_check]} {
              dict set slacks [get_name $port] $check $edge [sta::time_sta_ui [$end slack]]
              break
            }
          }
        }
      }
    }
    return $slacks
  }
  set derated [pin_slacks $ports]
  unset_timing_derate
  set plain [pin_slacks $ports]

  # Patch the view: each constraint value under a pin's setup_rising or hold_rising
  set file [open $build/${name}_$view.lib]
  set lines [split [read $file] \n]
  close $file
  set pin {}
  set check {}
  set edge {}
  set patched 0
  set largest 0.0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check {}
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {timing_type :} $line]} {
      set check {}
    } elseif {[regexp {(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE]+)("\);)$} $line -> head value tail]} {
      if {![dict exists $derated $pin $check $edge] || ![dict exists $plain $pin $check $edge]} {
        error "View $view: no $check path from $pin ($edge) to measure its derate"
      }
      set cost [expr {[dict get $plain $pin $check $edge] \
        - [dict get $derated $pin $check $edge]}]
      set line [format "%s%.5f%s" $head [expr {$value + $cost}] $tail]
      set largest [expr {max($largest, $cost)}]
      incr patched
    }
    lappend output $line
  }
  set file [open $build/${name}_$view.lib w]
  puts -nonewline $file [join $output \n]
  close $file
  puts [format "Derates: %d constraint values raised, by at most %.1f ps" $patched $largest]
  if {$patched == 0} {
    error "View $view: no setup or hold value found to carry the derates"
  }
} else {
  set corners $view
  source flow/common/open.tcl
  set timing_model 1
  read_sdc flow/constraints/rfc_slice_func.sdc
  estimate_parasitics -placement
  write_timing_model -library_name ${name}_$view -cell_name rfc_slice $build/${name}_$view.lib
}
