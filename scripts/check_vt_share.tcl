# ==========================================================================
# check_vt_share.tcl : SLVT share of a level's placed cells
# ==========================================================================
# The specification allows SLVT on at most 32% of the cells. Fillers, taps,
# macros and blocks are not counted.
set limit [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 32.0}]
if {![info exists ::env(VT_DB)] || ![file exists $::env(VT_DB)]} {
  puts "VT FAIL: no database (VT_DB)"
  exit 1
}
read_db $::env(VT_DB)

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]
      || ![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    continue
  }
  dict incr counts $flavour
}
set total 0
foreach flavour {SL L R} {
  if {![dict exists $counts $flavour]} {
    dict set counts $flavour 0
  }
  incr total [dict get $counts $flavour]
}
if {$total == 0} {
  puts "VT FAIL: no standard cell in $::env(VT_DB)"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set line [format "%s: %d cells, SLVT %d (%.1f%%), LVT %d, RVT %d, at most %.1f%% SLVT" \
  [file tail $::env(VT_DB)] $total [dict get $counts SL] $share [dict get $counts L] [dict get $counts R] $limit]
if {$share > $limit} {
  puts "VT FAIL $line"
  exit 1
}
puts "VT PASS $line"
