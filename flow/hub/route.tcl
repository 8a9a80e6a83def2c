# ==========================================================================
# route.tcl : detailed routing up to M7 and filler cells
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# --------------------------------------------------------------------------
# Filler cells
# --------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage $::env(STAGE_OUTPUT)
