# ==========================================================================
# partition_insertion.tcl : partition CLK_D4 insertion at one corner
# ==========================================================================
set corner $::env(INSERTION_CORNER)
set views  $::env(INSERTION_VIEWS)

# ==========================================================================
# Libraries
# ==========================================================================
# Output-port timing groups in the kit's views are dropped with a warning
suppress_msg 1212

set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach {group release} $releases {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib*]
  }
}

# ==========================================================================
# Routed partition
# ==========================================================================
read_verilog $views/hub_port.v
link_design hub_port
read_spef $views/hub_port.spef

# The views' own SDC, with the tree built and no source latency on the
# divided clocks, so that a register's arrival is its insertion after the
# clk_d2 or clk_d4 pin.
set ::clock_tree_built 1
read_sdc $views/hub_port_view.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [get_clocks {CLK_D2 CLK_D4}]

# ==========================================================================
# Mean register arrival
# ==========================================================================
# Late and early arrival of the rising edge, each with its derate, averaged
# over every register of the clock.
foreach {clock port} {CLK_D2 clk_d2 CLK_D4 clk_d4} {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    puts "INSERTION $corner $clock none"
    continue
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
  }
  puts [format "INSERTION %s %s %.1f %d" $corner $clock [expr {$sum / (2 * [llength $pins])}] [llength $pins]]
}
