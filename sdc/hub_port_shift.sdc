# ==========================================================================
# hub_port_shift.sdc : port partition constraints, scan shift mode
# ==========================================================================

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ==========================================================================
# Clocks
# ==========================================================================

# --------------------------------------------------------------------------
# CLK_CORE
# --------------------------------------------------------------------------
create_clock -name CLK_CORE -period 10000 [get_ports clk_core]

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

# With the test enables forced, each gate passes every CLK_CORE edge. The
# clock roots are those of functional mode.
create_generated_clock -name CLK_D2_OUT -source [get_ports clk_core] -edges {1 2 3} \
  [list [divider_gate clk_d2_out] [get_ports clk_d2_out]]
create_generated_clock -name CLK_D4_OUT -source [get_ports clk_core] -edges {1 2 3} \
  [list [divider_gate clk_d4_out] [get_ports clk_d4_out]]
create_clock -name CLK_D2 -period 10000 -waveform {0 5000} [get_ports clk_d2]
create_clock -name CLK_D4 -period 10000 -waveform {0 5000} [get_ports clk_d4]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  10  [all_clocks]

# ==========================================================================
# Operating conditions
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# In scan shift, scan_mode forces every clock gate's test enable and bypasses
# the reset synchronisers, and scan_en selects the scan inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Before the tree, the planned insertion delays stand in, as in functional
# mode.
if {!$tree_built} {
  set_clock_latency 270 [get_clocks CLK_CORE]
  set_clock_latency 210 [get_clocks {CLK_D2 CLK_D4}]
  set_clock_latency -source 120 [get_clocks {CLK_D2 CLK_D4}]
}

# After the tree, the loop's source latency is measured as in functional
# mode.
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
# Every data port (CLK_CORE)
# --------------------------------------------------------------------------
# In shift every port is timed on CLK_CORE at a quarter of the period.
set core_clock [at_mean_arrival CLK_CORE]
set data_inputs [get_ports {rst_n div_sync upstream cfg_* scan_in* pcs_rx_* pcs_tx_ready pcs_link_up pcs_gen2 tx_*}]
set data_outputs [get_ports {stat_* clk_phase* scan_out* pcs_tx_data* pcs_tx_valid pcs_tx_start pcs_tx_type pcs_recovery rx_*}]
set_input_delay  {*}$core_clock -max 2500 $data_inputs
set_input_delay  {*}$core_clock -min 0    $data_inputs
set_output_delay {*}$core_clock -max 2500 $data_outputs
set_output_delay {*}$core_clock -min 0    $data_outputs
