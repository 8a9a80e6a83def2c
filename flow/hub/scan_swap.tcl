# ==========================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ==========================================================================

source flow/hub/views.tcl
read_db build/hub/2_4_pdn.odb
read_sdc $hub_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synthesis maps every flop without an asynchronous reset to DFFHQN, whose
# scan twin SDFH has the same drive and output. The synchronisers' flops
# reset asynchronously, so they keep their cells and stay off the chains.
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt] } {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}_scan"]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "Scan flops: $swapped"

global_connect

write_db build/hub/2_5_scan_swap.odb
