# ==========================================================================
# shift_hold.tcl : hold and removal repair in scan shift
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Functional setup guard
# --------------------------------------------------------------------------
# Shift hold repair sees no functional setup, and a session holds one mode.
# A child session of this script, in functional mode at the slow corner,
# lists the nets on functional paths within guard_slack of their setup
# limit. Design repair leaves them all alone. Hold repair leaves alone those
# that drive no register, macro or partition pin, so that hold cells go on
# the nets that reach the missing pins, where the repair moves only those
# pins behind them. In run
# R5's first fast-corner stage, 250 ps of hold cells on the core reset
# synchronizer's output, for the HCLK synchronizer behind the HCLK root
# multiplexer, took the functional setup of every CLK_CORE register with a
# synchronous reset from +60 ps to -190 ps.
set guard_slack 150.0
if {[info exists ::env(GUARD_FILE)]} {
  read_constraints $::env(SDC_FUNC)
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  estimate_parasitics -global_routing

  set endpoints [dict create]
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    dict set endpoints [get_full_name $pin] 1
  }
  set guard [dict create]
  set paths [find_timing_paths -path_delay max -slack_max $guard_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set leaf 0
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set ref [get_property [get_cells -of_objects $load] ref_name]
        if {[dict exists $endpoints [get_full_name $load]]
            || [string match hub_port* $ref] || [string match fakeram* $ref]} {
          set leaf 1
          break
        }
      }
      dict set guard [get_full_name $net] $leaf
    }
  }
  puts [format "guard: %d endpoints within %.1f ps, %d nets" [llength $paths] $guard_slack [dict size $guard]]
  set out [open $::env(GUARD_FILE) w]
  dict for {name leaf} $guard {
    puts $out "$name $leaf"
  }
  close $out
  exit
}

set guard_file $::env(STAGE_OUTPUT).guard
exec env TOP_CORNER=slow GUARD_FILE=$guard_file openroad -threads 4 -no_init -exit \
  [info script] >@ stdout 2>@ stderr
set design_guard {}
set hold_guard {}
set in [open $guard_file]
foreach line [split [string trim [read $in]] \n] {
  lassign $line name leaf
  lappend design_guard [get_nets $name]
  if {!$leaf} {
    lappend hold_guard [get_nets $name]
  }
}
close $in
if {![llength $hold_guard]} {
  error "the functional setup guard found no net"
}

read_constraints $::env(SDC_SHIFT)
bar_cells
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -global_routing

report_worst_slack -min
report_tns -min

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Shift times the AHB-Lite inputs, hresetn and scan_in from the mean
# CLK_CORE arrival with no minimum delay, while the registers behind the
# HCLK mux and the top's delayed register tree capture up to 580 ps later.
# The functional repair does not see these paths. Legalisation leaves
# every cell free, as in repair.tcl. Routing took up to 14 ps from the
# read-data hops of an 8 ps margin (run F1: -5.7 ps at FF), so 20 ps are
# kept.
#
# In run R3 this stage ended at +19.4 ps at FF on global-route estimates,
# and the ECO stage's session on the routed database read -17.2 ps, 36.6 ps
# less, on irq_level into the HCLK synchronizer, where no cell was left to
# slow. Every shift hold miss of R3, in sign-off at FF and in flat timing
# at SS and FF, captured at a register behind the HCLK root multiplexer,
# whose test path runs through 19 delay buffers. Those registers' clock
# pins get hclk_extra of hold uncertainty more in this session alone, and
# the stage runs once at each corner (TOP_CORNER), the fast one last. A margin of 40 ps on
# every endpoint (trial T12) found 12,489 endpoints to repair at FF,
# against 183 at 20 ps.
set hclk_extra 30.0
set hold_uncertainty 10.0
set behind {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver ne "" && [string match *hclk_root* [get_full_name [get_cells -of_objects $driver]]]} {
    lappend behind $pin
  }
}
if {![llength $behind]} {
  error "no register clock pin found on the HCLK root's tree (*hclk_root*)"
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $hclk_extra}] $behind
puts [format "HCLK tree: %d register clock pins with %.1f ps more hold uncertainty" [llength $behind] $hclk_extra]
report_worst_slack -min
report_tns -min
# Slew is repaired first, so that the hold repair sees its buffers: in run
# R4's slow-corner stage, slew repair after the hold repair put 11 buffers
# on 8 nets, and the scan hop from partition 3 into u_ahb.request_toggle,
# at +43.9 ps or more before them, ended at -35.9 ps with the HCLK
# registers' extra uncertainty (-5.9 ps without).
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
set_dont_touch $design_guard
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 10
set_case_analysis 1 [get_ports scan_en]
unset_dont_touch $design_guard
set_dont_touch $hold_guard
repair_timing -hold -hold_margin 20 -max_buffer_percent 10
unset_dont_touch $hold_guard

detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -min
report_tns -min
report_design_area
save_stage $::env(STAGE_OUTPUT)
