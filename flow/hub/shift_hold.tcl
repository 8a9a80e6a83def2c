# ==========================================================================
# shift_hold.tcl : hold and removal repair in scan shift
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
bar_cells
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -global_routing

report_worst_slack -min
report_tns -min

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Shift times the AHB-Lite inputs, hresetn and scan_in from the mean
# CLK_CORE arrival with no minimum delay, while the registers behind the
# HCLK mux and the top's delayed register tree capture up to 580 ps later.
# The functional repair does not see these paths. Legalisation leaves
# every cell free, as in repair.tcl. Routing took up to 14 ps from the
# read-data hops of an 8 ps margin (run F1: -5.7 ps at FF), so 20 ps are
# kept.
#
# In run R3 this stage ended at +19.4 ps at FF on global-route estimates,
# and the ECO stage's session on the routed database read -17.2 ps, 36.6 ps
# less, on irq_level into the HCLK synchronizer, where no cell was left to
# slow. Every shift hold miss of R3, in sign-off at FF and in flat timing
# at SS and FF, captured at a register behind the HCLK root multiplexer,
# whose test path runs through 19 delay buffers. Those registers' clock
# pins get hclk_extra of hold uncertainty more in this session alone, and
# the stage runs once at each corner (TOP_CORNER), the fast one last. A margin of 40 ps on
# every endpoint (trial T12) found 12,489 endpoints to repair at FF,
# against 183 at 20 ps.
set hclk_extra 30.0
set hold_uncertainty 10.0
set behind {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver ne "" && [string match *hclk_root* [get_full_name [get_cells -of_objects $driver]]]} {
    lappend behind $pin
  }
}
if {![llength $behind]} {
  error "no register clock pin found on the HCLK root's tree (*hclk_root*)"
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $hclk_extra}] $behind
puts [format "HCLK tree: %d register clock pins with %.1f ps more hold uncertainty" [llength $behind] $hclk_extra]
report_worst_slack -min
report_tns -min
# Slew is repaired first, so that the hold repair sees its buffers: in run
# R4's slow-corner stage, slew repair after the hold repair put 11 buffers
# on 8 nets, and the scan hop from partition 3 into u_ahb.request_toggle,
# at +43.9 ps or more before them, ended at -35.9 ps with the HCLK
# registers' extra uncertainty (-5.9 ps without).
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 10
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 20 -max_buffer_percent 10

detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -min
report_tns -min
report_design_area
save_stage $::env(STAGE_OUTPUT)
