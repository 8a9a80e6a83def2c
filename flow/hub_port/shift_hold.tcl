# ==========================================================================
# shift_hold.tcl : hold repair in scan shift
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl
source [file join [file dirname [info script]] stage_report.tcl]

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Shift counts scan_in and rst_n from the mean CLK_CORE arrival with no
# minimum delay, 30 ps harder than the functional mode that the other
# stages repair, and its paths are timed with every clock at one phase.
# Cells already placed stay where they are, so only the new buffers move.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

repair_timing -hold -hold_margin 15 -max_utilization 75 -max_buffer_percent 5

foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement

report_stage shift
save_stage $::env(STAGE_OUTPUT)
