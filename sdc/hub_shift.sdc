# ==========================================================================
# hub_shift.sdc : top-level constraints, scan shift mode
# ==========================================================================

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set ports      {0 1 2 3 4 5 6 7}

# ==========================================================================
# Clocks
# ==========================================================================

# --------------------------------------------------------------------------
# CLK_CORE
# --------------------------------------------------------------------------
# The HCLK root multiplexer selects clk_core, so CLK_CORE also clocks the
# AHB-Lite domain and hclk carries no clock.
create_clock -name CLK_CORE -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks CLK_CORE]
set_clock_uncertainty -hold  10  [get_clocks CLK_CORE]

# --------------------------------------------------------------------------
# CLK_D2 and CLK_D4
# --------------------------------------------------------------------------
# With the test enables forced, each partition's gates pass every CLK_CORE
# edge to its clock outputs.
set d2_outputs {}
set d4_outputs {}
foreach port $ports {
  lappend d2_outputs [get_pins u_port$port/clk_d2_out]
  lappend d4_outputs [get_pins u_port$port/clk_d4_out]
}
create_generated_clock -name CLK_D2 -source [get_ports clk_core] -edges {1 2 3} $d2_outputs
create_generated_clock -name CLK_D4 -source [get_ports clk_core] -edges {1 2 3} $d4_outputs

set_clock_uncertainty -setup 300 [get_clocks {CLK_D2 CLK_D4}]
set_clock_uncertainty -hold  10  [get_clocks {CLK_D2 CLK_D4}]

# ==========================================================================
# Operating conditions
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# In scan shift, scan_mode forces every clock gate's test enable and the HCLK
# root to clk_core, and scan_en selects the scan inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds hclk low through shift.
set_case_analysis 0 [get_ports hclk]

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
# Every data port (CLK_CORE)
# --------------------------------------------------------------------------
# In shift every port is timed on CLK_CORE at a quarter of the period.
set core_clock [at_mean_arrival CLK_CORE]
set data_inputs  [get_ports {rst_n hresetn div_sync scan_in* pcs*_rx_* pcs*_tx_ready pcs*_link_up pcs*_gen2 ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set data_outputs [get_ports {scan_out* pcs*_tx_data* pcs*_tx_valid pcs*_tx_start pcs*_tx_type pcs*_recovery ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_input_delay  {*}$core_clock -max 2500 $data_inputs
set_input_delay  {*}$core_clock -min 0    $data_inputs
set_output_delay {*}$core_clock -max 2500 $data_outputs
set_output_delay {*}$core_clock -min 0    $data_outputs
