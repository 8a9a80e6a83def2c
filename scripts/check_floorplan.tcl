# ==========================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ==========================================================================

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
# Routed utilization of 58%. Run R2's partition grew from 51.5% at global
# placement to 57.9% routed, so the figure at global placement may be at
# most 58 / 1.124. Run P6 grew by 1.14, with the tree's dummy loads, which
# R2's tree leaves out.
set routed_utilization 58.0
set growth             1.124
set top_layer          M5
set pin_layers         {M3 M5}
set chain_count        4
set south_pins         {pcs_*}
set adjacent_clocks    {clk_d2_out clk_d2 clk_d4_out clk_d4}
set macro_orients      {R0 MY}
set tracks             {M3 {0.009 0.036} M5 {0.012 0.048}}

# A miss listed in signoff/pending under its key is reported as open and
# does not fail the check.
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $channel
}

set failures 0
proc fail {message {key ""}} {
  global failures pending
  if {$key ne "" && [dict exists $pending $key]} {
    puts "OPEN $message (signoff/pending: $key)"
    return
  }
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "PASS $message"
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL no placed database to check (CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# A routed database is held to the routed figure itself
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set growth 1.0
}
set placed [expr {100.0 * $cell_area / $core_area}]
set limit  [expr {$routed_utilization / $growth}]
set message [format "utilization %.1f%% (projected routed %.1f%%), at most %.1f%% at this stage" \
  $placed [expr {$placed * $growth}] $limit]
if {$placed > $limit} {
  fail $message floorplan_utilization
} else {
  pass $message
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
# No cell's centre outside the core, which keeps the outer rows of the north
# and south edges free for the boundary rails and pin access. Centres are
# used so that the check also holds before legalization.
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
  }
}
if {$outside} {
  fail "$outside instances lie outside the core"
} else {
  pass "every instance lies inside the core"
}

# --------------------------------------------------------------------------
# Pins: sides, layers, tracks and the clock group
# --------------------------------------------------------------------------
set die [$block getDieArea]
set north {}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name has no shape"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set side  [expr {[$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "other")}]
  set wanted north
  foreach pattern $south_pins {
    if {[string match $pattern $name]} {
      set wanted south
    }
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side edge, not the $wanted"
    incr misplaced
  }
  if {$layer ni $pin_layers} {
    fail "pin $name is on $layer"
    incr misplaced
  } else {
    lassign [dict get $tracks $layer] offset pitch
    set steps [expr {($x - $offset) / $pitch}]
    if {abs($steps - round($steps)) > 0.01} {
      fail "pin $name at x $x um is off the $layer tracks"
      incr misplaced
    }
  }
  if {$side eq "north"} {
    lappend north [list $x $name]
  }
}
if {!$misplaced} {
  pass "every pin on its edge, on [join $pin_layers /] tracks"
}

set north_order {}
foreach entry [lsort -real -index 0 $north] {
  lappend north_order [lindex $entry 1]
}
set positions {}
foreach clock $adjacent_clocks {
  lappend positions [lsearch -exact $north_order $clock]
}
set positions [lsort -integer $positions]
if {[lindex $positions 0] < 0 ||
    [lindex $positions end] - [lindex $positions 0] != [llength $adjacent_clocks] - 1} {
  fail "clock pins [join $adjacent_clocks {, }] are not adjacent on the north edge"
} else {
  pass "clock pins adjacent on the north edge"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set macros 0
set before $failures
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni $macro_orients} {
      fail "macro [$inst getName] in [$inst getOrient]"
    }
  }
}
if {$failures == $before} {
  pass "$macros macros, orientations [join $macro_orients /] only"
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level > $top_level} {
  fail "signal routing allowed up to level $max_level, above $top_layer"
} else {
  pass "signal routing at most $top_layer"
}
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    fail "no $net supply pins"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_layer} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high supply shapes or pins are not within $top_layer, or pins not on it"
} else {
  pass "power grid up to $top_layer, supply pins on $top_layer"
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Each chain is traced from its scan input through SI and QN to its scan
# output, across the buffers and inverters that repair inserts and the
# lockup latches where a chain changes clock tree. Every scan flop is on
# exactly one chain, the chains are balanced, and no flop with an
# asynchronous reset (a synchroniser's) is on one.
proc next_on_chain {net scan_out} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set buffered {}
    foreach net $nets {
      if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
        return [list out $scan_out]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master] || ([regexp {^DLL} $master] && [[$iterm getMTerm] getName] eq "D")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend buffered [$output getNet]
            }
          }
        }
      }
    }
    set nets $buffered
  }
  return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set before $failures
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set reached 0
  while {$net ne "NULL"} {
    lassign [next_on_chain $net $scan_out] kind next
    if {$kind eq "out"} {
      set reached 1
      break
    }
    if {$kind ne "flop"} {
      break
    }
    set name [$next getName]
    if {[dict exists $scan_flops $name] && [dict get $scan_flops $name]} {
      fail "chain $chain loops at $name"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached} {
    fail "chain $chain does not reach scan_out\[$chain\] ($length flops)"
  }
  lappend lengths $length
}
set orphans 0
dict for {name on_chain} $scan_flops {
  if {!$on_chain} {
    incr orphans
  }
}
if {$orphans} {
  fail "$orphans scan flops are on no chain"
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  fail "chains are unbalanced: $lengths"
}
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]] &&
      [$inst findITerm SI] ne "NULL"} {
    fail "synchroniser flop [$inst getName] has a scan input"
  }
}
if {$failures == $before} {
  pass "$chain_count chains of [join $lengths {, }] flops"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
