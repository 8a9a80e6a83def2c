# ==========================================================================
# eco.tcl : threshold-voltage ECO on the routed database
# ==========================================================================
# The ECO only swaps cells between Vt flavours. Their layouts differ in the
# implant alone, so no wire moves and no routing is needed. A trial with
# hold buffers on run T4's routed database stopped twice in detailed routing
# on pins of untouched flops (DRT-1231). One corner a session (TOP_CORNER),
# as in repair.tcl. Timing comes from the SPEF extracted beside the input
# database, written after that database was saved, because extraction
# rewrites the routed wires of the session's database.
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
bar_cells
set corner $::env(TOP_CORNER)
set kind   $::env(ECO_KIND)
read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# --------------------------------------------------------------------------
# Setup: faster flavours on the failing paths
# --------------------------------------------------------------------------
if {$kind eq "setup"} {
  repair_timing -setup -setup_margin 3 -sequence vt_swap -max_passes 10
}

# --------------------------------------------------------------------------
# Hold: slower flavours on the failing paths
# --------------------------------------------------------------------------
# Each data cell on a failing path moves one flavour slower (SLVT to LVT,
# LVT to RVT), round by round. The launching and capturing registers and
# the clock network stay as they are.
set slower {_SL _L _L _R}
if {$kind eq "hold"} {
  for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    set swapped {}
    foreach end $ends {
      set points [get_property $end points]
      foreach point [lrange $points 1 end-1] {
        if {[catch {[sta::sta_to_db_pin [get_property $point pin]] getInst} inst]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[dict exists $swapped [$inst getName]] || [string match *DFF* $master]
            || [string match SDF* $master] || [string match ICG* $master] || [string match DLL* $master]} {
          continue
        }
        if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> base flavour]} {
          continue
        }
        set target "${base}[dict get $slower $flavour]"
        if {[[ord::get_db] findMaster $target] eq "NULL"} {
          continue
        }
        replace_cell [$inst getName] [get_lib_cells */$target]
        dict set swapped [$inst getName] 1
      }
    }
    puts "eco hold round $round: [llength $ends] endpoints, [dict size $swapped] cells slower"
    if {![dict size $swapped]} {
      break
    }
  }
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
save_stage $::env(STAGE_OUTPUT)

# --------------------------------------------------------------------------
# Parasitics of the result
# --------------------------------------------------------------------------
# Extraction rewrites the routed wires, so it follows the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
