# ==========================================================================
# eco.tcl : hold or setup ECO on the routed database
# ==========================================================================
# One corner a session (TOP_CORNER), as in repair.tcl. Timing comes from
# the SPEF extracted beside the input database, written after it was saved,
# because extraction rewrites the routed wires of the session's database.
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
bar_cells
set corner $::env(TOP_CORNER)
set kind   $::env(ECO_KIND)
set reports $::env(STAGE_REPORTS)
file mkdir $reports
read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# --------------------------------------------------------------------------
# Connections before the edits
# --------------------------------------------------------------------------
# A net is routed again when any cell on it was added, moved or resized.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
set_placement_padding -global -left 1 -right 1

if {$kind eq "hold"} {
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin 4 -max_buffer_percent 5
} else {
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 3 -max_passes 10
}

foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"

global_route -end_incremental
detailed_route \
  -output_drc $reports/eco_${kind}_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose
save_stage $::env(STAGE_OUTPUT)

# --------------------------------------------------------------------------
# Parasitics of the result
# --------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef -corner $corner [file rootname $::env(STAGE_OUTPUT)].spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
