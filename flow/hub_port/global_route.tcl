# ==========================================================================
# global_route.tcl : global routing and repair on routed parasitics
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl
source [file join [file dirname [info script]] stage_report.tcl]

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------
# Signals use M2 to M5 and clocks M4 and M5, where the tree was estimated.
# Nothing is routed above M5, which carries the supply pins.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.15

# The tree builder gives the root net of every gated branch double
# spacing. They are routed at normal spacing to leave more tracks in the
# transmit FIFO's corner, the most crowded part of the partition.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
global_route -congestion_iterations 50 -congestion_report_iter_step 10 \
  -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Each repair moves cells, so the nets it touches are routed again
# incrementally after detailed placement.
# Both test enables are released, so that repair_design also buffers the
# scan_mode net to the clock gates' SE pins. Hold keeps 8 ps for the
# difference between these estimates and extraction, and for the top's
# flat timing. A margin of 15 ps put 3,134 endpoints under repair.
unset_case_analysis [get_ports {scan_mode scan_en}]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -max_utilization 75
repair_timing -hold -hold_margin 8 -max_utilization 75 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -global_routing

report_stage grt
save_stage $::env(STAGE_OUTPUT)
