# ==========================================================================
# cts.tcl : core clock tree with macro clock pins on taps
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
read_constraints $::env(SDC_FUNC)
bar_cells
set block [ord::get_db_block]

# Clock wires run on M5, whose resistance is a third of the platform's
# estimate for clock nets.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------
# The CLK_CORE registers that a path from an input reaches or that start a
# path to an output. They are found before the macro clock pins come off
# the net, since the timer crashed on find_timing_paths after that edit.
set inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in {clk_core hclk}} continue
  set port
}]
# Paths as the SDC times them, so that scan_en and scan_mode, held at 0 in
# the functional mode, add no register. A search frees the paths of the
# one before, so each is read at once.
proc port_registers {paths end} {
  set pins {}
  foreach path $paths {
    set pin [get_property $path $end]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    set clock [get_property $path ${end}_clock]
    if {$clock ne "" && [get_full_name $clock] eq "CLK_CORE"} {
      lappend pins [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
    }
  }
  return $pins
}
set port_clock_pins [lsort -unique [concat \
  [port_registers [find_timing_paths -from $inputs -path_delay max \
     -group_path_count 100000 -endpoint_path_count 1] endpoint] \
  [port_registers [find_timing_paths -to [all_outputs] -path_delay max \
     -group_path_count 100000 -endpoint_path_count 1] startpoint]]]

# --------------------------------------------------------------------------
# Macro clock pins off the tree
# --------------------------------------------------------------------------
# The tree builder would put SRAMs and partitions on one macro tree and
# clock the SRAMs well ahead of the slice registers. Both are taken off
# while the register tree is built. The SRAMs then join the register tree
# and the partitions a trunk of their own.
set core_net [[$block findBTerm clk_core] getNet]
set srams      {}
set partitions {}
foreach iterm [$core_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend srams $iterm
  } elseif {$master eq "hub_port"} {
    lappend partitions $iterm
  }
}
foreach iterm [concat $srams $partitions] {
  $iterm disconnect
}

# --------------------------------------------------------------------------
# Register tree
# --------------------------------------------------------------------------
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr none

proc center {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# --------------------------------------------------------------------------
# Stray sinks
# --------------------------------------------------------------------------
# Sink clustering left a few registers up to 83 um from their leaf buffer
# (run F1), where most sit within 10 um, and one clock pin had 90 ps of
# slew at TT. A register more than 40 um from its leaf buffer moves to the
# nearest leaf buffer of the same tree.
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaves $tree [list $net {*}[center [[$iterm getInst] getBBox]]]
    }
  }
}
set moved 0
dict for {tree buffers} $leaves {
  foreach buffer $buffers {
    lassign $buffer net buffer_x buffer_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [center [$inst getBBox]] x y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$distance <= 40.0} {
        continue
      }
      set nearest $net
      set nearest_distance $distance
      foreach other $buffers {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $nearest_distance} {
          set nearest $other_net
          set nearest_distance $other_distance
        }
      }
      if {$nearest ne $net} {
        $iterm disconnect
        $iterm connect $nearest
        incr moved
        puts [format "stray sink %s: %.1f um from %s, now %.1f um from %s" \
          [$inst getName] $distance [$net getName] $nearest_distance [$nearest getName]]
      }
    }
  }
}
puts "stray sinks moved: $moved"

# The divided clocks have no source until the partitions are back on the
# tree, so only the core clock is propagated for now.
set_propagated_clock [get_clocks CLK_CORE]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Tree arrivals
# --------------------------------------------------------------------------
proc clock_arrival {pin} {
  set arrivals {}
  foreach vertex [[sta::find_pin $pin] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      lappend arrivals [[$paths next] arrival]
    }
    $paths finish
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}$arrivals]]
}

# Every tree buffer with its output net, place, arrival and whether it
# drives registers
sta::worst_slack_cmd max
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf 0
  foreach sink [$net getITerms] {
    if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  set arrival [clock_arrival "[$inst getName]/Y"]
  if {$arrival eq ""} {
    continue
  }
  lappend taps [list $net {*}[center [$inst getBBox]] $arrival $leaf]
}

# --------------------------------------------------------------------------
# Port registers near their mean arrival
# --------------------------------------------------------------------------
# Sign-off holds the CLK_CORE registers at the top's ports, those that a
# path from an input reaches or that start a path to an output, within
# 50 ps of their mean arrival. The register tree spreads its leaves over
# about 120 ps, and in run R1 the last register of scan chain 0 sat on a
# leaf 89.6 ps after the mean of the nine. In trial T7 every leaf within
# 40 um of that register came within 35 ps of the mean at best. A port
# register more than 20 ps from the mean therefore joins the register
# tree net within 60 um, leaf or not, whose arrival, with 0.35 ps per um
# of wire, comes nearest the mean, as the SRAMs do below. It also moves
# beside that net's buffer, and legalization finds it a site. In run R2
# the register joined a leaf up to 60 um away but kept its place, and its
# clock pin had 133 ps of slew at TT against 60 ps (three pins over).
set port_limit 20.0
set port_reach 60.0
set tap_wire   0.35
set arrivals {}
foreach iterm $port_clock_pins {
  dict set arrivals $iterm [clock_arrival "[[$iterm getInst] getName]/CLK"]
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [llength $port_clock_pins]}]
puts [format "port registers: %d on CLK_CORE, mean arrival %.1f ps" [llength $port_clock_pins] $port_mean]
dict for {iterm arrival} $arrivals {
  set name [[$iterm getInst] getName]
  if {abs($arrival - $port_mean) <= $port_limit} {
    puts [format "port register %s: %.1f ps" $name $arrival]
    continue
  }
  lassign [center [[$iterm getInst] getBBox]] x y
  set best ""
  set best_error [expr {abs($arrival - $port_mean)}]
  foreach tap $taps {
    lassign $tap net tap_x tap_y tap_arrival leaf
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $port_reach || ![string match *clk_core_regs [$net getName]]} {
      continue
    }
    set error [expr {abs($tap_arrival + $tap_wire * $distance - $port_mean)}]
    if {$error < $best_error} {
      set best $net
      set best_x $tap_x
      set best_y $tap_y
      set best_error $error
    }
  }
  if {$best eq ""} {
    puts [format "port register %s: %.1f ps, no nearer leaf" $name $arrival]
    continue
  }
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  [$iterm getInst] setLocation [ord::microns_to_dbu $best_x] [ord::microns_to_dbu $best_y]
  puts [format "port register %s: %.1f ps on %s, now on %s, about %.1f ps from the mean" \
    $name $arrival $old [$best getName] $best_error]
}
estimate_parasitics -placement

# --------------------------------------------------------------------------
# SRAM clock pins on the register tree
# --------------------------------------------------------------------------
# An SRAM input needs about 50 ps of hold, so each SRAM is clocked that much
# ahead of the slice registers that write it. Its read data has the access
# time to spare against the registers that capture it.
#
# The SRAM's clock pin loads 25 fF, as much as forty register clock pins.
# In run R2 each SRAM hung directly on a tree net, and a leaf that also
# clocked registers was slowed by that load: three of its registers had up
# to 133 ps of clock slew at TT against 60 ps, and late leaves spread the
# top's CLK_CORE registers over 109 ps. Each SRAM therefore gets a buffer
# of its own beside its clock pin, so that the tree net carries a buffer
# input in place of the pin at the end of its wire. The SRAM's arrival is
# aimed 60 ps before its nearest leaf: a first tree net is chosen with an
# estimate of the buffer's delay, the buffer's delay to the SRAM is then
# measured, and the buffer's input moves to the tree net within 100 um
# whose arrival, with that delay and 0.35 ps per um of wire, comes nearest.
# The measurement and the move are made twice. In a trial with the buffer
# beside the tree net's driver instead, the wire to the pin's 25 fF made
# the buffer's delay 58 to 183 ps at SS, and the SRAMs missed their aim by
# up to 90 ps.
set sram_lead   60.0
set sram_reach  100.0
set tap_wire    0.35
set sram_buffer 40.0

# The register tree net within reach of (x, y) whose arrival plus delay
# comes nearest target, as {net arrival x y error}
proc nearest_tap {taps x y target delay} {
  set best {}
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival leaf
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $::sram_reach || ![string match *clk_core_regs [$net getName]]} {
      continue
    }
    set error [expr {abs($arrival + $delay + $::tap_wire * $distance - $target)}]
    if {$error < $best_error} {
      set best [list $net $arrival $tap_x $tap_y $error]
      set best_error $error
    }
  }
  if {![llength $best]} {
    error "no register tree net within $::sram_reach um of ($x, $y)"
  }
  return $best
}

set sram_plan {}
foreach iterm $srams {
  set sram [[$iterm getInst] getName]
  lassign [center [$iterm getBBox]] x y
  set leaf_arrival 0.0
  set leaf_distance 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival leaf
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$leaf && $distance < $leaf_distance} {
      set leaf_arrival $arrival
      set leaf_distance $distance
    }
  }
  set target [expr {$leaf_arrival - $sram_lead}]
  lassign [nearest_tap $taps $x $y $target $sram_buffer] net arrival tap_x tap_y
  $iterm connect $net
  dict set sram_plan $iterm [list $x $y $target $net $arrival $tap_x $tap_y]
}
# The buffers go in once the pins are on the tree and the parasitics know
# of it, since insert_buffer stops on a net edited since the last estimate.
estimate_parasitics -placement
dict for {iterm plan} $sram_plan {
  lassign $plan x y target net arrival tap_x tap_y
  set sram [[$iterm getInst] getName]
  regsub -all {[^A-Za-z0-9]+} $sram _ tag
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $sram/clk] \
    -buffer_name clkbuf_sram_$tag -net_name clknet_sram_$tag -location [list $x $y]
  [$iterm getNet] setSigType CLOCK
}
estimate_parasitics -placement
sta::worst_slack_cmd max

proc sram_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "no driver on the clock net of [[$iterm getInst] getName]"
}

# The measured delay from the tree net to the SRAM, and the next choice
set moved_buffers 0
for {set pass 1} {$pass <= 2} {incr pass} {
  dict for {iterm plan} $sram_plan {
    lassign $plan x y target net arrival tap_x tap_y
    set sram [[$iterm getInst] getName]
    set delay [expr {[clock_arrival $sram/clk] - $arrival}]
    set old_distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    lassign [nearest_tap $taps $x $y $target [expr {$delay - $tap_wire * $old_distance}]] \
      new_net new_arrival new_x new_y error
    puts [format "pass %d: %-40s buffer delay %5.1f ps, aimed at %6.1f ps, now on %s (%.1f ps off)" \
      $pass $sram $delay $target [$new_net getName] $error]
    if {$new_net ne $net} {
      set buffer [sram_driver $iterm]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $new_net
      dict set sram_plan $iterm [list $x $y $target $new_net $new_arrival $new_x $new_y]
      incr moved_buffers
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "SRAM buffer moves: $moved_buffers"
dict for {iterm plan} $sram_plan {
  set sram [[$iterm getInst] getName]
  puts [format "%-40s clock %6.1f ps, aimed at %6.1f ps" $sram [clock_arrival $sram/clk] [lindex $plan 2]]
}

# --------------------------------------------------------------------------
# Partition clock trunk
# --------------------------------------------------------------------------
# The partitions' clock pins hang on a trunk of their own along the north
# edge of the partition row: a root buffer at the middle, one buffer for
# each half and one for each pair of slots, so every pin sees the same
# three buffers and the same length of wire. The rx_ and tx_ buses meet
# the partition's CLK_D2 registers, which lag its clk_core pin by the clock
# gate, the loop and their own tree, so the pins lead the top's registers
# by that lag, read from the partition's slow view. The few cfg_ and stat_
# bits meet its CLK_CORE registers, which lag less.
set view [read [set file [open $::env(PARTITION_SLOW_LIB)]]]
close $file

proc view_value {view pin kind} {
  set start [string first "pin(\"$pin\")" $view]
  set start [string first "timing_type : $kind" $view $start]
  regexp -start $start {values\("([-0-9.]+)"\)} $view -> value
  return $value
}

set core_lag [view_value $view clk_core max_clock_tree_path]
set d2_tree  [view_value $view clk_d2 max_clock_tree_path]
puts [format "partition trees: CLK_CORE %.1f ps, CLK_D2 %.1f ps after their pins" $core_lag $d2_tree]

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

set pins {}
foreach iterm $partitions {
  regexp {u_port([0-7])} [[$iterm getInst] getName] -> k
  dict set pins $k $iterm
}
set pin_y   [lindex [center [[dict get $pins 0] getBBox]] 1]
set trunk_y [expr {$pin_y + 2.0}]

proc pin_x {iterm} {
  return [lindex [center [$iterm getBBox]] 0]
}

set pair_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend pair_x [expr {([pin_x [dict get $pins [expr {2 * $pair}]]] + [pin_x [dict get $pins [expr {2 * $pair + 1}]]]) / 2.0}]
}
set half_x [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2.0}] \
                 [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2.0}]]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2.0}]

set root_net [trunk_buffer clktrunk_root $root_x $trunk_y $core_net]
for {set half 0} {$half < 2} {incr half} {
  set half_net [trunk_buffer clktrunk_half$half [lindex $half_x $half] $trunk_y $root_net]
  for {set pair [expr {2 * $half}]} {$pair < 2 * $half + 2} {incr pair} {
    set pair_net [trunk_buffer clktrunk_pair$pair [lindex $pair_x $pair] $trunk_y $half_net]
    foreach k [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      [dict get $pins $k] connect $pair_net
    }
  }
}
global_connect

# --------------------------------------------------------------------------
# Register tree delay
# --------------------------------------------------------------------------
# The trunk reaches the partition pins sooner than the pin lead asks, so
# the top's registers, with the SRAMs on their tree, are delayed at the
# register tree's root until they meet the partitions' CLK_D2 registers.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

proc mean_pin_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "no clock arrives at [lindex $pins 0] and the rest"
  }
  return [expr {$total / $count}]
}

# A partition's CLK_D2 registers lag its clk_d2 pin by their tree, and the
# pin lags clk_core by the divider gate and the loop through the top.
sta::worst_slack_cmd max
set lags {}
foreach iterm $partitions {
  set port [[$iterm getInst] getName]
  lappend lags [expr {[clock_arrival $port/clk_d2] - [clock_arrival $port/clk_core] + $d2_tree}]
}
set pin_lead [expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}]
puts [format "partition CLK_D2 registers %.1f ps after the clk_core pin" $pin_lead]

set flop_pins {}
foreach pin [all_registers -clock CLK_CORE -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_pins [get_full_name $pin]
  }
}
set port_pins [lmap iterm $partitions {string cat [[$iterm getInst] getName] /clk_core}]
# The top's registers stop at about 568 ps on average, within the 600 ps
# limit on CLK_CORE insertion with the late derate and the registers'
# spread in, and the rx_ and tx_ buses take the rest of the skew to the
# partitions' CLK_D2 registers. At 580 ps (run R3, four BUFx4 LVT stages)
# the clock report's latest CLK_CORE register came to 605.5 ps, with the
# mean at 580.8 ps in this stage. Whole stages are too coarse: three LVT
# stages gave 553.8 ps (trial T12), which would add 27 ps to R3's 66.9 ps
# of skew at the CLK_D2 crossing pairs and take 27 ps from the partitions'
# CLK_CORE outputs into the top, at +10.4 ps in R3; four SLVT stages gave
# about 558 ps and five 577.7 ps (T12, about 19.5 ps each against 25.6 ps
# in LVT). So LVT stages go in until the mean reaches the target, and
# then, one stage at a time, go to SLVT while the mean is more than
# 3 ps over it, about 6 ps a stage.
set insertion_cap 568.0
set target [expr {min([mean_pin_arrival $port_pins] + $pin_lead, $insertion_cap)}]
set register_roots {}
foreach iterm [$core_net getITerms] {
  if {[[$iterm getInst] getName] ne "clktrunk_root"} {
    lappend register_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set stages {}
set root_inst [$block findInst [get_full_name [get_cells -of_objects [lindex $register_roots 0]]]]
set location [lmap coordinate [$root_inst getLocation] {ord::dbu_to_microns $coordinate}]
while {[mean_pin_arrival $flop_pins] < $target - 3.0 && [llength $stages] < 12} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $register_roots \
    -buffer_name clk_core_delay -net_name clk_core_delay_net -location $location
  estimate_parasitics -placement
  set root_net [get_nets -of_objects [lindex $register_roots 0]]
  lappend stages [get_full_name [get_cells -of_objects \
    [get_pins -of_objects $root_net -filter "direction==output"]]]
}
set faster 0
foreach stage $stages {
  if {[mean_pin_arrival $flop_pins] <= $target + 3.0} {
    break
  }
  replace_cell [get_cells $stage] BUFx4_ASAP7_75t_SL
  estimate_parasitics -placement
  incr faster
}
set stages [llength $stages]
puts [format "register tree: %d delay stages, %d in SLVT" $stages $faster]
puts [format "register tree: %d delay stages, registers %.1f ps against %.1f ps" \
  $stages [mean_pin_arrival $flop_pins] $target]

# --------------------------------------------------------------------------
# Legalisation and reports
# --------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
set total 0.0
set flops [get_cells -filter "ref_name =~ SDFH*"]
foreach flop $flops {
  set total [expr {$total + [clock_arrival "[get_full_name $flop]/CLK"]}]
}
set registers [expr {$total / [llength $flops]}]
# The spread of the CLK_CORE registers, against the clock report's 100 ps.
# all_registers -clock CLK_CORE also gives the HCLK registers behind the
# HCLK root multiplexer, whose test input CLK_CORE drives.
set hclk_pins {}
foreach pin [all_registers -clock HCLK -clock_pins] {
  dict set hclk_pins [get_full_name $pin] 1
}
set earliest 1e9
set latest -1e9
foreach pin $flop_pins {
  if {[dict exists $hclk_pins $pin]} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $pin
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $pin
  }
}
puts [format "CLK_CORE registers from %.1f ps (%s) to %.1f ps (%s)" $earliest $earliest_pin $latest $latest_pin]
puts [format "top registers %.1f ps, partition pins aimed at %.1f ps" $registers [expr {$registers - $pin_lead}]]
foreach iterm $partitions {
  set name "[[$iterm getInst] getName]/clk_core"
  puts [format "%-20s %.1f ps" $name [clock_arrival $name]]
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
save_stage $::env(STAGE_OUTPUT)
