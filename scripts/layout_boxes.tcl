# Boxes of a checkpoint for layout_picture.py, one per line: KIND XMIN YMIN XMAX YMAX in database units
# openroad -no_init -exit with env CHECKPOINT (the .odb) and BOXES (the output file)
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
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
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
