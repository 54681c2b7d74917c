# Scan insertion by odb, at either level. chains maps a clock port to the scan port
# bits of its chains, e.g. {core_clk {0 1 2 3 4 5 6 7}}.

# The clock port behind a register's clock pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [scan_driver $net]
    if {$inst eq "NULL"} break
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The instance driving a net, or NULL
proc scan_driver {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The net on a port, made if the port has none
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan insertion: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Every DFFHQN on a chained clock becomes its SDFH twin, enabled by scan_en. SDFH has
# QN only, as DFFHQN, so the functional logic is unchanged and the chains invert.
proc scan_swap {chains} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    if {![dict exists $chains [scan_clock_port [$inst findITerm CLK]]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "$name.unscanned"
    set flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  global_connect
  puts "Scan: $swapped flops swapped for their scan twins"
}

# Chains stitched by location once the flops are placed. The flops of each clock are
# cut into horizontal bands of equal count, one a chain, north to south. A chain runs
# west along the upper half of its band and back east along the lower half, so both
# its ends lie near the spine edge, where the scan pins are. No chain ends on a
# synchronizer's first stage, whose output must reach only its second stage.
proc scan_stitch {chains {first_stages *first_stage*}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
      error "Scan insertion: [$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    dict lappend flops [scan_clock_port [$inst findITerm CLK]] [list $inst $x $y]
  }

  dict for {clock bits} $chains {
    if {![dict exists $flops $clock]} {
      error "Scan insertion: no scan flop on $clock"
    }
    set members [lsort -integer -decreasing -index 2 [dict get $flops $clock]]
    set count [llength $bits]
    for {set index 0} {$index < $count} {incr index} {
      set band [lrange $members [expr {$index * [llength $members] / $count}] \
        [expr {($index + 1) * [llength $members] / $count - 1}]]
      set half [expr {[llength $band] / 2}]
      set chain [concat \
        [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -index 1 [lrange $band $half end]]]
      if {[string match $first_stages [[lindex $chain end 0] getName]]} {
        set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
      }

      # Scan in, flop to flop from QN to SI, last QN to scan out
      set bit [lindex $bits $index]
      set previous [scan_port_net "scan_in\[$bit\]"]
      set length 0
      set last {}
      foreach entry $chain {
        lassign $entry flop x y
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$flop getName].scan_out"]
        }
        set previous [$output getNet]
        if {[llength $last]} {
          set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
      }

      # The RTL ties scan_out low. The tie gives way to the last QN, behind the port's
      # buffer where there is one.
      set port [$block findBTerm "scan_out\[$bit\]"]
      set buffer [scan_driver [$port getNet]]
      if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]]} {
        set load [$buffer findITerm A]
      } else {
        set load $port
      }
      set tie_net [$load getNet]
      $load disconnect
      $load connect $previous
      set tie [scan_driver $tie_net]
      if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]
          && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
      puts [format "Scan: chain %d on %s, %d flops, %.0f um from flop to flop" \
        $bit $clock [llength $chain] [expr {double($length) / $dbu}]]
    }
  }
}
