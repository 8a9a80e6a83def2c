# ==========================================================================
# global_route.tcl : the clock trunk on M6 and M7, and repair on routed
# estimates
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
# Partition clock trunk
# --------------------------------------------------------------------------
# The trunk that cts.tcl builds along the partitions' north edge (the
# clktrunk_* nets) is routed again alone, with M6 and M7 as its only
# layers, over the guides of the previous stage. Other nets keep their
# guides. In run R1 the full routing took the trunk's 339 um root net
# over M2 to M4 in a staircase: 0.40 ns of slew at the half buffers at SS
# and the partition pins 325 to 403 ps after clk_core. Routed alone on
# R1's tree database, the root net runs straight on M6, the half buffers
# see 128 ps and the eight pins arrive within 1 ps of each other at about
# 268 ps. The trunk is seven nets and about 1 mm of M6, so its share of
# the track capacity, which this routing does not see, is negligible.
set trunk {}
foreach net [$block getNets] {
  if {[string match clktrunk_*_net [$net getName]]} {
    lappend trunk [$net getName]
  }
}
if {[llength $trunk] != 7} {
  error "expected the clock trunk's 7 nets, found [llength $trunk]: $trunk"
}
set_routing_layers -signal M6-M7 -clock M6-M7
set_nets_to_route $trunk
global_route -verbose

# Every later stage routes with the full layer range, which the database
# keeps.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

foreach name $trunk {
  set layers {}
  foreach guide [[$block findNet $name] getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts "trunk guides $name: $layers"
  if {![dict exists $layers M6]} {
    error "trunk net $name has no guide on M6"
  }
}

# --------------------------------------------------------------------------
# Design repair
# --------------------------------------------------------------------------
# Slew and capacitance are repaired here. Hold and setup follow in
# sessions of one corner each (repair.tcl), which repair slew again.
# Extraction read 24% more slew than the estimate on a 61-pin scan-enable
# net (run R1: 283 ps estimated, 350 ps extracted, at FF), so the slew
# margin is 25%.
estimate_parasitics -global_routing
foreach pin {clktrunk_half0/A clktrunk_half1/A} {
  puts [format "trunk %s: slew %.1f ps" $pin [get_property [get_pins $pin] slew_max]]
}
foreach port {0 1 2 3 4 5 6 7} {
  puts [format "u_port%d/clk_core: arrival %.1f ps" $port \
    [get_property [get_pins u_port$port/clk_core] arrival_max_rise]]
}
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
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
