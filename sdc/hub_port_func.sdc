# ==========================================================================
# hub_port_func.sdc : port partition constraints, functional mode
# ==========================================================================

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ==========================================================================
# Clocks
# ==========================================================================

# --------------------------------------------------------------------------
# CLK_CORE
# --------------------------------------------------------------------------
create_clock -name CLK_CORE -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks CLK_CORE]
set_clock_uncertainty -hold  10 [get_clocks CLK_CORE]

# --------------------------------------------------------------------------
# CLK_D2 and CLK_D4
# --------------------------------------------------------------------------
proc divider_gate {clock_out} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" \
    [get_fanin -flat -only_cells -trace_arcs all -to [get_ports $clock_out]]]
  if {[llength $gates] != 1} {
    error "expected one clock gate driving $clock_out, found [llength $gates]"
  }
  return [get_pins -of_objects $gates -filter "direction == output"]
}

# The gates' clocks reach only the clock outputs. CLK_D2 and CLK_D4 root at
# the clock inputs, which the top joins to those outputs, so their latency
# is the loop's and is set below as a source latency. A generated clock
# there would lose it, since the loop has no path inside the partition. The
# gate passes one CLK_CORE high phase per divided period.
create_generated_clock -name CLK_D2_OUT -source [get_ports clk_core] -edges {1 2 5} \
  [list [divider_gate clk_d2_out] [get_ports clk_d2_out]]
create_generated_clock -name CLK_D4_OUT -source [get_ports clk_core] -edges {1 2 9} \
  [list [divider_gate clk_d4_out] [get_ports clk_d4_out]]
create_clock -name CLK_D2 -period 2000 -waveform {0 500} [get_ports clk_d2]
create_clock -name CLK_D4 -period 4000 -waveform {0 500} [get_ports clk_d4]

set_clock_uncertainty -setup 60  [get_clocks {CLK_D2 CLK_D2_OUT}]
set_clock_uncertainty -hold  10  [get_clocks {CLK_D2 CLK_D2_OUT}]
set_clock_uncertainty -setup 120 [get_clocks {CLK_D4 CLK_D4_OUT}]
set_clock_uncertainty -hold  10  [get_clocks {CLK_D4 CLK_D4_OUT}]

# ==========================================================================
# Operating conditions
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# In functional mode the clock gates' test enables are released and the scan
# flops take their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [get_ports {pcs_tx_data* pcs_tx_valid pcs_tx_start pcs_tx_type pcs_recovery clk_d2_out clk_d4_out}]
set_load 10 [get_ports {rx_* stat_* clk_phase* scan_out*}]

# ==========================================================================
# Insertion delay
# ==========================================================================
set top_loop_wire 20

# Before the tree, the planned insertion delays from the partition's clock
# pin stand in: 270 ps to the CLK_CORE registers, and 120 ps of loop plus
# 210 ps of tree to the divided-clock registers.
if {!$tree_built} {
  set_clock_latency 270 [get_clocks CLK_CORE]
  set_clock_latency 210 [get_clocks {CLK_D2 CLK_D4}]
  set_clock_latency -source 120 [get_clocks {CLK_D2 CLK_D4}]
}

# After the tree, the loop's source latency is the gated clock's own arrival
# at the clock output, early and late over the loaded corners, plus the top's
# wire back to the clock input.
proc loop_latency {clock_out side} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $clock_out] vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    lappend arrivals [[$paths next] arrival]
  }
  $paths finish
  if {![llength $arrivals]} {
    error "no clock arrives at $clock_out"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$arrivals]]
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
  foreach {clock_out clock} {clk_d2_out CLK_D2 clk_d4_out CLK_D4} {
    set early [expr {[loop_latency $clock_out min] + $top_loop_wire}]
    set late  [expr {[loop_latency $clock_out max] + $top_loop_wire}]
    set_clock_latency -source -early $early [get_clocks $clock]
    set_clock_latency -source -late  $late  [get_clocks $clock]
  }
}

# ==========================================================================
# Interfaces
# ==========================================================================
source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# PCS (CLK_D4)
# --------------------------------------------------------------------------
set pcs_clock [at_mean_arrival CLK_D4]
set pcs_inputs  [get_ports {pcs_rx_* pcs_tx_ready pcs_link_up pcs_gen2}]
set pcs_outputs [get_ports {pcs_tx_data* pcs_tx_valid pcs_tx_start pcs_tx_type pcs_recovery}]
set_input_delay  {*}$pcs_clock -max 1550 $pcs_inputs
set_input_delay  {*}$pcs_clock -min 0    $pcs_inputs
set_output_delay {*}$pcs_clock -max 1550 $pcs_outputs
set_output_delay {*}$pcs_clock -min 0    $pcs_outputs

# --------------------------------------------------------------------------
# Buffer buses (CLK_D2 to the top's CLK_CORE registers)
# --------------------------------------------------------------------------
# The far end of every rx_ and tx_ bit is a top register on CLK_CORE, one
# CLK_CORE cycle from the partition's CLK_D2 register, so the budgets count
# from CLK_CORE.
set core_clock [at_mean_arrival CLK_CORE]
set_input_delay  {*}$core_clock -max 500 [get_ports tx_*]
set_input_delay  {*}$core_clock -min 30  [get_ports tx_*]
set_output_delay {*}$core_clock -max 500 [get_ports rx_*]
set_output_delay {*}$core_clock -min -50 [get_ports rx_*]

# --------------------------------------------------------------------------
# Control, configuration and status (CLK_CORE)
# --------------------------------------------------------------------------
set control_inputs  [get_ports {rst_n div_sync upstream cfg_* scan_in*}]
set status_outputs  [get_ports {stat_* clk_phase* scan_out*}]
set_input_delay  {*}$core_clock -max 500 $control_inputs
set_input_delay  {*}$core_clock -min 30  $control_inputs
set_output_delay {*}$core_clock -max 500 $status_outputs
set_output_delay {*}$core_clock -min -50 $status_outputs
