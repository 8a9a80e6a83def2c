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
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Shift counts scan_in and rst_n from the mean CLK_CORE arrival with no
# minimum delay, 30 ps harder than the functional mode that the other
# stages repair, and its paths are timed with every clock at one phase.
# It runs on global-route parasitics, after the functional repair, whose
# rebuffering of rst_n took 25 ps from one shift path. Cells already placed
# stay where they are, so only the new buffers move, and only their nets
# are routed again.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.15
global_route -start_incremental
repair_timing -hold -hold_margin 8 -max_utilization 75 -max_buffer_percent 5

foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

report_stage shift
save_stage $::env(STAGE_OUTPUT)
