# ==========================================================================
# place.tcl : port buffers, design repair and detailed placement
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl

open_stage $::env(STAGE_INPUT)
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Port buffers and design repair
# --------------------------------------------------------------------------
# Buffering skips ports and nets held by case analysis, so the test enables
# are released while the design is repaired.
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# --------------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set reports $::env(STAGE_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -corner slow > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -corner fast > $reports/place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

save_stage $::env(STAGE_OUTPUT)
