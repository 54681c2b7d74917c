# Read-back of a hand-off LEF (openroad): the macro, its size against the level's DEF
# and its pins. With BUMPS, every bump feed point must lie on a supply pin of its net.
source flow/common/platform.tcl

set lef $::env(LEF)
set def $::env(DEF)
set name $::env(MACRO)

proc fail {message} {
  puts "FAIL LEF $::name: $message"
  exit 1
}

foreach file [list $lef $def] {
  if {![file isfile $file]} { fail "missing input $file" }
}
read_lef $tech_lef
if {[catch {read_lef $lef} result]} { fail "$lef: $result" }
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} { fail "$lef holds no macro $name" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Die area from the DEF header
set channel [open $def]
set units ""
set die {}
while {[gets $channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $channel
if {$units eq "" || ![llength $die]} { fail "no UNITS or DIEAREA in the header of $def" }
lassign $die x0 y0 x1 y1
set die_width [expr {($x1 - $x0) / double($units)}]
set die_height [expr {($y1 - $y0) / double($units)}]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Pins
set signals 0
set supplies {}
foreach term [$master getMTerms] {
  set type [$term getSigType]
  if {$type in {POWER GROUND}} {
    set layers {}
    set shapes 0
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
        incr shapes
      }
    }
    dict set supplies [$term getName] [list $type [dict keys $layers] $shapes]
  } else {
    incr signals
  }
}

puts [format "LEF %s: macro %s, class %s, %.3f x %.3f um (DEF die %.3f x %.3f um), %d signal pins" \
  [file tail $lef] $name [$master getType] $width $height $die_width $die_height $signals]
dict for {supply found} $supplies {
  lassign $found type layers shapes
  puts "  supply pin $supply: $type, $shapes shapes on [join $layers {, }]"
}

set problems {}
if {abs($width - $die_width) > 0.5 / $units || abs($height - $die_height) > 0.5 / $units} {
  lappend problems "size differs from the DEF's die area"
}
if {$signals == 0} {
  lappend problems "no signal pins"
}
foreach supply [split $::env(SUPPLIES) ,] {
  if {![dict exists $supplies $supply]} { lappend problems "no supply pin $supply" }
}

# Bump feed points (rfc_top.bumps.toml), each on a pin shape of its own net and layer
if {[info exists ::env(BUMPS)]} {
  set channel [open $::env(BUMPS)]
  set net ""
  set points 0
  set off {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\[power\]$} $line] || [regexp {^\]$} $line]} {
      continue
    } elseif {[regexp {^sources\.(\w+) = \[$} $line -> net]} {
      continue
    } elseif {![regexp {^\s*\["(\w+)", ([-\d.]+), ([-\d.]+)\],$} $line -> layer x y] || $net eq ""} {
      fail "unparsed line in $::env(BUMPS): $line"
    }
    incr points
    set term [$master findMTerm $net]
    set covered 0
    if {$term ne "NULL"} {
      set point_x [expr {round($x * $dbu)}]
      set point_y [expr {round($y * $dbu)}]
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $point_x && $point_x <= [$box xMax] \
                && [$box yMin] <= $point_y && $point_y <= [$box yMax]} {
            set covered 1
          }
        }
      }
    }
    if {!$covered} { lappend off "$net $layer $x $y" }
  }
  close $channel
  puts "  bump feed points: $points, [expr {$points - [llength $off]}] on a supply pin of their net"
  if {$points == 0} { lappend problems "no bump feed points in $::env(BUMPS)" }
  if {[llength $off]} { lappend problems "[llength $off] bump feed points off their supply pins, first [lindex $off 0]" }
}

if {[llength $problems]} {
  fail [join $problems "; "]
}
puts "PASS LEF $name"
