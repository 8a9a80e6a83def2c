# ==========================================================================
# place.tcl : port buffers, repair and detailed placement of the top
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
read_constraints $::env(SDC_FUNC)
bar_cells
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
# Setup repair
# --------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_passes 8

# --------------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------------
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
save_stage $::env(STAGE_OUTPUT)
