# ==========================================================================
# global_place.tcl : global placement and scan chains by clock branch
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl

open_stage $::env(STAGE_INPUT)
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
# The outline is sized for 58% after routing, so a density near the
# placed utilization keeps the transmit FIFO corner from packing.
global_placement -density 0.70

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# The flops are ordered tree by tree (CLK_CORE, CLK_D2, CLK_D4) and clock
# gate branch by branch, so that a chain crosses the skew between gated
# branches at about one hop per branch instead of at every jump between
# neighbours. The order is cut into four chains of equal length. A lockup
# latch goes where a chain changes tree, and at the head of a chain whose
# predecessor, joined to it at the top, ends on another tree.
source $::env(FLOW_COMMON)/scan.tcl

set chains 4
set order  [scan::order_by_branch [scan::flops] {clk_core clk_d2 clk_d4} 10.0]
set count  [llength $order]
set clock  ""

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set flops [lrange $order $first $last]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set head [$scan_in getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $head
  }
  lassign [scan::stitch $head $flops "scan_chain$chain" $clock [lindex $flops 0]] \
    tail clock near lockups

  # The RTL ties the scan outputs low until the chains exist.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $tail
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts "chain $chain: [llength $flops] flops, $lockups lockup latches"
}


# The lockup latches join the supply nets
global_connect
save_stage $::env(STAGE_OUTPUT)
