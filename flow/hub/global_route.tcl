# ==========================================================================
# global_route.tcl : design repair on global-route estimates
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
bar_cells
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Design repair
# --------------------------------------------------------------------------
# Slew and capacitance are repaired here. Hold and setup follow in
# sessions of one corner each (repair.tcl), which repair slew again.
# Extraction read 24% more slew than the estimate on a 61-pin scan-enable
# net (run R1: 283 ps estimated, 350 ps extracted, at FF). Run R3 repaired
# with a 25% margin, to 240 ps, and sign-off still found 0.3256 ns at SS
# and 0.348 ns at FF on the scan-enable repeater chain of slices 1 and 2
# (BUFx24 repeaters of 62 to 69 loads, each repeater's input slew adding
# to the next), 36% to 45% over the estimate. The margin is therefore 40%,
# to 192 ps.
estimate_parasitics -global_routing
foreach pin {clktrunk_half0/A clktrunk_half1/A} {
  puts [format "trunk %s: slew %.1f ps" $pin [get_property [get_pins $pin] slew_max]]
}
foreach port {0 1 2 3 4 5 6 7} {
  puts [format "u_port%d/clk_core: arrival %.1f ps" $port \
    [get_property [get_pins u_port$port/clk_core] arrival_max_rise]]
}
# Design repair skips nets held by case analysis, so the test enables are
# released while it runs, as at placement. With scan_en held, the repeater
# chains of the scan enable went unrepaired: on run R4's global-route
# database a scan-enable pin of slice 1 read 242 ps at FF against the
# 192 ps aim, and 365 ps after routing; released, repair found 65 slew
# violations and took that pin to 147 ps with 63 buffers.
global_route -start_incremental
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 40 -cap_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_en}]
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
