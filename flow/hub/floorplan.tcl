# ==========================================================================
# floorplan.tcl : die, core rows and routing tracks of the top
# ==========================================================================

source flow/hub/views.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $hub_port_lef

if { [info exists ::env(HUB_NETLIST)] } {
  read_verilog $::env(HUB_NETLIST)
} else {
  read_verilog build/hub/orfs/results/asap7/hub/base/1_2_yosys.v
}
link_design hub
read_sdc $hub_sdc

# --------------------------------------------------------------------------
# Die size from the partition row
# --------------------------------------------------------------------------
# Slots of 47 x 1.728 um keep every partition on the M3, M5 and M7 tracks
# and on the site grid. The end channels of 6 x 1.728 um keep the first
# partition on the same tracks.
set partition [[ord::get_db] findMaster hub_port]
set port_width [ord::dbu_to_microns [$partition getWidth]]
set slot_pitch 81.216
set end_channel 10.368
set die_width [expr { 2 * $end_channel + 7 * $slot_pitch + $port_width }]

# 700 rows of 0.27 um. The core stops two rows short of the south and
# north edges, so that the outer rails stay inside the die and get vias.
set die_height 189.0
set core_inset 0.54

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr { $die_height - $core_inset }]] \
  -site asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

# Synthesis buffers go; repair sizes the nets from placement
remove_buffers

write_db build/hub/2_1_floorplan.odb
