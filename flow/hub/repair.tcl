# ==========================================================================
# repair.tcl : hold or setup repair with one corner loaded
# ==========================================================================
# With both corners in one session, a divided clock takes the slow corner's
# latency up to its divider at the fast one too, so the partitions' CLK_D2
# and CLK_D4 pins looked 100 ps late at FF and hold repair put 12,790
# buffers on paths that sign-off, one corner at a time, finds clean. Hold
# is therefore repaired with the fast corner alone and setup with the slow
# one alone (TOP_CORNER).
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
bar_cells
set_wire_rc -clock -layer M5

set kind   $::env(REPAIR_KIND)
set routed [expr {$::env(REPAIR_PARASITICS) eq "global_routing"}]
if {$routed} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Hold is repaired with the scan enable released, so that the chains'
# links are repaired too. Legalisation leaves every cell free. With the
# old cells locked, the trial on run P8's views twice left a new or resized
# cell on a locked one (DPL-0033), and its fallback ended setup repair at
# -86 ps where the free legalisation, moving no cell more than 1.2 um, kept
# the repair's -6.6 ps.
if {$routed} {
  global_route -start_incremental
}

set_placement_padding -global -left 1 -right 1
# Routing and the setup repair after this stage cost hold up to 20 ps
# against global-route estimates (run F1: -4.9 ps at FF on direct scan
# hops from a 15 ps margin, with no cell for the Vt ECO to swap), so
# global-route repair keeps 25 ps.
if {$kind eq "hold"} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin [expr {$routed ? 25 : 10}] -max_buffer_percent 30
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Buffer removal, gate cloning and pin swaps are skipped. Buffer removal
  # leaves the database's instance table so that filler placement, 10 s
  # before this stage in the trial on run P8's views, had not ended after
  # 45 minutes. Without the three, the global-route stage ended at -1.6 ps
  # instead of -6.6 ps.
  repair_timing -setup -setup_margin [expr {$routed ? 0 : 10}] -max_passes 8 \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
}

# Slew is repaired again at this session's corner, since hold buffers and
# resized drivers change the loads. In run R1 a scan-enable net of 61 pins
# had 283 ps of slew on the global-route estimate at FF and 350 ps after
# extraction (24% more), over the 320 ps limit; in run R3 a 25% margin
# still left 0.348 ns at FF, so the margin is 40% (global_route.tcl).
# The test enables are released, since design repair skips nets held by
# case analysis (global_route.tcl).
if {$routed} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin 40 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

if {$routed} {
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
save_stage $::env(STAGE_OUTPUT)
