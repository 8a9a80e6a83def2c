# ==========================================================================
# global_place.tcl : global placement and scan chains by slot
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
read_constraints $::env(SDC_FUNC)
bar_cells
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Slot k's chain leaves partition k's last chain on its north edge, runs
# through the top's flops in that slot and ends at scan_out[k] on the north
# edge. A flop belongs to the slot whose span, channels split at their
# middle, holds its x. Within a slot the flops go tree by tree and clock
# gate branch by branch (flow/common/scan.tcl), with a lockup latch where
# the chain changes tree. The hop from the partition needs none, because the
# partition's registers sit behind the top's clock pin on the partition and
# its tree, so they launch later than any top register captures.
source $::env(FLOW_COMMON)/scan.tcl

set slot_pitch 84.672
set slot_edge  4.752

set slots {}
foreach inst [scan::flops] {
  set slot [expr {int(([lindex [scan::location $inst] 0] - $slot_edge) / $slot_pitch)}]
  set slot [expr {max(0, min(7, $slot))}]
  dict lappend slots $slot $inst
}

# Every chain ends on the CLK_CORE tree, so that no scan output is launched
# by HCLK. The other trees come first, each entered once.
set trees {}
foreach inst [scan::flops] {
  set tree [scan::tree_of [scan::clock_net $inst]]
  if {$tree ni $trees && $tree ne "clk_core"} {
    lappend trees $tree
  }
}
lappend trees clk_core

for {set k 0} {$k < 8} {incr k} {
  set order [scan::order_by_branch [dict get $slots $k] $trees 20.0]

  # The port's net from the partition's last chain becomes the first link.
  # The old net keeps the port's name after the port leaves it, and
  # write_verilog then joins the two, so it is renamed first.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set head [$scan_out getNet]
  $head rename "u_port${k}_scan_out"
  $scan_out disconnect
  lassign [scan::stitch $head $order "scan_slot$k"] tail clock near lockups
  $scan_out connect $tail
  puts "chain $k: [llength $order] top flops after u_port$k, $lockups lockup latches"
}


# The lockup latches join the supply nets
global_connect
save_stage $::env(STAGE_OUTPUT)
