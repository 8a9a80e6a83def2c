# ==========================================================================
# pdn.tcl : top power grid over partitions and SRAMs
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Rails on M1 and M2, M5 straps between the macros, and M6 and M7 straps
# over everything. The top's supply pins are its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.184  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.368 -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays put cuts 34 nm apart, where the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------
# The partitions' supply pins are their M5 straps, reached from the M6
# straps above. The SRAMs' pins are M4 straps, reached from the M5 straps
# that cross them. The grids' halo is half the rows' keep-out of 1.08 um,
# so the core's M5 straps reach past the outer rail of the rows beside a
# macro. With the full keep-out they ended on that rail and gave it no via,
# and the VSS rail north of each partition was fed only from the channels.
define_pdn_grid -macro -cells hub_port -name partition -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M5 M6}

define_pdn_grid -macro -cells fakeram_256x64 -name sram -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage $::env(STAGE_OUTPUT)
