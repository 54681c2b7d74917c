# Timing views written with write_timing_model: the constraints they are timed on and
# the derates they must carry

# Read a level's SDC as its timing view needs it. The slice's SDC leaves out drivers,
# loads and register-referenced budgets itself when ::timing_model is set. The top's
# SDC doesn't, and sign-off reads it as it stands, so they are left out here instead:
# write_timing_model would count a driver and a load into every arc, and a budget
# counted from a register's clock pin moves with the derates that add_derate_cost
# takes out. Budgets then count from the clock itself. read_sdc evaluates the file at
# the global level, so the stand-ins go there: defined in ::sta they are never called.
proc read_model_sdc {sdc} {
  set ::timing_model 1
  set commands {set_driving_cell set_load set_input_delay set_output_delay}
  foreach command $commands {
    rename ::$command ::model_sdc_$command
  }
  proc ::set_driving_cell {args} {}
  proc ::set_load {args} {}
  foreach command {set_input_delay set_output_delay} {
    proc ::$command {args} [format {
      set at [lsearch -exact $args -reference_pin]
      if {$at >= 0} {
        set args [lreplace $args $at [expr {$at + 1}]]
      }
      model_sdc_%s {*}$args
    } $command]
  }
  set code [catch {read_sdc $sdc} result options]
  foreach command $commands {
    rename ::$command {}
    rename ::model_sdc_$command ::$command
  }
  return -options $options $result
}

# write_timing_model times the design without its derates, so every setup and hold
# value of the view is raised here by what the derates cost that pin and data edge:
# the worst slack from the pin without derates less that with them. The ports'
# arrivals stay fixed, since their budgets count from the clock in this session.
# Inputs held constant are named in constants. The session keeps no derates after.
#
# Paths to output ports, such as the slice's reset to its ready outputs, are arcs of
# their own in the view and are passed over, which takes a path search a port and
# edge. That is half a second each in the flat block, so where the view has no such
# arc the port's own worst slack is read instead (the same figure to 0.0001 ps).
proc derate_slacks {ports search} {
  set slacks {}
  foreach port $ports {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        if {!$search} {
          set slack [get_property $port slack_${delay}_$edge]
          if {[string is double -strict $slack] && abs($slack) < 1e20} {
            dict set slacks [get_name $port] $check $edge $slack
          }
          continue
        }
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

proc add_derate_cost {lib constants} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $constants} {
      lappend ports $port
    }
  }
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file
  set search [expr {[lsearch -regexp $lines {timing_type : combinational;}] >= 0}]
  set derated [derate_slacks $ports $search]
  unset_timing_derate
  set plain [derate_slacks $ports $search]

  # Each constraint value under a pin's setup_rising or hold_rising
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
        error "[file tail $lib]: no $check path from $pin ($edge) to measure its derate"
      }
      set cost [expr {[dict get $plain $pin $check $edge] \
        - [dict get $derated $pin $check $edge]}]
      set line [format "%s%.5f%s" $head [expr {$value + $cost}] $tail]
      set largest [expr {max($largest, $cost)}]
      incr patched
    }
    lappend output $line
  }
  set file [open $lib w]
  puts -nonewline $file [join $output \n]
  close $file
  puts [format "Derates: %d constraint values raised, by at most %.1f ps" $patched $largest]
  if {$patched == 0} {
    error "[file tail $lib]: no setup or hold value found to carry the derates"
  }
}
