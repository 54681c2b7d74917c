# Boxes of an ECO's database around its new cells for layout_picture.py: the window is
# drawn as the die, fillers are left out, and the new cells are of kind new
# openroad -no_init -exit with env CHECKPOINT, ADDED (the patch's cell list), MARGIN (um) and BOXES
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added [split [string trim [read [open $::env(ADDED)]]] \n]

set boxes {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no new cell $name in $::env(CHECKPOINT)" }
  lappend boxes [$inst getBBox]
}
set margin [expr {round($::env(MARGIN) * $dbu)}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]

set out [open $::env(BOXES) w]
puts $out "die $x0 $y0 $x1 $y1"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
  if {[$inst getName] in $added} {
    set kind new
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  set bx0 [expr {max([$box xMin], $x0)}]; set by0 [expr {max([$box yMin], $y0)}]
  set bx1 [expr {min([$box xMax], $x1)}]; set by1 [expr {min([$box yMax], $y1)}]
  puts $out "$kind $bx0 $by0 $bx1 $by1"
}
close $out
