# ==========================================================================
# setup.tcl : top-level corners with the macro views
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl

# The SRAM has a typical view only, read at both corners and derated by the
# SDC. The partition's views are one per corner.
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
lappend ::env(SLOW_LIB_FILES) $sram_lib $::env(PARTITION_SLOW_LIB)
lappend ::env(FAST_LIB_FILES) $sram_lib $::env(PARTITION_FAST_LIB)

# Cells barred from repair, as in synthesis
proc bar_cells {} {
  set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
}

# The PCS inputs' budget counts from the ideal CLK_D4 edge, because the top
# has no register of its own on CLK_D4, while the partition's view puts its
# divided-clock tree into every arc. Hold repair would put a quarter
# nanosecond of buffers on each input, so their hold is left to sign-off
# until the budget counts from the partitions' registers.
proc leave_pcs_hold {} {
  set_false_path -hold -from [get_ports {pcs*_rx_* pcs*_tx_ready pcs*_link_up pcs*_gen2}]
}
