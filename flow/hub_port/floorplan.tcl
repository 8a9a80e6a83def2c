# ==========================================================================
# floorplan.tcl : partition outline, rows, tracks and taps
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl

open_stage $::env(STAGE_INPUT)
read_constraints $::env(SDC_FUNC)

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# The outline is 1,360 sites by 398 rows, on the site and row grid. The
# outer row at the north and south edges holds no cells, so the boundary
# rails and their vias lie inside the outline.
set site       asap7sc7p5t
set site_width 0.054
set row_height 0.270
set sites      1360
set rows       398
set width      [expr {$sites * $site_width}]
set height     [expr {$rows * $row_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$height - $row_height}]]
source $::env(MAKE_TRACKS)

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
set_routing_layers -signal M2-M5 -clock M2-M5

# --------------------------------------------------------------------------
# Netlist clean-up
# --------------------------------------------------------------------------
remove_buffers
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
# The kit allows 30 um from a tap, and 25 um spacing keeps every cell inside.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

report_design_area
save_stage $::env(STAGE_OUTPUT)
