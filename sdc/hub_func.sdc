# ==========================================================================
# hub_func.sdc : top-level constraints, functional mode
# ==========================================================================

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set ports      {0 1 2 3 4 5 6 7}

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
# Each partition's clock gates drive its clock outputs, which the top joins
# to its divided-clock inputs. The gate passes one CLK_CORE high phase per
# divided period.
set d2_outputs {}
set d4_outputs {}
foreach port $ports {
  lappend d2_outputs [get_pins u_port$port/clk_d2_out]
  lappend d4_outputs [get_pins u_port$port/clk_d4_out]
}
create_generated_clock -name CLK_D2 -source [get_ports clk_core] -edges {1 2 5} $d2_outputs
create_generated_clock -name CLK_D4 -source [get_ports clk_core] -edges {1 2 9} $d4_outputs

set_clock_uncertainty -setup 60  [get_clocks CLK_D2]
set_clock_uncertainty -hold  10  [get_clocks CLK_D2]
set_clock_uncertainty -setup 120 [get_clocks CLK_D4]
set_clock_uncertainty -hold  10  [get_clocks CLK_D4]

# --------------------------------------------------------------------------
# HCLK
# --------------------------------------------------------------------------
create_clock -name HCLK -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks HCLK]
set_clock_uncertainty -hold  10  [get_clocks HCLK]

# ==========================================================================
# Operating conditions
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# In functional mode the clock gates' test enables are released, the HCLK
# root multiplexer selects hclk and the scan flops take their functional
# inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [get_ports {pcs*_tx_* pcs*_recovery}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq scan_out*}]

# ==========================================================================
# Insertion delay
# ==========================================================================
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ==========================================================================
# Interfaces
# ==========================================================================
source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# PCS (CLK_D4)
# --------------------------------------------------------------------------
# The PCS registers are clocked to match the partition's CLK_D4 registers,
# which sit inside the hardened block where at_mean_arrival does not look.
# Each port's PCS pins therefore count from its partition's clk_d4 pin.
# The mean register insertion behind that pin, as the partition's views
# report it for each corner, is added where it makes the check harder and
# left out where it would make it easier. The PHY's input launch is taken
# as late as its registers for setup and at the pin for hold, and its
# output capture at its registers for hold and at the pin for setup. Sign-off
# reads the SDC one corner at a time and takes that corner's figure. The
# flow, with both corners loaded, takes the slow figure, exact for setup.
# The figures are generated from the partition's routed views. Synthesis
# reads a copy of this file elsewhere, and finds them through SDC_FILE.
set insertion_file [file join [file dirname [file normalize [info script]]] hub_port_insertion.tcl]
if {![file exists $insertion_file] && [info exists ::env(SDC_FILE)]} {
  set insertion_file [file join [file dirname $::env(SDC_FILE)] hub_port_insertion.tcl]
}
source $insertion_file
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set pcs_insertion [dict get $pcs_inside $::env(SIGNOFF_CORNER)]
} else {
  set pcs_insertion [dict get $pcs_inside SS]
}

# Flat timing of the whole hierarchy sees the partitions' registers, so
# there the PCS ports count from their mean arrival directly.
set pcs_inputs  [get_ports {pcs*_rx_* pcs*_tx_ready pcs*_link_up pcs*_gen2}]
set pcs_outputs [get_ports {pcs*_tx_data* pcs*_tx_valid pcs*_tx_start pcs*_tx_type pcs*_recovery}]
if {[info exists ::flat_hierarchy] && $::flat_hierarchy} {
  set pcs_clock [at_mean_arrival CLK_D4]
  set_input_delay  {*}$pcs_clock -max 1500 $pcs_inputs
  set_input_delay  {*}$pcs_clock -min 0    $pcs_inputs
  set_output_delay {*}$pcs_clock -max 1500 $pcs_outputs
  set_output_delay {*}$pcs_clock -min 0    $pcs_outputs
} else {
  foreach port $ports {
    set pcs_clock   [list -clock CLK_D4 -reference_pin [get_pins u_port$port/clk_d4]]
    set pcs_inputs  [get_ports "pcs${port}_rx_* pcs${port}_tx_ready pcs${port}_link_up pcs${port}_gen2"]
    set pcs_outputs [get_ports "pcs${port}_tx_data* pcs${port}_tx_valid pcs${port}_tx_start pcs${port}_tx_type pcs${port}_recovery"]
    set_input_delay  {*}$pcs_clock -max [expr {1500 + $pcs_insertion}] $pcs_inputs
    set_input_delay  {*}$pcs_clock -min 0                                $pcs_inputs
    set_output_delay {*}$pcs_clock -max 1500                             $pcs_outputs
    set_output_delay {*}$pcs_clock -min [expr {0 - $pcs_insertion}]    $pcs_outputs
  }
}

# --------------------------------------------------------------------------
# Divider sync and scan (CLK_CORE)
# --------------------------------------------------------------------------
set core_clock [at_mean_arrival CLK_CORE]
set_input_delay  {*}$core_clock -max 450 [get_ports div_sync]
set_input_delay  {*}$core_clock -min 0   [get_ports div_sync]
set_input_delay  {*}$core_clock -max 250 [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$core_clock -max 250 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# --------------------------------------------------------------------------
# AHB-Lite (HCLK)
# --------------------------------------------------------------------------
# hresetn is released on an HCLK edge and the slave takes it as a
# synchronous reset, so it is timed with the other inputs.
set ahb_clock [at_mean_arrival HCLK]
set ahb_inputs  [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_input_delay  {*}$ahb_clock -max 2500 $ahb_inputs
set_input_delay  {*}$ahb_clock -min 0    $ahb_inputs
set_output_delay {*}$ahb_clock -max 2500 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0    $ahb_outputs

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------
# rst_n asserts asynchronously and reaches only reset synchronisers, so it
# is bounded like the HCLK crossings below and has no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ==========================================================================
# HCLK crossings
# ==========================================================================
# HCLK is asynchronous to CLK_CORE. Every crossing passes a synchroniser or
# held data, so each path is bounded to one CLK_CORE period and has no hold
# check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks CLK_CORE]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks CLK_CORE]
set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks HCLK]

# The chains of slots 3 and 4 enter the AHB-Lite slave's HCLK flops from
# the partitions' last chain, which CLK_D4 clocks. The hop is a scan path,
# active only in shift, and is bounded as the crossings above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks CLK_D4] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks CLK_D4] -to [get_clocks HCLK]
