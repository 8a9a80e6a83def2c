# ==========================================================================
# route.tcl : detailed routing and antenna check
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl
source [file join [file dirname [info script]] stage_report.tcl]

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set reports $::env(STAGE_REPORTS)
file mkdir $reports

if {![grt::have_routes]} {
  error "no global routes in $::env(STAGE_INPUT)"
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route \
  -droute_end_iter 64 -verbose 1 \
  -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 \
  -output_maze $reports/route_maze.log

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# The platform's LEF has no antenna rules, so the check finds nothing to
# repair. It runs to show that the routed wires break none.
check_antennas -report_file $reports/route_antennas.rpt

if {![design_is_routed]} {
  error "the design has unrouted nets"
}

estimate_parasitics -global_routing
report_stage route
save_stage $::env(STAGE_OUTPUT)
