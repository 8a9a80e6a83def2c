# ==========================================================================
# eco.tcl : threshold-voltage ECO on the routed database
# ==========================================================================
# The ECO only swaps cells between Vt flavours. Their layouts differ in the
# implant alone, so no wire moves and no routing is needed. A trial with
# hold buffers on run T4's routed database stopped twice in detailed routing
# on pins of untouched flops (DRT-1231). Timing comes from the SPEF
# extracted beside the input database, written after that database was
# saved, because extraction rewrites the routed wires of the session's
# database.
#
# The hold stages load the fast corner alone, since with both corners the
# divided clocks take the slow latency at the fast corner too. One hold
# stage reads the functional SDC and one the shift SDC (ECO_MODE). The setup
# stage loads both. Its hold fixes are confined to paths that only CLK_CORE
# and HCLK time, where both corners are exact, and its swaps to faster
# flavours to those and to paths from them into a partition's divided
# clocks, whose hold reads too low with both corners, never too high. So a
# hold fix there never costs setup and a setup fix never costs hold.
source flow/hub/setup.tcl

set kind $::env(ECO_KIND)
if {$kind eq "setup"} {
  proc read_libraries {} {
    define_corners slow fast
    foreach library $::env(SLOW_LIB_FILES) {
      read_liberty -corner slow $library
    }
    foreach library $::env(FAST_LIB_FILES) {
      read_liberty -corner fast $library
    }
  }
  set corners {slow fast}
} else {
  set corners [list $::env(TOP_CORNER)]
}

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "shift"} {
  read_constraints $::env(SDC_SHIFT)
} else {
  read_constraints $::env(SDC_FUNC)
}
bar_cells
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# --------------------------------------------------------------------------
# Flavour swaps
# --------------------------------------------------------------------------
set slower {_SL _L _L _R}
set faster {_R _L _L _SL}

proc data_cells {end} {
  set cells {}
  foreach point [lrange [get_property $end points] 1 end-1] {
    if {[catch {[sta::sta_to_db_pin [get_property $point pin]] getInst} inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master]
        || [string match ICG* $master] || [string match DLL* $master]
        || ![regexp {_ASAP7_75t_(SL|L|R)$} $master]} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc core_path {end} {
  set launch  [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  return [expr {$launch ne "" && $capture ne ""
    && [get_full_name $launch] in {CLK_CORE HCLK} && [get_full_name $capture] in {CLK_CORE HCLK}}]
}

# Moves inst one flavour along map and returns 1 if it moved.
proc swap_flavour {inst map} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)(_SL|_L|_R)$} $master -> base flavour] || ![dict exists $map $flavour]} {
    return 0
  }
  set target "${base}[dict get $map $flavour]"
  if {$target eq $master || [[ord::get_db] findMaster $target] eq "NULL"} {
    return 0
  }
  # The cell of the slow corner's library, or of the session's only one
  set cells [get_lib_cells */$target]
  set cell [lindex $cells 0]
  foreach candidate $cells {
    if {[string match *_SS_* [get_full_name $candidate]]} {
      set cell $candidate
    }
  }
  replace_cell [$inst getName] $cell
  return 1
}

proc pin_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Each round gathers the data cells of the failing paths and judges them
# all on one timing state, then swaps them together, since every swap
# makes the next slack query time the design again.
# A hold miss whose cells are all of the slowest flavour, or that has no
# cell between a register and the next register or partition pin, can only
# be slowed at its launch register. Run R2 missed hold by 3.1 ps (func,
# through one RVT inverter) and 4.8 ps (shift, no cell) at FF.
# The register goes one flavour slower only while every path from it has
# 300 ps of setup slack at this corner. Slack is read only after every
# path of the round has been read, since a timing update frees the paths.
set launch_registers {}
proc launch_register {end} {
  if {[catch {[sta::sta_to_db_pin [get_property $end startpoint]] getInst} inst]} {
    return {}
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master] || ![regexp {_ASAP7_75t_(SL|L|R)$} $master]} {
    return {}
  }
  dict set ::launch_registers [$inst getName] 1
  return [list $inst]
}

proc slowable {cells} {
  global slower
  foreach inst $cells {
    if {[regexp {_ASAP7_75t(_SL|_L|_R)$} [[$inst getMaster] getName] -> flavour]
        && [dict exists $slower $flavour]} {
      return 1
    }
  }
  return 0
}

proc candidates {ends guard} {
  set cells {}
  foreach end $ends {
    if {$guard && ![core_path $end]} {
      continue
    }
    set found [data_cells $end]
    if {!$guard && ![slowable $found]} {
      set found [launch_register $end]
    }
    foreach inst $found {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

# In a hold round each data cell of a failing path goes one flavour slower.
# With guard set, only core paths are taken, and a cell moves only while
# its setup slack keeps 20 ps.
#
# Flat timing of run R2 read hold 7.5 ps worse than the views on a path
# into a partition (-10.6 ps against -3.1 ps at FF), so the rounds also take
# paths with less than hold_target of slack. A cell of such a path, which
# meets hold on the views, moves only while its setup slack keeps 300 ps
# at this corner, as a launch register does.
set hold_target 10.0
proc hold_rounds {guard} {
  global slower hold_target
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1]
    set failing {}
    set near {}
    foreach end $ends {
      if {[get_property $end slack] < 0} {
        lappend failing $end
      } else {
        lappend near $end
      }
    }
    set rule {}
    foreach inst [candidates $near $guard] {
      dict set rule [$inst getName] [list $inst near]
    }
    foreach inst [candidates $failing $guard] {
      dict set rule [$inst getName] [list $inst failing]
    }
    set chosen {}
    dict for {name entry} $rule {
      lassign $entry inst kind
      if {[dict exists $::launch_registers $name]} {
        set margin 300.0
      } elseif {$kind eq "near"} {
        set margin 300.0
      } else {
        set margin [expr {$guard ? 20.0 : -1e9}]
      }
      if {[pin_slack $inst setup] >= $margin} {
        lappend chosen $inst
      }
    }
    set moved 0
    foreach inst $chosen {
      incr moved [swap_flavour $inst $slower]
    }
    puts "eco hold round $round: [llength $failing] endpoints below 0 ps,\
      [llength $near] below $hold_target ps, $moved cells slower"
    if {!$moved} {
      break
    }
  }
}

# In a setup round, each data cell of a failing core path goes one flavour
# faster while its hold slack keeps 10 ps.
#
# Paths from CLK_CORE or HCLK into a partition's CLK_D2 or CLK_D4 registers
# are taken too, with their launch register: with both corners loaded, a
# divided clock's latency can only make such a capture look later at the
# fast corner, so their hold reads too low, never too high. Run R3 missed
# setup by 13.4 ps at sign-off on ``u_regs.hub_depth[0]`` into partition
# 7, whose data cells were already of the fastest flavour, and whose launch
# register, of the middle one, gives 78.5 ps of clock-to-output.
proc setup_path {end} {
  set launch  [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  if {$launch eq "" || $capture eq ""} {
    return 0
  }
  return [expr {[get_full_name $launch] in {CLK_CORE HCLK}
    && [get_full_name $capture] in {CLK_CORE HCLK CLK_D2 CLK_D4}}]
}

proc setup_candidates {ends} {
  set cells {}
  foreach end $ends {
    if {![setup_path $end]} {
      continue
    }
    set found [data_cells $end]
    if {![catch {[sta::sta_to_db_pin [get_property $end startpoint]] getInst} inst]
        && [regexp {^SDFH.*_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
    foreach inst $found {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

proc setup_rounds {} {
  global faster
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    set chosen {}
    foreach inst [setup_candidates $ends] {
      if {[pin_slack $inst hold] >= 10.0} {
        lappend chosen $inst
      }
    }
    set moved 0
    foreach inst $chosen {
      incr moved [swap_flavour $inst $faster]
    }
    puts "eco setup round $round: [llength $ends] endpoints, $moved cells faster"
    if {!$moved} {
      break
    }
  }
}

# --------------------------------------------------------------------------
# Clock pin slew
# --------------------------------------------------------------------------
# Sign-off holds the clock pins' slew at TT to 60 ps. A register tree leaf
# that drives a clock pin with more than clock_slew_trigger at SS, where
# slew is higher than at TT, goes one flavour faster in the setup stage,
# before its timing rounds. The new flavour drives harder and brings the
# whole leaf earlier: on run R3's database at global route, one BUFx8 leaf
# buffer taken from LVT to SLVT moved its registers 43.7 ps earlier at FF.
# The leaf therefore moves only while its registers keep 60 ps of hold
# slack at their outputs and 100 ps of setup slack at their inputs. In a
# trial of the round at global route with a 38 ps trigger, 33 pins were
# over, among them the partitions' clock pins on the trunk and two SRAMs
# on their own buffers, which the round leaves alone.
set clock_slew_trigger 55.0

# The worst slack of the registers on a leaf net: hold at their outputs or
# setup at their data inputs
proc leaf_slack {net kind} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {$kind eq "hold"} {
      set slack [pin_slack $inst hold]
    } else {
      foreach input [$inst getITerms] {
        set name [[$input getMTerm] getName]
        if {![$input isInputSignal] || $name eq "CLK"} {
          continue
        }
        set value [get_property [get_pins "[$inst getName]/$name"] slack_max]
        if {$value ne "" && $value < $worst} {
          set worst $value
        }
      }
      continue
    }
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_slew_round {} {
  global faster clock_slew_trigger
  set drivers {}
  set pins 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_trigger} {
      continue
    }
    incr pins
    set net [[sta::sta_to_db_pin $pin] getNet]
    # Register tree leaves alone: the partitions' trunk and the SRAMs' own
    # buffers keep their balance.
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set drivers [[$iterm getInst] getName] [list [$iterm getInst] $net]
      }
    }
  }
  set chosen {}
  dict for {name entry} $drivers {
    lassign $entry inst net
    set hold  [leaf_slack $net hold]
    set setup [leaf_slack $net setup]
    puts [format "eco clock slew: %s on %s, registers' hold %.1f ps, setup %.1f ps" \
      $name [$net getName] $hold $setup]
    if {$hold >= 60.0 && $setup >= 100.0} {
      lappend chosen $inst
    }
  }
  set moved 0
  foreach inst $chosen {
    incr moved [swap_flavour $inst $faster]
  }
  puts "eco clock slew: $pins clock pins over $clock_slew_trigger ps, [dict size $drivers] buffers, $moved faster"
}

# --------------------------------------------------------------------------
# Data pin slew
# --------------------------------------------------------------------------
# Sign-off limits slew to 320 ps. Run R3 passed 8 scan-enable pins of slices
# 1 and 2 at SS by up to 5.6 ps on sign-off's extraction. In the setup
# stage the driver of a register data pin with more than data_slew_trigger
# at SS goes one flavour faster while its own hold slack keeps 10 ps.
set data_slew_trigger 290.0
proc data_slew_round {} {
  global faster data_slew_trigger
  set drivers {}
  set pins 0
  foreach pin [all_registers -data_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $data_slew_trigger} {
      continue
    }
    incr pins
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set moved 0
  foreach inst [dict values $drivers] {
    if {[pin_slack $inst hold] >= 10.0} {
      incr moved [swap_flavour $inst $faster]
    }
  }
  puts "eco data slew: $pins register pins over $data_slew_trigger ps, [dict size $drivers] drivers, $moved faster"
}

# --------------------------------------------------------------------------
# Clock insertion
# --------------------------------------------------------------------------
# The CLK_CORE insertion budget is 600 ps at SS from the clk_core pin. In
# run R6 one branch buffer of the register tree drove 22 BUFx8 leaves, whose
# stages took up to 81 ps against 35 to 45 elsewhere, and put 270 top
# registers at 590 to 614 ps. Where a leaf has a register later than the
# trigger, its parent and every leaf below that parent go one flavour
# faster together, so that the branch stays balanced, provided every
# register below keeps clock_insertion_margin of setup at its inputs for
# the earlier edge. The branch's launch and capture move together, and on
# run R6 the hold of its registers changed by at most 4.5 ps, read low in
# this session's two corners.
set clock_insertion_trigger 595.0
set clock_insertion_margin  30.0

proc core_leaf {net} {
  return [string match clknet_leaf_*_clk_core_regs [$net getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc latest_core_register {} {
  set latest 0.0
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![core_leaf $net]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
    }
    if {$arrival > $::clock_insertion_trigger} {
      dict set leaves [$net getName] $net
    }
  }
  return [list $latest $leaves]
}

proc clock_insertion_round {} {
  global faster clock_insertion_trigger clock_insertion_margin
  lassign [latest_core_register] latest leaves
  puts [format "eco clock insertion: %d leaves over %.1f ps, latest %.1f ps" \
    [dict size $leaves] $clock_insertion_trigger $latest]

  # Branches above the late leaves
  set branches {}
  dict for {name net} $leaves {
    set leaf [net_driver $net]
    if {$leaf eq ""} {
      continue
    }
    set input [[$leaf findITerm A] getNet]
    set parent [net_driver $input]
    if {$parent ne "" && [string match clknet_* [$input getName]]} {
      dict set branches [$parent getName] $parent
    }
  }

  set moved 0
  dict for {name parent} $branches {
    set children {}
    set clear 1
    foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set child [$iterm getInst]
      set output [$child findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || ![core_leaf [$output getNet]]} {
        set clear 0
        continue
      }
      lappend children $child
      if {[leaf_slack [$output getNet] setup] < $clock_insertion_margin} {
        set clear 0
      }
    }
    puts "eco clock insertion: branch $name with [llength $children] leaves, [expr {$clear ? {faster} : {left}}]"
    if {$clear} {
      incr moved [swap_flavour $parent $faster]
      foreach child $children {
        incr moved [swap_flavour $child $faster]
      }
    }
  }
  lassign [latest_core_register] latest leaves
  puts [format "eco clock insertion: %d buffers faster, latest %.1f ps" $moved $latest]
}

if {$kind eq "hold"} {
  hold_rounds 0
} else {
  clock_insertion_round
  clock_slew_round
  data_slew_round
  setup_rounds
  hold_rounds 1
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
