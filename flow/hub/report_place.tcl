# ==========================================================================
# report_place.tcl : placed timing, utilization and macro checks
# ==========================================================================

source flow/hub/views.tcl
read_db build/hub/3_place.odb
read_sdc $hub_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Path groups
# --------------------------------------------------------------------------
set srams [get_cells -filter "ref_name == fakeram_256x64"]
group_path -name partition_to_slice -through [get_pins u_port*/rx_*]
group_path -name slice_to_partition -through [get_pins u_port*/tx_*]
group_path -name sram_read -through [get_pins -of_objects $srams -filter "direction == output"]
group_path -name sram_write -to [get_pins -of_objects $srams -filter "direction == input"]
group_path -name pcs -through [get_pins u_port*/pcs_*]
group_path -name ahb -through [get_ports ahb_*]

# --------------------------------------------------------------------------
# Timing at the slow corner
# --------------------------------------------------------------------------
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach group {partition_to_slice slice_to_partition sram_read sram_write pcs ahb CLK_CORE CLK_D2 CLK_D4 HCLK} {
  puts "\n==== $group: worst setup endpoints"
  report_checks -path_delay max -path_group $group -group_path_count 5 -format end
  report_checks -path_delay max -path_group $group -fields {fanout cap slew} -digits 1
}
puts "\n==== worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_properties

# --------------------------------------------------------------------------
# Utilization and threshold mix
# --------------------------------------------------------------------------
report_design_area
set cell_area 0
set cells 0
set slvt 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set dbu [$block getDbUnitsPerMicron]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
puts [format "Standard cells          %8d" $cells]
puts [format "Cell area               %10.1f um2" [expr { $cell_area / $dbu / $dbu }]]
puts [format "Macro area              %10.1f um2" [expr { $macro_area / $dbu / $dbu }]]
puts [format "Core area               %10.1f um2" [expr { $core_area / $dbu / $dbu }]]
puts [format "Row area                %10.1f um2" [expr { $row_area / $dbu / $dbu }]]
puts [format "Utilization of rows     %8.1f %%" [expr { 100.0 * $cell_area / $row_area }]]
puts [format "SLVT share              %8.1f %%" [expr { 100.0 * $slvt / $cells }]]

# --------------------------------------------------------------------------
# Macros and channels
# --------------------------------------------------------------------------
source flow/hub/macro_check.tcl
check_macros 12.0
check_placement -verbose
