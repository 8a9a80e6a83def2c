# ==========================================================================
# views.tcl : libraries and macro views for the top's stages
# ==========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# Partition abstract from the placed partition, or an override
if { [info exists ::env(HUB_PORT_LEF)] } {
  set hub_port_lef $::env(HUB_PORT_LEF)
  set hub_port_lib $::env(HUB_PORT_LIB)
} else {
  set hub_port_lef build/hub/abstract/hub_port.lef
  set hub_port_lib build/hub/abstract/hub_port_slow.lib
}

# Slow corner: SS, 0.63 V, 100 C
source $platform_dir/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $hub_port_lib

if { [info exists ::env(HUB_SDC)] } {
  set hub_sdc $::env(HUB_SDC)
} else {
  set hub_sdc sdc/hub.sdc
}

set_thread_count 4
