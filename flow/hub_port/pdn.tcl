# ==========================================================================
# pdn.tcl : partition power grid, M1 rails to M5 straps
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl

open_stage $::env(STAGE_INPUT)

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------
# M1 and M2 follow the rails, and M5 strap pairs every 5.4 um carry the
# supply pins that the top reaches from M6. Nothing goes above M5.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# The rails end on the die's east and west edges, where pdngen also makes
# M1 and M2 pin shapes. The supply pins are rebuilt from the M5 straps alone.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage $::env(STAGE_OUTPUT)
