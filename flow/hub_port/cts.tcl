# ==========================================================================
# cts.tcl : clock trees, clock balance and timing repair
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl
source [file join [file dirname [info script]] stage_report.tcl]

open_stage $::env(STAGE_INPUT)
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Clock wires and cells
# --------------------------------------------------------------------------
# Clock nets are estimated as M5 (19 ohm/um), where global routing puts
# them, instead of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
# The builder's dummy loads (569 cells, 40 um2 in run R1) are left out, so
# that the partition stays within its 58% utilization. Trial P9 built the
# tree without them with the same latency and skew in every domain.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# --------------------------------------------------------------------------
# Divider gates on the clock pin
# --------------------------------------------------------------------------
# The tree builder puts two buffer levels between clk_core and the two
# divider gates, which sit beside the pin. They are removed, because every
# buffer there delays the loop through clk_d2_out and clk_d4_out and so
# every divided-clock register.
set core_net [[$block findBTerm clk_core] getNet]
set divider_gates [get_cells -filter "ref_name =~ ICG*" \
  [get_fanin -flat -only_cells -trace_arcs all -to [get_ports {clk_d2_out clk_d4_out}]]]

foreach gate $divider_gates {
  set clock_pin [[$block findInst [get_full_name $gate]] findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $core_net
  while {$net ne $core_net && [llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    set net_in [[$buffer findITerm A] getNet]
    puts "removed [$buffer getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $net_in
  }
}

# --------------------------------------------------------------------------
# Far clock sinks
# --------------------------------------------------------------------------
# The tree builder can put a register on a leaf tens of microns away, such
# as the CLK_D4 reset synchroniser, placed by the rst_n pin on the north
# edge but clocked from a leaf among the PCS registers, which breaks the
# clock slew limit. Such a register moves next to its leaf buffer, where
# its own domain's registers are, and legalization finds it a site.
set far_limit 30.0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $far_limit} {
      $inst setLocation $driver_x $driver_y
      puts "moved [$inst getName] beside [$driver getName]"
    }
  }
}

# --------------------------------------------------------------------------
# Propagated clocks
# --------------------------------------------------------------------------
# The SDC measures the loop latency of CLK_D2 and CLK_D4 once the tree
# exists. The balance below leaves the loop alone, so one reading serves.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# --------------------------------------------------------------------------
# Clock balance
# --------------------------------------------------------------------------
# The gated CLK_D2 tree is the deepest. CLK_D4 is delayed to 40 ps before
# the mean of the CLK_D2 registers, and the CLK_CORE registers to 85 ps
# before it. That keeps the CLK_CORE registers within 600 ps with the top's
# 270 ps, and every crossing pair within 100 ps of skew.
proc mean_arrival {clock} {
  set sum 0.0
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc delay_branch {loads clock target} {
  set stages 0
  while {[mean_arrival $clock] < $target} {
    set location [[[lindex $loads 0] getInst] getLocation]
    set pins {}
    foreach load $loads {
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    set name [string tolower ${clock}]_delay
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -buffer_name $name -net_name ${name}_net \
      -location [lmap coordinate $location {ord::dbu_to_microns $coordinate}]
    estimate_parasitics -placement
    incr stages
  }
  puts [format "%s: %d delay stages, mean arrival %.1f ps" $clock $stages [mean_arrival $clock]]
}

set d2_mean [mean_arrival CLK_D2]
puts [format "CLK_D2: mean arrival %.1f ps" $d2_mean]

set d4_loads {}
foreach iterm [[[$block findBTerm clk_d4] getNet] getITerms] {
  lappend d4_loads $iterm
}
delay_branch $d4_loads CLK_D4 [expr {$d2_mean - 40}]

set core_loads {}
foreach iterm [$core_net getITerms] {
  if {[[$iterm getInst] getName] ni [lmap gate $divider_gates {get_full_name $gate}]} {
    lappend core_loads $iterm
  }
}
delay_branch $core_loads CLK_CORE [expr {$d2_mean - 85}]

detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# scan_en is released so that the scan shift paths get their hold repair
# too, most of them one flop's QN straight to the next one's SI. The
# platform's delay cells (HB*) are freed for hold repair, since each gives
# about three buffers' delay in one cell.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
repair_timing -setup -setup_margin 20 -max_utilization 75
repair_timing -hold -hold_margin 0 -max_utilization 75 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage cts
save_stage $::env(STAGE_OUTPUT)
