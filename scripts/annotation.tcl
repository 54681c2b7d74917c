# Parasitic annotation after read_spef, for flat timing and the slice's timing views.
# Returns a dict: report (the text of report_parasitic_annotation), unannotated (drivers
# of loaded nets without parasitics), partial (partially annotated drivers) and unloaded
# (drivers without a load: the tree's dummy loads and spare outputs, which need none).

# Stop on a loaded net without parasitics, which would be timed as a bare pin load.
# what names the design in the message. Returns the dict of parasitic_annotation.
proc require_annotation {what} {
  set annotation [parasitic_annotation]
  set missing [concat [dict get $annotation unannotated] [dict get $annotation partial]]
  puts "Parasitics: [llength $missing] loaded nets unannotated or partial,\
    [dict get $annotation unloaded] drivers without a load"
  if {[llength $missing]} {
    puts [dict get $annotation report]
    error "[llength $missing] loaded nets of $what have no parasitics"
  }
  return $annotation
}

proc annotation_loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net in {"" NULL}} { return 0 }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [expr {$ends > 1}]
}

proc parasitic_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated {}
  set partial {}
  set list ""
  set headers 0
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set list unannotated
      incr headers
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set list partial
      incr headers
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      lappend $list $name
    }
  }
  if {$headers != 2} {
    error "report_parasitic_annotation gave no counts to read:\n$report"
  }
  set loaded {}
  set unloaded 0
  foreach name $unannotated {
    if {[annotation_loaded $name]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  return [dict create report $report unannotated $loaded partial $partial unloaded $unloaded]
}
