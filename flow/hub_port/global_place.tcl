# ==========================================================================
# global_place.tcl : global placement and scan chains by location
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl

open_stage $::env(STAGE_INPUT)
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
global_placement -density 0.82

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Four chains of equal length, one per quarter of the width. Each runs
# south through the west half of its quarter and back north through the
# east half, in bands of eight rows that alternate direction, so both ends
# lie near the scan pins on the north edge.
set chains 4
set band   [expr {8 * 0.270}]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc serpentine {flops band direction} {
  return [lsort -command [list compare_band $band $direction] $flops]
}

proc compare_band {band direction a b} {
  lassign [location $a] xa ya
  lassign [location $b] xb yb
  set band_a [expr {int($ya / $band)}]
  set band_b [expr {int($yb / $band)}]
  if {$band_a != $band_b} {
    set order [expr {$band_a < $band_b ? -1 : 1}]
    return [expr {$direction eq "south" ? -$order : $order}]
  }
  set order [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
  return [expr {$band_a % 2 ? -$order : $order}]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [location $inst] 0] $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set quarter {}
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  foreach entry [lrange $flops $first $last] {
    lappend quarter [lindex $entry 1]
  }
  set half [expr {[llength $quarter] / 2}]
  set order [concat \
    [serpentine [lrange $quarter 0 [expr {$half - 1}]] $band south] \
    [serpentine [lrange $quarter $half end] $band north]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan_qn"]
  }

  # The RTL ties the scan outputs low until the chains exist.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts "chain $chain: [llength $order] flops"
}

save_stage $::env(STAGE_OUTPUT)
