# ==========================================================================
# stage_report.tcl : slack, area and cell figures of a stage
# ==========================================================================

proc report_stage {stage} {
  set reports $::env(STAGE_REPORTS)
  file mkdir $reports

  # Paths
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -corner slow > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -corner fast > $reports/${stage}_hold.rpt
  report_clock_latency -scenes slow > $reports/${stage}_latency.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  # Slack
  foreach corner {slow fast} {
    foreach side {max min} {
      puts [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" \
        $stage $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::worst_slack -$side -corner $corner] \
        [sta::total_negative_slack -$side -corner $corner]]
    }
  }

  # Area and cells
  report_design_area
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  puts [format "%s cells %d, SLVT %d (%.1f%%)" $stage $cells $slvt [expr {100.0 * $slvt / $cells}]]
}
