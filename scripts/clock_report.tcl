# ==========================================================================
# clock_report.tcl : partition insertion delay and skew against limits
# ==========================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database      [setting CLOCK_DB ""]
set spef          [setting CLOCK_SPEF ""]
set sdc           [setting CLOCK_SDC sdc/hub_port_func.sdc]
set top_share     [setting TOP_SHARE 270]
set core_limit    [setting CORE_LIMIT 600]
set divided_limit [setting DIVIDED_LIMIT 710]
set skew_limit    [setting SKEW_LIMIT 100]
set failures 0

proc verdict {ok} {
  if {!$ok} {
    incr ::failures
    return FAIL
  }
  return PASS
}

# ==========================================================================
# Design at SS
# ==========================================================================
if {$database eq "" || ![file exists $database]} {
  puts "FAIL no database (CLOCK_DB=$database)"
  exit 1
}
set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
source [setting ORFS_VARS build/hub_port/objects/vars.tcl]
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database
source $::env(SET_RC_TCL)

# The SDC sets the 5% derates and, once the tree is built, propagates the
# clocks and measures the loop latency of CLK_D2 and CLK_D4.
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock_report: $database at SS, parasitics from $parasitics, top's share $top_share ps"

# ==========================================================================
# Register arrivals
# ==========================================================================
# Late arrival of the rising edge at each register's clock pin, source
# latency included, in ps.
set arrival {}
set clock_of {}
foreach clock {CLK_CORE CLK_D2 CLK_D4} {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    puts [format "%-9s no registers found  FAIL" $clock]
    incr failures
    continue
  }
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || abs($time) > 1e6} {
      puts [format "%-9s no arrival at %s  FAIL" $clock [get_full_name $pin]]
      incr failures
      continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    dict set arrival $clock $instance $time
    dict set clock_of $instance $clock
  }
}

# ==========================================================================
# Insertion delay and skew per clock
# ==========================================================================
puts [format "%-9s %-10s %9s %9s %9s  %s" clock item partition total limit result]
foreach clock [dict keys $arrival] {
  set times [dict values [dict get $arrival $clock]]
  set latest  [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set limit [expr {$clock eq "CLK_CORE" ? $core_limit : $divided_limit}]
  set total [expr {$latest + $top_share}]
  puts [format "%-9s %-10s %9.1f %9.1f %9.1f  %s" $clock insertion $latest $total $limit \
    [verdict [expr {$total <= $limit}]]]
  set skew [expr {$latest - $earliest}]
  puts [format "%-9s %-10s %9.1f %9.1f %9.1f  %s" $clock skew $skew $skew $skew_limit \
    [verdict [expr {$skew <= $skew_limit}]]]
}

# ==========================================================================
# Crossing register pairs
# ==========================================================================
# Every data path between a CLK_CORE register and a CLK_D2 or CLK_D4
# register, in either direction, with scan_en held at 0 by the SDC.
set pairs {}
if {[dict exists $arrival CLK_CORE]} {
  foreach core [dict keys [dict get $arrival CLK_CORE]] {
    set cell [get_cells $core]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set others {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      lappend others [get_full_name [get_cells -quiet -of_objects $pin]]
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      lappend others [get_full_name [get_cells -quiet -of_objects $pin]]
    }
    foreach other [lsort -unique $others] {
      if {![dict exists $clock_of $other]} {
        continue
      }
      set clock [dict get $clock_of $other]
      if {$clock ne "CLK_CORE"} {
        set skew [expr {abs([dict get $arrival CLK_CORE $core] - [dict get $arrival $clock $other])}]
        dict set pairs $clock "$core $other" $skew
      }
    }
  }
}

foreach clock {CLK_D2 CLK_D4} {
  if {![dict exists $pairs $clock]} {
    puts [format "%-9s no crossing register pair with CLK_CORE found  FAIL" $clock]
    incr failures
    continue
  }
  set worst_pair ""
  set worst 0.0
  dict for {pair skew} [dict get $pairs $clock] {
    if {$skew >= $worst} {
      set worst $skew
      set worst_pair $pair
    }
  }
  set count [dict size [dict get $pairs $clock]]
  puts [format "%-9s %-10s %9.1f %9.1f %9.1f  %s  (%d pairs, worst %s)" $clock crossing \
    $worst $worst $skew_limit [verdict [expr {$worst <= $skew_limit}]] $count [join $worst_pair " to "]]
}

if {$failures} {
  puts "clock_report: $failures items FAIL"
  exit 1
}
puts "clock_report: every item PASS"
exit 0
