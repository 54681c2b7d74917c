# Chains stitched again once the clock tree is built, so that the flops of one clock
# net (a leaf of the tree, or of a gated branch) follow each other. Before hold repair
# at FF, no link between two flops of one leaf had under 12 ps of hold slack, and 2,041
# links between leaves had less. Leaves keep the order that their flops had in the
# placed chains, and every chain keeps its length and its ports.
proc scan_restitch {chains {first_stages *first_stage*}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Links as stitched: each flop's successor, and the head and tail of each chain
  set heads {}
  array set next {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [scan_driver [[$inst findITerm SI] getNet]]
    if {$driver ne "NULL" && [string match SDFH* [[$driver getMaster] getName]]} {
      set next([$driver getName]) $inst
    } else {
      lappend heads $inst
    }
  }

  dict for {clock bits} $chains {
    set order {}
    set lengths {}
    set entry {}
    set exit {}
    foreach bit $bits {
      set port_net [scan_port_net "scan_in\[$bit\]"]
      set head {}
      foreach inst $heads {
        set net [[$inst findITerm SI] getNet]
        set buffer [scan_driver $net]
        if {$net eq $port_net || ($buffer ne "NULL" && [[$buffer findITerm A] getNet] eq $port_net)} {
          set head $inst
        }
      }
      if {$head eq ""} {
        error "Scan restitch: no chain starts at scan_in\[$bit\]"
      }
      dict set entry $bit [[$head findITerm SI] getNet]
      set inst $head
      set count 0
      while {1} {
        lappend order $inst
        incr count
        set name [$inst getName]
        if {![info exists next($name)]} break
        set inst $next($name)
      }
      lappend lengths $count

      # The chain's exit: the scan_out port, or its buffer's input
      set port [$block findBTerm "scan_out\[$bit\]"]
      set buffer [scan_driver [$port getNet]]
      if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]]} {
        set load [$buffer findITerm A]
      } else {
        set load $port
      }
      if {[$load getNet] ne [[$inst findITerm QN] getNet]} {
        error "Scan restitch: chain $bit does not end at scan_out\[$bit\]"
      }
      dict set exit $bit $load
    }

    # Groups by clock net, in the order of their flops' mean rank in the old chains
    array unset members
    array unset rank_sum
    set rank 0
    set leaf_changes_before 0
    set previous_net {}
    foreach inst $order {
      set net [[[$inst findITerm CLK] getNet] getName]
      lappend members($net) $inst
      set rank_sum($net) [expr {[info exists rank_sum($net)] ? $rank_sum($net) + $rank : $rank}]
      if {$previous_net ne "" && $net ne $previous_net} {
        incr leaf_changes_before
      }
      set previous_net $net
      incr rank
    }
    set groups {}
    foreach net [array names members] {
      lappend groups [list $net [expr {double($rank_sum($net)) / [llength $members($net)]}]]
    }
    set sequence {}
    foreach group [lsort -real -index 1 $groups] {
      lappend sequence {*}$members([lindex $group 0])
    }

    # Chains cut from the sequence at their old lengths, exits first set free
    dict for {bit load} $exit {
      $load disconnect
    }
    set start 0
    set leaf_changes 0
    foreach bit $bits length $lengths {
      set chain [lrange $sequence $start [expr {$start + $length - 1}]]
      incr start $length
      if {[string match $first_stages [[lindex $chain end] getName]]} {
        set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
      }
      set previous [dict get $entry $bit]
      set wire 0
      set last {}
      set previous_net {}
      foreach flop $chain {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        lassign [$flop getLocation] x y
        if {[llength $last]} {
          set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
        set net [[$flop findITerm CLK] getNet]
        if {$previous_net ne "" && $net ne $previous_net} {
          incr leaf_changes
        }
        set previous_net $net
      }
      [dict get $exit $bit] connect $previous
      puts [format "Scan restitch: chain %d on %s, %d flops, %.0f um from flop to flop" \
        $bit $clock [llength $chain] [expr {double($wire) / $dbu}]]
    }
    puts "Scan restitch: links between clock nets on $clock, $leaf_changes_before before, $leaf_changes after"
  }
}
