# ==========================================================================
# flat_clock_report.tcl : insertion and skew across the hierarchy
# ==========================================================================
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set core_limit    [setting CORE_LIMIT 600]
set divided_limit [setting DIVIDED_LIMIT 710]
set skew_limit    [setting SKEW_LIMIT 100]
set pair_depth    [setting PAIR_DEPTH 32]
set out           [setting CLOCK_OUT build/checks/clock]
file mkdir $out
set report $out/flat_clock_report.rpt
set failures 0

proc verdict {ok} {
  if {!$ok} {
    incr ::failures
    return FAIL
  }
  return PASS
}

# ==========================================================================
# Inputs
# ==========================================================================
set inputs [list \
  $::env(CLOCK_PORT_NETLIST) $::env(CLOCK_TOP_NETLIST) \
  $::env(CLOCK_PORT_SPEF)    $::env(CLOCK_TOP_SPEF)]
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    puts "CLOCK input $file is missing  FAIL"
    exit 1
  }
}

# Output-port timing groups in the kit's views are dropped with a warning
suppress_msg 1212

set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach {group release} $releases {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release.lib*]
  }
}
read_liberty $libraries/fakeram_256x64.lib

# The partition is read as a module, so that every copy's tree is timed
# through its own cells and wires.
read_verilog $::env(CLOCK_PORT_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design hub

set ports {0 1 2 3 4 5 6 7}
read_spef $::env(CLOCK_TOP_SPEF)
foreach port $ports {
  read_spef -path u_port$port $::env(CLOCK_PORT_SPEF)
}

# Functional SDC at SS: derates, propagated clocks, and CLK_D2 and CLK_D4
# generated at the partitions' clock outputs from clk_core.
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) SS
set ::flat_hierarchy 1
read_sdc sdc/hub_func.sdc

# ==========================================================================
# Register arrivals
# ==========================================================================
# Late arrival of the rising edge at every register's clock pin, counted
# from the clk_core pin. Clock gates are nodes of the tree, not sinks, and
# the SRAMs' clock pins are listed apart without a limit, as sign-off's
# skew leaves macros out.
#
# all_registers -clock CLK_CORE also returns the divided clocks' registers,
# which it reaches through the divider gates, and the HCLK registers behind
# the HCLK root multiplexer, whose test input it drives. Each register
# therefore belongs to the divided clock that reaches it, and to CLK_CORE
# only where neither a divided clock nor HCLK does.
set arrival {}
set clock_of {}
set sram_arrival {}
foreach cell [all_registers -clock HCLK -cells] {
  dict set clock_of [get_full_name $cell] HCLK
}
foreach clock {CLK_D4 CLK_D2 CLK_CORE} {
  set pins [all_registers -clock $clock -clock_pins]
  set count 0
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $clock_of $name]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {[string match fakeram* $reference]} {
      dict set sram_arrival $name $time
      dict set clock_of $name SRAM
      continue
    }
    if {$time eq "" || abs($time) > 1e6} {
      puts [format "CLOCK %-8s no arrival at %s  FAIL" $clock [get_full_name $pin]]
      incr failures
      continue
    }
    dict set arrival $clock $name $time
    dict set clock_of $name $clock
    incr count
  }
  if {!$count} {
    puts [format "CLOCK %-8s no registers found  FAIL" $clock]
    incr failures
  }
}

# ==========================================================================
# Insertion and skew in each domain
# ==========================================================================
set channel [open $report w]
puts $channel "flat clock report at SS, from the clk_core pin, in ps"
puts $channel "top netlist       $::env(CLOCK_TOP_NETLIST)"
puts $channel "partition netlist $::env(CLOCK_PORT_NETLIST)"
puts $channel ""
puts $channel [format "%-8s %-9s %8s %9s %9s %9s" clock level registers earliest latest mean]

set results {}
foreach clock {CLK_CORE CLK_D2 CLK_D4} {
  if {![dict exists $arrival $clock]} {
    continue
  }
  set times {}
  set earliest_name ""
  set latest_name ""
  foreach level {top partition} {
    set subset {}
    dict for {name time} [dict get $arrival $clock] {
      if {[string match u_port* $name] == ($level eq "partition")} {
        lappend subset $time
      }
    }
    if {[llength $subset]} {
      puts $channel [format "%-8s %-9s %8d %9.1f %9.1f %9.1f" $clock $level [llength $subset] \
        [tcl::mathfunc::min {*}$subset] [tcl::mathfunc::max {*}$subset] \
        [expr {[tcl::mathop::+ 0 {*}$subset] / [llength $subset]}]]
    }
  }
  dict for {name time} [dict get $arrival $clock] {
    if {$earliest_name eq "" || $time < [dict get $arrival $clock $earliest_name]} {
      set earliest_name $name
    }
    if {$latest_name eq "" || $time > [dict get $arrival $clock $latest_name]} {
      set latest_name $name
    }
  }
  if {$clock eq "CLK_CORE" && [dict size $sram_arrival]} {
    set times [dict values $sram_arrival]
    puts $channel [format "%-8s %-9s %8d %9.1f %9.1f %9.1f" $clock sram [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ 0 {*}$times] / [llength $times]}]]
  }
  set sorted [lsort -real -stride 2 -index 1 [dict get $arrival $clock]]
  foreach {name time} [concat [lrange $sorted 0 19] [lrange $sorted end-19 end]] {
    puts $channel [format "%-8s %9.1f  %s" $clock $time $name]
  }
  set earliest [dict get $arrival $clock $earliest_name]
  set latest   [dict get $arrival $clock $latest_name]
  set limit [expr {$clock eq "CLK_CORE" ? $core_limit : $divided_limit}]
  lappend results [format "CLOCK %-8s insertion %8.1f ps  limit %5.0f  %s  (%s)" $clock $latest $limit \
    [verdict [expr {$latest <= $limit}]] $latest_name]
  lappend results [format "CLOCK %-8s skew      %8.1f ps  limit %5.0f  %s  (%s to %s)" $clock \
    [expr {$latest - $earliest}] $skew_limit [verdict [expr {$latest - $earliest <= $skew_limit}]] \
    $earliest_name $latest_name]
}

# ==========================================================================
# Crossing register pairs
# ==========================================================================
# Every setup path between CLK_CORE and CLK_D2 or CLK_D4, in either
# direction, with scan_en held at 0. Crossings carry no logic, so an
# endpoint has few launching registers. PAIR_DEPTH paths per endpoint are
# asked for, and an endpoint that fills them fails the check, since pairs
# beyond them would go unseen.
proc register_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

puts $channel ""
puts $channel [format "%-8s %-10s %7s %9s  %s" clock direction pairs worst "launch to capture"]
foreach clock {CLK_D2 CLK_D4} {
  set pairs {}
  set full 0
  foreach {from to} [list CLK_CORE $clock $clock CLK_CORE] {
    set paths [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 10000000 -endpoint_path_count $pair_depth -unique_paths_to_endpoint]
    set per_endpoint {}
    set direction_pairs {}
    foreach path $paths {
      set launch  [register_of [get_property $path startpoint]]
      set capture [register_of [get_property $path endpoint]]
      dict incr per_endpoint $capture
      if {![dict exists $clock_of $launch] || [dict get $clock_of $launch] ne $from ||
          ![dict exists $clock_of $capture] || [dict get $clock_of $capture] ne $to} {
        continue
      }
      set skew [expr {abs([dict get $arrival $from $launch] - [dict get $arrival $to $capture])}]
      dict set direction_pairs "$launch $capture" $skew
    }
    dict for {capture count} $per_endpoint {
      if {$count >= $pair_depth} {
        incr full
      }
    }
    set worst 0.0
    set worst_pair ""
    dict for {pair skew} $direction_pairs {
      if {$skew >= $worst} {
        set worst $skew
        set worst_pair $pair
      }
    }
    puts $channel [format "%-8s %-10s %7d %9.1f  %s" $clock "$from>$to" [dict size $direction_pairs] $worst \
      [join $worst_pair " to "]]
    set pairs [dict merge $pairs $direction_pairs]
  }
  if {![dict size $pairs]} {
    lappend results [format "CLOCK %-8s crossing  no register pair with CLK_CORE found  FAIL" $clock]
    incr failures
    continue
  }
  if {$full} {
    lappend results [format "CLOCK %-8s crossing  %d endpoints reach %d paths, pairs may be unseen  FAIL" \
      $clock $full $pair_depth]
    incr failures
  }
  set worst 0.0
  set worst_pair ""
  set across 0
  dict for {pair skew} $pairs {
    if {[string match u_port* [lindex $pair 0]] != [string match u_port* [lindex $pair 1]]} {
      incr across
    }
    if {$skew >= $worst} {
      set worst $skew
      set worst_pair $pair
    }
  }
  lappend results [format "CLOCK %-8s crossing  %8.1f ps  limit %5.0f  %s  (%d pairs, %d across the partition edge, worst %s)" \
    $clock $worst $skew_limit [verdict [expr {$worst <= $skew_limit}]] [dict size $pairs] $across \
    [join $worst_pair " to "]]
}

puts $channel ""
foreach line $results {
  puts $line
  puts $channel $line
}
close $channel

if {$failures} {
  puts "flat_clock_report: $failures items FAIL"
  exit 1
}
puts "flat_clock_report: every item PASS"
exit 0
