# ==========================================================================
# macro_place.tcl : partition row, SRAM pairs, halos and taps
# ==========================================================================
source flow/hub/setup.tcl
source flow/hub/macro_check.tcl

open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
# Port k stands in slot k from the west, unmirrored, because mirroring
# would reverse the PCS bit order.
set slot_pitch    84.672
set end_channel   10.368
set south_channel 8.64

set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hub_port"} {
    continue
  }
  if {![regexp {^u_port([0-7])$} [$inst getName] -> k]} {
    error "partition [$inst getName] is not u_port0 to u_port7"
  }
  set x [expr {$end_channel + $k * $slot_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $south_channel] -orientation R0 -exact
  dict set ports $k $inst
}
if {[dict size $ports] != 8} {
  error "expected 8 partitions, found [dict size $ports]"
}

# --------------------------------------------------------------------------
# SRAM pairs behind their partitions
# --------------------------------------------------------------------------
# The async SRAM is mirrored at the west end of the slot and the periodic
# SRAM sits at the east end, so that both pin edges face the slice logic.
# A base on a multiple of 2.16 um puts every SRAM pin on an M4 track and
# the SRAM on the row grid.
set sram_y 123.12
set srams  0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {u_slice\\?\[?([0-7])\\?\]?\..*u_sram_(async|periodic)\.} [$inst getName] -> k ring]} {
    error "SRAM [$inst getName] belongs to no slice"
  }
  set port_box   [[dict get $ports $k] getBBox]
  set sram_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {$ring eq "async"} {
    set x [ord::dbu_to_microns [$port_box xMin]]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY -exact
  } else {
    set x [expr {[ord::dbu_to_microns [$port_box xMax]] - $sram_width}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
  }
  incr srams
}
if {$srams != 16} {
  error "expected 16 SRAMs, found $srams"
}

# --------------------------------------------------------------------------
# Legality
# --------------------------------------------------------------------------
# Any fault stops the flow here, before the grid is built on it.
check_macros 12.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
# Rows stop 1.08 um (20 sites, 4 rows) from every macro. The kit allows
# 30 um from a tap, and 25 um spacing keeps every cell inside.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

save_stage $::env(STAGE_OUTPUT)
