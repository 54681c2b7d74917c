# Slack on the spine's and the slice's side of every slice pin, by port class (sta),
# in the flat session of flat_timing.tcl, one mode and corner a session
source scripts/flat_timing.tcl

set table $out/$session.partition
file delete $table

# The spine's share of each pin, as the slice's SDCs give it
set period [get_property [get_clocks core_clk] period]
if {$mode eq "func"} {
  set shares [dict create default [expr {0.6 * $period}] core_rst_n [expr {0.2 * $period}]]
} else {
  set shares [dict create default 3000.0]
}

proc share {port} {
  if {[dict exists $::shares $port]} {
    return [dict get $::shares $port]
  }
  return [dict get $::shares default]
}

# Classes by direction and slice port. test_mode is a constant in both modes, and so
# is scan_en in func.
set classes {
  "north inputs" input north_*
  "south inputs" input south_*
  "hold" input hold
  "core_rst_n" input core_rst_n
  "scan_in" input scan_in*
  "north outputs" output north_*
  "south outputs" output south_*
  "event pulses" output event_*
  "scan_out" output scan_out*
}
if {$mode eq "shift"} {
  lappend classes "scan_en" input scan_en
}

# Budgets count from the mean clock arrival of the slice's registers, midway between
# early and late, as the slice's SDCs define them
set macros {}
foreach filter {"is_macro == 1" "is_memory == 1"} {
  foreach cell [get_cells -quiet -hierarchical -filter $filter *] {
    dict set macros [get_full_name $cell] 1
  }
}
set register_pins [all_registers -clock core_clk -clock_pins]
foreach slice $slices {
  set sum 0.0
  set count 0
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {![string match $slice/* $name]} continue
    if {[dict exists $macros [file dirname $name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {!$count} { fail "no clocked register in $slice" }
  dict set means $slice [list [expr {$sum / $count}] $count]
}

# The cells at each slice pin: the loads of an input inside the slice and the driver
# of an output. The slice's inner net carries the port's name.
set boundary {}
foreach {class direction pattern} $classes {
  set pins {}
  foreach slice $slices {
    foreach pin [get_pins -quiet -filter "direction == $direction" $slice/$pattern] {
      set port [file tail [get_full_name $pin]]
      set net [get_nets -quiet $slice/$port]
      if {$net eq ""} { fail "no net $slice/$port inside the slice" }
      set cells [get_pins -quiet -filter "direction == $direction" -of_objects $net]
      if {$direction eq "output" && [llength $cells] != 1} {
        fail "$slice/$port has [llength $cells] drivers inside the slice"
      }
      foreach cell $cells {
        dict set boundary [get_full_name $cell] [list $slice $port]
      }
      lappend pins $pin
    }
  }
  if {![llength $pins]} { fail "no slice pin in class $class" }
  dict set class_pins $class $pins
}

# Paths through a class's pins, up to ten distinct ones to each endpoint so that an
# endpoint behind several pins shows each of them, with the arrival at every pin
# from their full reports
proc class_paths {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 10 -unique_paths_to_endpoint]
  set options [list -format full -fields {input_pin}]
  sta::parse_report_path_options class_paths options full 0
  sta::redirect_string_begin
  sta::report_path_ends $ends
  set text [sta::redirect_string_end]
  set reports [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end]
  if {[llength $reports] != [llength $ends]} {
    fail "[llength $ends] paths but [llength $reports] path reports"
  }
  set paths {}
  foreach end $ends report $reports {
    set times {}
    foreach line [split $report \n] {
      if {[string match "*data arrival time*" $line]} break
      if {[regexp {(-?[\d.]+) [v^] (\S+) \(} $line -> time pin]} {
        lappend times $pin $time
      }
    }
    lappend paths [list [sta::time_sta_ui [$end slack]] $times]
  }
  return $paths
}

# Worst of each figure in a row, with the pin it was found at
proc keep {row key value where} {
  if {![dict exists $::worst $row $key] || $value < [lindex [dict get $::worst $row $key] 0]} {
    dict set ::worst $row $key [list $value $where]
  }
}

# The boundary is the first cell inside the slice on an input and the last one on an
# output, so the wire between the two cells counts to the spine either way. Each
# side's slack is its budget less what it used, and the clock uncertainty goes with
# the side of the capturing register. The sides of a path add up to its flat slack.
# A path that enters a slice and leaves it again (the reset's to the ready outputs) is
# a row of its own, whose budget inside the slice is what the two spine shares leave.
set worst {}
set rows {}
set path_count {}
foreach {class direction pattern} $classes {
  lappend rows $class
  foreach {delay check} {max setup min hold} {
    foreach path [class_paths [dict get $class_pins $class] $delay] {
      lassign $path slack times
      set inside {}
      set outside_after 0
      foreach {pin time} $times {
        if {[regexp {^([^/]+)/} $pin -> instance] && $instance in $slices} {
          if {[llength $inside] && [lindex $inside 0] ne $instance} {
            fail "a $check path through $class crosses two slices"
          }
          lappend inside $instance $pin $time
        } elseif {[llength $inside]} {
          set outside_after 1
        }
      }
      if {![llength $inside]} { fail "a $check path through $class has no cell in a slice" }
      set slice [lindex $inside 0]
      lassign [lrange $inside 1 2] first_pin first_time
      lassign [lrange $inside end-1 end] last_pin last_time
      set starts_inside [expr {[lindex $times 0] eq $first_pin}]
      set mean [lindex [dict get $means $slice] 0]

      if {$direction eq "input" && $outside_after} {
        # In and out again
        if {![dict exists $boundary $first_pin] || ![dict exists $boundary $last_pin]} {
          fail "$first_pin or $last_pin is not at a slice pin"
        }
        set in_port [lindex [dict get $boundary $first_pin] 1]
        set out_port [lindex [dict get $boundary $last_pin] 1]
        set row "$class to [regsub {\[\d+\]$} $out_port {}]"
        set where $slice/$out_port
        set used [expr {$last_time - $first_time}]
        if {$check eq "setup"} {
          set slice_side [expr {$period - [share $in_port] - [share $out_port] - $used}]
        } else {
          set slice_side $used
        }
        if {$row ni $rows} { lappend rows $row }
        keep $row "$check slice" $slice_side $where
        keep $row "$check spine" [expr {$slack - $slice_side}] $where
      } elseif {$direction eq "input"} {
        if {![dict exists $boundary $first_pin]} { fail "$first_pin is not at a slice pin" }
        set port [lindex [dict get $boundary $first_pin] 1]
        set row $class
        set where $slice/$port
        if {$check eq "setup"} {
          set spine [expr {$mean + [share $port] - $first_time}]
        } else {
          set spine [expr {$first_time - $mean}]
        }
        keep $row "$check spine" $spine $where
        keep $row "$check slice" [expr {$slack - $spine}] $where
      } elseif {$starts_inside} {
        if {![dict exists $boundary $last_pin]} { fail "$last_pin is not at a slice pin" }
        set port [lindex [dict get $boundary $last_pin] 1]
        set row $class
        set where $slice/$port
        if {$check eq "setup"} {
          set slice_side [expr {$period + $mean - [share $port] - $last_time}]
        } else {
          set slice_side [expr {$last_time - $mean}]
        }
        keep $row "$check slice" $slice_side $where
        keep $row "$check spine" [expr {$slack - $slice_side}] $where
      } else {
        # Launched outside the slice: counted with the inputs
        continue
      }
      keep $row "$check flat" $slack $where
      dict incr path_count $row
    }
  }
}

# Table
set file [open $table w]
puts $file "Slack by side of the slice pins, $mode $corner (ps; the last two columns are the flat slack)"
puts $file [format "%-26s %6s  %-40s %-40s %-40s %-40s %8s %8s" Row Paths \
  "Setup, spine" "Setup, slice" "Hold, spine" "Hold, slice" "Setup" "Hold"]
foreach row $rows {
  set cells {}
  foreach key {"setup spine" "setup slice" "hold spine" "hold slice" "setup flat" "hold flat"} {
    if {![dict exists $worst $row $key]} { fail "$row: no $key figure" }
    lassign [dict get $worst $row $key] value where
    if {[string match "*flat" $key]} {
      lappend cells [format "%8.1f" $value]
    } else {
      lappend cells [format "%8.1f %-31s" $value $where]
    }
  }
  puts $file [format "%-26s %6d  %s" $row [dict get $path_count $row] [join $cells " "]]
}
foreach slice $slices {
  lassign [dict get $means $slice] mean registers
  puts $file [format "Clock arrival at the registers of %s: %.1f ps, the mean of %d" $slice $mean $registers]
}
close $file

set file [open $table]
puts -nonewline [read $file]
close $file
puts "Partition slack $session done"
