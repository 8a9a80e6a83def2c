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
# links are repaired too. Cells already placed stay put after global
# route, so only new and resized cells move and only their nets are routed
# again.
set placed {}
if {$routed} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
}

set_placement_padding -global -left 1 -right 1
if {$kind eq "hold"} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin [expr {$routed ? 5 : 10}] -max_buffer_percent 30
  set_case_analysis 0 [get_ports scan_en]
} else {
  repair_timing -setup -setup_margin [expr {$routed ? 0 : 10}] -max_passes 8
}

# A resized cell may have grown into its neighbour, so it stays free.
foreach {inst master} $placed {
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst master} $placed {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0

# A new cell can still be left on a locked one (DPL-0033 in the trial of
# run P8's views), so legalisation then runs again with every cell free but
# the clock tree's, whose moves would change the skew that repair saw.
if {[catch {check_placement -verbose} message]} {
  puts "placement with the old cells locked failed ($message); legalising every cell but the tree"
  set tree {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"
        && [regexp {^(clkbuf|clkload|clk_core_delay|clktrunk)} [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend tree $inst
    }
  }
  detailed_placement
  foreach inst $tree {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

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
