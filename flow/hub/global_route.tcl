# ==========================================================================
# global_route.tcl : global routing and repair on routed estimates
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
bar_cells
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------
# Signals and clocks use M2 to M7. Over the partitions, whose abstract
# blocks M1 to M5, only M6 and M7 remain.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 \
  -congestion_report_file $reports/congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -max_passes 5

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
save_stage $::env(STAGE_OUTPUT)
