# ==========================================================================
# abstract.tcl : partition LEF and timing view for one corner
# ==========================================================================

# Run once per corner, each in its own session: with both corners loaded,
# the fast view would get the slow clock-to-output and hide hold misses.
set corner $::env(ABSTRACT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

if { $corner == "slow" } {
  set process SS
} elseif { $corner == "fast" } {
  set process FF
} else {
  error "ABSTRACT_CORNER must be slow or fast"
}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}

read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# A driving cell on a clock port would add its delay to every arc
set_drive 0 [get_ports {clk_core clk_d2 clk_d4}]

file mkdir build/hub/abstract
write_timing_model -cell_name hub_port -library_name hub_port_$corner \
  build/hub/abstract/hub_port_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers build/hub/abstract/hub_port.lef
}
