# ==========================================================================
# image.tcl : layout picture of the placed partition
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl

read_db $::env(STAGE_INPUT)
set def [file rootname $::env(STAGE_OUTPUT)].def
write_def $def

set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -zz -r [file join [file dirname [info script]] image.py] \
  -rd def_file=$def -rd png=[file normalize $::env(STAGE_OUTPUT)] -rd lefs=$lefs
puts "saved $::env(STAGE_OUTPUT)"
