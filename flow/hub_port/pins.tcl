# ==========================================================================
# pins.tcl : partition pins on the north and south edges
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl

open_stage $::env(STAGE_INPUT)
set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# --------------------------------------------------------------------------
# Pin order
# --------------------------------------------------------------------------
# Each bus is listed by its name and runs from bit 0 westward to eastward.
proc ordered_pins {names} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} {
        lappend bits [list 0 $bterm_name]
      } elseif {[regexp {^(\w+)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
        lappend bits [list $index $bterm_name]
      }
    }
    if {![llength $bits]} {
      error "no pin named $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

# Pins go on the layer's tracks, evenly over the span from x0 to x1.
proc place_row {pins layer pitch offset width y x0 x1} {
  set step [expr {($x1 - $x0) / [llength $pins]}]
  set x [expr {$x0 + $step / 2}]
  foreach pin $pins {
    set track [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
    place_pin -pin_name $pin -layer $layer -location [list $track $y] \
      -pin_size [list $width 0.2] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set pcs_order {
  pcs_rx_data pcs_rx_valid pcs_rx_start pcs_rx_type
  pcs_tx_data pcs_tx_valid pcs_tx_start pcs_tx_type pcs_tx_ready
  pcs_link_up pcs_gen2 pcs_recovery
}
set receive_order {
  rx_pl_valid rx_pl_data rx_pl_ring rx_pl_first rx_pl_end rx_pl_good
  rx_head_valid rx_head_weight rx_head_dest
  rx_hd_valid rx_hd_data rx_hd_last rx_hold
}
set clock_order {clk_core clk_d2_out clk_d2 clk_d4_out clk_d4}
set control_order {
  rst_n div_sync upstream scan_en scan_mode scan_in scan_out
  cfg_port_reset cfg_hub_depth cfg_stat_clear
  stat_errors stat_link_up stat_gen2 stat_in_reset stat_phase_error clk_phase
}
set transmit_order {
  tx_grant tx_grant_queue tx_grant_drop
  tx_fwd_valid tx_fwd_data tx_fwd_first tx_fwd_last tx_fwd_abort
  tx_free_valid tx_free_ring tx_free_words
}

# --------------------------------------------------------------------------
# South edge: PCS in PHY bit order
# --------------------------------------------------------------------------
set m3_pitch  0.036
set m3_offset 0.009
place_row [ordered_pins $pcs_order] M3 $m3_pitch $m3_offset 0.018 0 1.0 [expr {$width - 1.0}]

# --------------------------------------------------------------------------
# North edge: buffer buses, clocks, control and status
# --------------------------------------------------------------------------
# The clock pins sit side by side on M5 in the gap between the supply strap
# pairs at 27.3 um and 32.7 um, near the middle of the edge.
set m5_pitch  0.048
set m5_offset 0.012
place_row [ordered_pins $receive_order] M3 $m3_pitch $m3_offset 0.018 $height 1.0 27.0
place_row [ordered_pins $clock_order]   M5 $m5_pitch $m5_offset 0.024 $height 29.2 30.4
place_row [ordered_pins $control_order] M3 $m3_pitch $m3_offset 0.018 $height 33.3 50.0
place_row [ordered_pins $transmit_order] M3 $m3_pitch $m3_offset 0.018 $height 50.5 [expr {$width - 1.0}]

# --------------------------------------------------------------------------
# Every pin placed
# --------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}

save_stage $::env(STAGE_OUTPUT)
