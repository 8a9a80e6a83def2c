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

# One corner alone where TOP_CORNER names it (slow or fast)
if {[info exists ::env(TOP_CORNER)]} {
  proc read_libraries {} {
    set corner $::env(TOP_CORNER)
    define_corners $corner
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
}
