# Reports shared by the OpenROAD stages, which must leave the design and its constraints alone

# Clock latency and skew at each corner, appended to a report
proc report_clock_corners {report corners} {
  foreach corner $corners {
    report_clock_latency -scenes $corner >> $report
    report_clock_skew -setup -scenes $corner >> $report
    report_clock_skew -hold -scenes $corner >> $report
  }
}

# A stage's timing report: worst slacks and TNS, each corner's ends and the worst setup
# path in full. Flags add sections:
#   -log_slack   each corner's worst setup and hold slack in the log as well
#   -clocks      clock latency and skew at each corner
#   -hold_path   the worst hold path in full
#   -skew        setup skew at SS and hold skew at FF
#   -electrical  slew, capacitance and fanout violators
proc report_stage_timing {report corners args} {
  sta::parse_key_args report_stage_timing args keys {} flags {-log_slack -clocks -hold_path -skew -electrical}
  sta::check_argc_eq0 report_stage_timing $args

  report_worst_slack -max > $report
  report_tns >> $report
  report_worst_slack -min >> $report
  foreach corner $corners {
    if {[info exists flags(-log_slack)]} {
      report_checks -path_delay max -scenes $corner -format slack_only
      report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_checks -path_delay max -scenes $corner -format end -group_path_count 10 >> $report
    report_checks -path_delay min -scenes $corner -format end -group_path_count 10 >> $report
    if {[info exists flags(-clocks)]} {
      report_clock_corners $report $corner
    }
  }

  report_checks -path_delay max -fields {fanout capacitance slew} >> $report
  if {[info exists flags(-hold_path)]} {
    report_checks -path_delay min -fields {fanout capacitance slew} >> $report
  }
  if {[info exists flags(-skew)]} {
    report_clock_skew -setup -scenes ss >> $report
    report_clock_skew -hold -scenes ff >> $report
  }
  if {[info exists flags(-electrical)]} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  }
}

# Before and after an ECO: the worst slacks, TNS and electrical violators, in the log
proc report_state {title} {
  puts "== $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# A net's pins, sorted, as instance/pin and port names, to find the nets an ECO changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
