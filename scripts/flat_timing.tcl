# ==========================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ==========================================================================
# One corner (SS or FF) and one mode (func or shift) per session, because
# with several corners loaded a generated clock's latency mixes them.
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set out    $::env(FLAT_OUT)
file mkdir $out
set report $out/flat_${mode}_$corner.rpt

# ==========================================================================
# Libraries
# ==========================================================================
# Output-port timing groups in the kit's views are dropped with a warning
suppress_msg 1212

# The kit's releases that the flow reads, by cell group
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach {group release} $releases {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib*]
  }
}
read_liberty $libraries/fakeram_256x64.lib

# ==========================================================================
# Netlists and parasitics
# ==========================================================================
# The partition is read as a module, never as its timing view, so that
# every copy is timed through its own cells and wires.
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hub

set ports {0 1 2 3 4 5 6 7}
read_spef $::env(FLAT_TOP_SPEF)
foreach port $ports {
  read_spef -path u_port$port $::env(FLAT_PORT_SPEF)
}

# ==========================================================================
# Constraints
# ==========================================================================
# FLAT_TREE_BUILT is 0 for placed views, which have no tree and are timed
# with ideal clocks.
set ::clock_tree_built $::env(FLAT_TREE_BUILT)

# The top's SDC takes the partition's CLK_D4 insertion for the PCS ports
# at the corner that sign-off names
set ::env(SIGNOFF_CORNER) $corner
set ::flat_hierarchy 1
read_sdc sdc/hub_$mode.sdc

# --------------------------------------------------------------------------
# Clock gates in shift
# --------------------------------------------------------------------------
# OpenSTA passes no edge through a clock gate whose test enable is held at
# 1, so each gate's test enable is made a don't-care and its registers are
# clocked through it as in functional mode. The divider gates are passed
# too. Held, they stop the path from clk_core to the top's CLK_D2 and
# CLK_D4 definitions, which then got no source latency and launched 400 ps
# early (run F1: -377 ps of hold inside the partitions). A clock of its own
# on every gate, as the partition's constraints give it, makes 848 clocks
# here and a session that had not ended after ten minutes.
if {$mode eq "shift"} {
  set gate_count 0
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set_logic_dc [get_pins [get_full_name $gate]/SE]
    incr gate_count
  }
  puts "shift: $gate_count clock gates passed"
}

# ==========================================================================
# Crossings
# ==========================================================================
# Partition CLK_D2 registers against the top's own CLK_CORE registers
proc registers {clock inside} {
  set found {}
  foreach register [all_registers -cells -clock $clock] {
    if {[string match "u_port*" [get_full_name $register]] == $inside} {
      lappend found $register
    }
  }
  return $found
}

set partition_d2 [registers CLK_D2 1]
set top_core     [registers CLK_CORE 0]
set pcs_ports    [get_ports pcs*]

# ==========================================================================
# Reports
# ==========================================================================
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set results [list \
  "setup"                      [worst max] \
  "hold"                       [worst min] \
  "partition D2 to top setup"  [worst max -from $partition_d2 -to $top_core] \
  "partition D2 to top hold"   [worst min -from $partition_d2 -to $top_core] \
  "top to partition D2 setup"  [worst max -from $top_core -to $partition_d2] \
  "top to partition D2 hold"   [worst min -from $top_core -to $partition_d2] \
  "PCS inputs setup"           [worst max -from $pcs_ports] \
  "PCS inputs hold"            [worst min -from $pcs_ports] \
  "PCS outputs setup"          [worst max -to $pcs_ports] \
  "PCS outputs hold"           [worst min -to $pcs_ports]]

set file [open $report w]
puts $file "flat timing, mode $mode, corner $corner"
puts $file "[llength $partition_d2] partition CLK_D2 registers, [llength $top_core] top CLK_CORE registers"
close $file

report_parasitic_annotation -report_unannotated >> $report
report_tns >> $report
report_wns >> $report
set expanded {-format full_clock_expanded}
report_checks -path_delay max -group_path_count 5 {*}$expanded >> $report
report_checks -path_delay min -group_path_count 5 {*}$expanded >> $report
report_checks -path_delay max -from $partition_d2 -to $top_core {*}$expanded >> $report
report_checks -path_delay min -from $partition_d2 -to $top_core {*}$expanded >> $report
report_checks -path_delay max -from $top_core -to $partition_d2 {*}$expanded >> $report
report_checks -path_delay min -from $top_core -to $partition_d2 {*}$expanded >> $report
report_checks -path_delay max -through $pcs_ports -group_path_count 4 {*}$expanded >> $report
report_checks -path_delay min -through $pcs_ports -group_path_count 4 {*}$expanded >> $report

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------
set failed 0
foreach {name slack} $results {
  set verdict ok
  if {$slack ne "none" && $slack < 0} {
    set verdict FAIL
    set failed 1
  }
  if {$slack ne "none"} {
    set slack [format %.2f $slack]
  }
  puts [format "FLAT %-5s %-2s %-26s %10s ps  %s" $mode $corner $name $slack $verdict]
}
exit $failed
