# ==========================================================================
# cts_repair.tcl : hold and setup repair on the clock tree
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
bar_cells
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -min

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Hold first at both corners with the scan enable released, so that the
# chains' links are repaired too, then setup in functional mode.
set_placement_padding -global -left 1 -right 1
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -max_passes 8
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
save_stage $::env(STAGE_OUTPUT)
