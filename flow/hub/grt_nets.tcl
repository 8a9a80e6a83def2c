# ==========================================================================
# grt_nets.tcl : global routing of every net
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------
# Signals use M2 to M7. Over the partitions, whose abstract blocks M1 to
# M5, only M6 and M7 remain. The clock layer range below does not bind:
# the guides of run R1 put the register tree's nets with two sinks on M2
# and M3 alone (clknet_5_21_0_clk_core_regs), and the partitions' clock
# trunk over 185 um of M2. The trunk is therefore routed again on its own
# in the next stage.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 \
  -congestion_report_file $reports/congestion.rpt -verbose

save_stage $::env(STAGE_OUTPUT)
