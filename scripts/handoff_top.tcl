# ==========================================================================
# handoff_top.tcl : the top's own views, one corner per session
# ==========================================================================
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

set corner [string toupper $::env(HANDOFF_CORNER)]
set out    $::env(HANDOFF_DIR)
file mkdir $out

# --------------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------------
# One corner alone, so that the model gets that corner's clock-to-output
# delays. The SRAM has a typical view only, derated by the SDC.
set kit [dict get [dict create \
  SS $::env(SLOW_LIB_FILES) \
  TT $::env(TC_NLDM_LIB_FILES) \
  FF $::env(FAST_LIB_FILES)] $corner]
foreach library $kit {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(HANDOFF_PARTITION_LIB)

read_db $::env(HANDOFF_DB)
source $::env(SET_RC_TCL)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so the SS session extracts and
# the other corners read its SPEF.
set spef $out/hub_SS.spef
if {$corner eq "SS"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "saved $spef"
} elseif {![file exists $spef]} {
  error "no $spef; the SS session runs first"
}
read_spef $spef

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The functional SDC of the corner, with the driving cell on data inputs
# alone, since write_timing_model would count it into every clock arc.
set sdc_text [read [set channel [open $::env(SDC_FUNC)]]]
close $channel

# The copy is read from another folder, so files that the SDC sources
# beside itself are found from the original's path.
set sdc_text [string map [list {[info script]} [file normalize $::env(SDC_FUNC)]] $sdc_text]
set drivers [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $sdc_text {\1[all_inputs -no_clocks]} sdc_text]
if {$drivers != 1} {
  error "expected one set_driving_cell on all_inputs in $::env(SDC_FUNC), found $drivers"
}
set model_sdc $out/hub_model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $sdc_text
close $channel

set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
read_sdc $model_sdc
file delete $model_sdc

# --------------------------------------------------------------------------
# Timing view
# --------------------------------------------------------------------------
set liberty $out/hub_$corner.lib
write_timing_model -library_name hub_$corner -cell_name hub $liberty
puts "saved $liberty"

# --------------------------------------------------------------------------
# Abstract and netlist
# --------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/hub.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/hub.v
  puts "saved $out/hub.lef and $out/hub.v"
}
