# ==========================================================================
# scan.tcl : flops swapped for their scan twins
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same Vt. The synchronisers' flops reset
# asynchronously, have no scan twin on ASAP7 and stay off the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "swapped $swapped flops for scan flops"
global_connect
save_stage $::env(STAGE_OUTPUT)
