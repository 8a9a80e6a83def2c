# ==========================================================================
# place.tcl : global placement, repair and legalisation of the top
# ==========================================================================

source flow/hub/views.tcl
read_db build/hub/2_5_scan_swap.odb
read_sdc $hub_sdc
source $platform_dir/setRC.tcl

# DFFHQx4 has no scan twin; the rest is the platform's list
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
global_placement -density 0.60 -pad_left 1 -pad_right 1

# --------------------------------------------------------------------------
# Port buffers and electrical repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
report_design_area

# --------------------------------------------------------------------------
# Legalisation
# --------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

write_db build/hub/3_place.odb
