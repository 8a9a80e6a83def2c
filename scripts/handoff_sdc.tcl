# ==========================================================================
# handoff_sdc.tcl : one level's constraints of one mode, resolved
# ==========================================================================
set level $::env(HANDOFF_LEVEL)
set mode  $::env(HANDOFF_MODE)
set out   $::env(HANDOFF_DIR)

# --------------------------------------------------------------------------
# Libraries at SS
# --------------------------------------------------------------------------
# Output-port timing groups in the kit's views are dropped with a warning
suppress_msg 1212

set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach {group release} $releases {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release.lib*]
  }
}
read_liberty $libraries/fakeram_256x64.lib
if {$level eq "hub"} {
  read_liberty $::env(HANDOFF_PARTITION_LIB)
}

# --------------------------------------------------------------------------
# Routed netlist and parasitics
# --------------------------------------------------------------------------
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# --------------------------------------------------------------------------
# Constraints as sign-off reads them
# --------------------------------------------------------------------------
# The committed SDC counts its port budgets from the clock arrival of this
# layout. Written out, they become plain delays against reference pins,
# so the file needs no helper procedures. The top's PCS figures are the
# SS ones.
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) SS
read_sdc sdc/${level}_$mode.sdc

set sdc $out/${level}_$mode.sdc
write_sdc -no_timestamp $sdc
puts "saved $sdc"
