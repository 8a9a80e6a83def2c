# ==========================================================================
# route.tcl : detailed routing up to M7
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
save_stage $::env(STAGE_OUTPUT)

# --------------------------------------------------------------------------
# Parasitics for the ECO stages
# --------------------------------------------------------------------------
# Extraction rewrites the routed wires, so it follows the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
