# ==========================================================================
# pins.tcl : PCS pins below their partitions, control pins north
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set block     [ord::get_db_block]
set die       [$block getDieArea]
set pin_depth 0.256

# --------------------------------------------------------------------------
# PCS pins, south edge
# --------------------------------------------------------------------------
# Each top pin stands straight below its partition pin, on the same layer
# and track, so the pins keep the partition's PHY bit order.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hub_port"} {
    continue
  }
  regexp {^u_port([0-7])$} [$inst getName] -> k
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match pcs_* $name]} {
      continue
    }
    set top_name [string replace $name 0 3 "pcs${k}_"]
    if {[$block findBTerm $top_name] eq "NULL"} {
      error "top port $top_name is missing"
    }
    set box   [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set width [ord::dbu_to_microns [$box getDX]]
    set x     [ord::dbu_to_microns [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
    place_pin -pin_name $top_name -layer $layer -location [list $x 0] \
      -pin_size [list $width $pin_depth] -force_to_die_boundary -placed_status
  }
}

# --------------------------------------------------------------------------
# Clock, reset, AHB-Lite and scan pins, north edge
# --------------------------------------------------------------------------
# The AHB-Lite block and the clock entry sit at the middle of the north
# band, with inputs west of the clocks and outputs east of them, on M5
# tracks 8 apart.
set top_y        [ord::dbu_to_microns [$die yMax]]
set die_middle   [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set m5_pitch     0.048
set m5_offset    0.012
set north_pitch  [expr {8 * $m5_pitch}]
set north_width  0.024

proc on_m5_track {x} {
  global m5_pitch m5_offset
  return [expr {round(($x - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
}

set middle_pins {}
foreach pattern {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
                 hresetn hclk clk_core rst_n div_sync scan_en scan_mode
                 ahb_hreadyout ahb_hresp ahb_irq ahb_hrdata*} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lappend middle_pins {*}[lsort -dictionary $names]
}
set x [on_m5_track [expr {$die_middle - $north_pitch * [llength $middle_pins] / 2.0}]]
foreach name $middle_pins {
  place_pin -pin_name $name -layer M5 -location [list $x $top_y] \
    -pin_size [list $north_width $pin_depth] -force_to_die_boundary -placed_status
  set x [expr {$x + $north_pitch}]
}

# Each slot's scan pins stand above the middle of its slot.
for {set k 0} {$k < 8} {incr k} {
  set port_box [[$block findInst u_port$k] getBBox]
  set slot_middle [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  place_pin -pin_name "scan_in\[$k\]" -layer M5 -location [list [on_m5_track [expr {$slot_middle - 0.96}]] $top_y] \
    -pin_size [list $north_width $pin_depth] -force_to_die_boundary -placed_status
  place_pin -pin_name "scan_out\[$k\]" -layer M5 -location [list [on_m5_track [expr {$slot_middle + 0.96}]] $top_y] \
    -pin_size [list $north_width $pin_depth] -force_to_die_boundary -placed_status
}

# --------------------------------------------------------------------------
# Every pin placed
# --------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage $::env(STAGE_OUTPUT)
