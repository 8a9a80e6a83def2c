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
# Signals use M2 to M7 and clocks M5 to M7. Over the partitions, whose
# abstract blocks M1 to M5, only M6 and M7 remain. The tree is estimated on
# M5, and run T4's trunk, free to take any layer, ran 13% of its length on
# M2 and M3, whose narrow wires have twice M5's resistance a micron, and
# 31% on M6 and M7, which have two thirds of it.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 \
  -congestion_report_file $reports/congestion.rpt -verbose

# --------------------------------------------------------------------------
# Design repair
# --------------------------------------------------------------------------
# Slew and capacitance are repaired here. Hold and setup follow in
# sessions of one corner each (repair.tcl). Extraction read up to 12%
# more slew than the estimate on a 72-pin placement buffer net (run F1:
# 0.3244 ns), so the slew margin is 20%.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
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
