# ==========================================================================
# trunk_route.tcl : the partitions' clock trunk on M6 and M7
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Partition clock trunk
# --------------------------------------------------------------------------
# The trunk that cts.tcl builds along the partitions' north edge (the
# clktrunk_* nets) is routed again alone, with M6 and M7 as its only
# layers, over the guides of the previous stage. Other nets keep their
# guides. In run R1 the full routing took the trunk's 339 um root net
# over M2 to M4 in a staircase: 0.40 ns of slew at the half buffers at SS
# and the partition pins 325 to 403 ps after clk_core. Routed alone on
# R1's tree database, the root net runs straight on M6, the half buffers
# see 128 ps and the eight pins arrive within 1 ps of each other at about
# 268 ps. The trunk is seven nets and about 1 mm of M6, so its share of
# the track capacity, which this routing does not see, is negligible.
# Design repair follows in a session of its own, since repair_design
# crashed after this routing in the same session (trial T7).
set trunk {}
foreach net [$block getNets] {
  if {[string match clktrunk_*_net [$net getName]]} {
    lappend trunk [$net getName]
  }
}
if {[llength $trunk] != 7} {
  error "expected the clock trunk's 7 nets, found [llength $trunk]: $trunk"
}
set_routing_layers -signal M6-M7 -clock M6-M7
set_nets_to_route $trunk
global_route -verbose

# Every later stage routes with the full layer range, which the database
# keeps.
set_routing_layers -signal M2-M7 -clock M5-M7

foreach name $trunk {
  set layers {}
  foreach guide [[$block findNet $name] getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts "trunk guides $name: $layers"
  if {![dict exists $layers M6]} {
    error "trunk net $name has no guide on M6"
  }
}

save_stage $::env(STAGE_OUTPUT)
