# ==========================================================================
# report.tcl : timing, utilization and macro report of a top stage
# ==========================================================================
source flow/hub/setup.tcl
source flow/hub/macro_check.tcl

open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Clocks are propagated once the tree exists
set ::clock_tree_built [llength [get_cells -quiet clkbuf_*]]
read_constraints $::env(SDC_FUNC)
# Routed estimates once the global route exists, placement ones before
if {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Path groups
# --------------------------------------------------------------------------
set srams [get_cells -filter "ref_name == fakeram_256x64"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && is_clock == 0"]
group_path -name partition_to_slice -through [get_pins u_port*/rx_*]
group_path -name slice_to_partition -through [get_pins u_port*/tx_*]
group_path -name sram_read  -through [get_pins -of_objects $srams -filter "direction == output"]
group_path -name sram_write -to $sram_inputs
group_path -name pcs -through [get_pins u_port*/pcs_*]
group_path -name ahb -through [get_ports ahb_*]

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach group {partition_to_slice slice_to_partition sram_read sram_write pcs ahb CLK_CORE CLK_D2 CLK_D4 HCLK} {
  puts "\n==== $group: worst setup endpoints"
  report_checks -path_delay max -path_group $group -group_path_count 5 -format end -corner slow
  report_checks -path_delay max -path_group $group -fields {fanout cap slew} -digits 1 -corner slow
}
puts "\n==== worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -format end -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$::clock_tree_built} {
  report_clock_skew
  report_clock_min_period
}

# --------------------------------------------------------------------------
# Utilization and threshold mix
# --------------------------------------------------------------------------
report_design_area
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0
set macro_area 0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] \
        || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "standard cells    %8d"        $cells]
puts [format "cell area         %10.1f um2" [expr {$cell_area / $dbu / $dbu}]]
puts [format "macro area        %10.1f um2" [expr {$macro_area / $dbu / $dbu}]]
puts [format "core area         %10.1f um2" [expr {$core_area / $dbu / $dbu}]]
puts [format "row utilization   %8.1f %%"   [expr {100.0 * $cell_area / $row_area}]]
puts [format "core utilization  %8.1f %%"   [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "SLVT share        %8.1f %%"   [expr {100.0 * $slvt / $cells}]]

# --------------------------------------------------------------------------
# Macros and channels
# --------------------------------------------------------------------------
check_macros 12.0
check_placement -verbose
