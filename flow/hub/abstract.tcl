# ==========================================================================
# abstract.tcl : partition LEF and timing view for one corner
# ==========================================================================

# Run once per corner, each in its own session, because with both corners
# loaded the fast view would get the slow clock-to-output and hide hold
# misses.
source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set corner $::env(ABSTRACT_CORNER)
if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} elseif {$corner eq "typical"} {
  set libraries $::env(TC_NLDM_LIB_FILES)
} elseif {$corner eq "fast"} {
  set libraries $::env(FAST_LIB_FILES)
} else {
  error "ABSTRACT_CORNER must be slow, typical or fast"
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(SET_RC_TCL)
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
# A placed partition has no tree yet, and its unbuffered clock nets would
# put nanoseconds of insertion into the view. A tree is built here for the
# view alone, so the top sees insertion delays near the routed ones.
set has_tree [llength [get_cells -quiet clkbuf_*]]
if {!$has_tree} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
}
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
estimate_parasitics -placement

# A driving cell on a clock port would add its delay to every arc
set_drive 0 [get_ports {clk_core clk_d2 clk_d4}]

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
set views $::env(ABSTRACT_DIR)
file mkdir $views
set view $views/hub_port_$corner.lib
write_timing_model -cell_name hub_port -library_name hub_port_$corner $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hub_port.lef
}

# --------------------------------------------------------------------------
# Divided clock outputs
# --------------------------------------------------------------------------
# The timing model times each clock output against its own generated clock,
# so the top finds no path from clk_core to clk_d2_out and clk_d4_out, and
# its generated clocks there lose their latency. Each output's arcs are
# replaced by one arc from clk_core, whose delay is the clock's arrival at
# the output, midway between its early and late derates.
set text [read [set file [open $view]]]
close $file

foreach clock_out {clk_d2_out clk_d4_out} {
  set delay [expr {([loop_latency $clock_out max] + [loop_latency $clock_out min]) / 2.0}]
  set arc [string map [list DELAY [format %.3f $delay]] {
      timing() {
        related_pin : "clk_core";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(scalar) {
          values("DELAY");
        }
        cell_fall(scalar) {
          values("DELAY");
        }
        rise_transition(scalar) {
          values("20");
        }
        fall_transition(scalar) {
          values("20");
        }
      }
}]
  set pin_start [string first "pin(\"$clock_out\")" $text]
  set arcs_start [string first "\n" $text [string first "capacitance :" $text $pin_start]]
  set pin_end [string first "\n    \}\n" $text $arcs_start]
  if {$pin_start < 0 || $pin_end < 0} {
    error "no pin $clock_out in $view"
  }
  set text [string replace $text [expr {$arcs_start + 1}] $pin_end $arc]
  puts [format "%s: %.1f ps from clk_core" $clock_out $delay]
}

set file [open $view w]
puts -nonewline $file $text
close $file
