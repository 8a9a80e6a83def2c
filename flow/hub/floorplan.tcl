# ==========================================================================
# floorplan.tcl : die, rows and tracks of the top
# ==========================================================================
source flow/hub/setup.tcl

read_libraries
read_lef $::env(TECH_LEF)
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PARTITION_LEF)
read_verilog $::env(STAGE_INPUT)
link_design hub
read_constraints $::env(SDC_FUNC)

# --------------------------------------------------------------------------
# Die
# --------------------------------------------------------------------------
# Eight slots of 49 x 1.728 um keep every partition on the M3, M5 and M7
# tracks and on the site grid, and end channels of 6 x 1.728 um keep the
# first one there too. The core stops two rows short of the south and north
# edges, so the outer rails and their vias lie inside the die.
set partition   [[ord::get_db] findMaster hub_port]
set port_width  [ord::dbu_to_microns [$partition getWidth]]
set slot_pitch  84.672
set end_channel 10.368
set die_width   [expr {2 * $end_channel + 7 * $slot_pitch + $port_width}]
set die_height  195.48
set core_inset  0.54

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]]
source $::env(MAKE_TRACKS)

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M5-M7

# --------------------------------------------------------------------------
# Netlist clean-up
# --------------------------------------------------------------------------
# Synthesis buffers go, since repair sizes the nets from placement.
remove_buffers
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

report_design_area
save_stage $::env(STAGE_OUTPUT)
