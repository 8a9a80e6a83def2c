# ==========================================================================
# image.tcl : layout picture of the top
# ==========================================================================
source flow/hub/setup.tcl

read_db $::env(STAGE_INPUT)
set def [file rootname $::env(STAGE_OUTPUT)].def
write_def $def

set lefs [list $::env(TECH_LEF)]
foreach vt {L R SL} {
  lappend lefs $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef $::env(PARTITION_LEF)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

exec klayout -zz -r flow/hub/image.py \
  -rd def_file=$def -rd png=[file normalize $::env(STAGE_OUTPUT)] -rd lefs=[join $lefs] \
  -rd routed=$routed
file delete $def
puts "saved $::env(STAGE_OUTPUT)"
