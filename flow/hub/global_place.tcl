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
# through the top's flops in that slot from south to north, in bands of
# eight rows that alternate direction, and ends at scan_out[k] on the north
# edge. A flop belongs to the slot whose span, channels split at their
# middle, holds its x.
set slot_pitch 81.216
set slot_edge  4.752
set band       [expr {8 * 0.270}]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc compare_band {band a b} {
  lassign [location $a] xa ya
  lassign [location $b] xb yb
  set band_a [expr {int($ya / $band)}]
  set band_b [expr {int($yb / $band)}]
  if {$band_a != $band_b} {
    return [expr {$band_a < $band_b ? -1 : 1}]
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

set slots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set slot [expr {int(([lindex [location $inst] 0] - $slot_edge) / $slot_pitch)}]
  set slot [expr {max(0, min(7, $slot))}]
  dict lappend slots $slot $inst
}

for {set k 0} {$k < 8} {incr k} {
  set order [lsort -command [list compare_band $band] [dict get $slots $k]]

  # The port's net from the partition's last chain becomes the first link.
  # The old net keeps the port's name after the port leaves it, and
  # write_verilog then joins the two, so it is renamed first.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set previous [$scan_out getNet]
  $previous rename "u_port${k}_scan_out"
  $scan_out disconnect
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan_qn"]
  }
  $scan_out connect $previous
  puts "chain $k: [llength $order] top flops after u_port$k"
}

save_stage $::env(STAGE_OUTPUT)
