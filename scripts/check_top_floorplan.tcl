# ==========================================================================
# check_top_floorplan.tcl : top floorplan, pins and layers against targets
# ==========================================================================

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
set max_channel   12.0
set top_layer     M7
set port_count    8
set sram_orients  {async MY periodic R0}
set north_pins    {clk_core hclk rst_n hresetn div_sync ahb_* scan_en scan_mode scan_in* scan_out*}
set south_pins    {pcs*}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "PASS $message"
}

if {![info exists ::env(CHECK_TOP_DB)] || ![file exists $::env(CHECK_TOP_DB)]} {
  puts "FAIL no top database to check (CHECK_TOP_DB)"
  exit 1
}
read_db $::env(CHECK_TOP_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ==========================================================================
# Macros
# ==========================================================================

# --------------------------------------------------------------------------
# Partitions in port order, unmirrored
# --------------------------------------------------------------------------
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hub_port"} {
    if {![regexp {^u_port([0-9]+)$} [$inst getName] -> k]} {
      fail "partition [$inst getName] is not named u_port0 to u_port7"
      continue
    }
    dict set ports $k $inst
  }
}
set before $failures
if {[dict size $ports] != $port_count} {
  fail "[dict size $ports] partitions, not $port_count"
}
set previous ""
for {set k 0} {$k < $port_count && [dict exists $ports $k]} {incr k} {
  set inst [dict get $ports $k]
  if {[$inst getOrient] ne "R0"} {
    fail "u_port$k in [$inst getOrient], not R0"
  }
  if {![$inst isPlaced]} {
    fail "u_port$k is not placed"
  }
  set box [$inst getBBox]
  if {$previous ne ""} {
    if {[$box xMin] < [$previous xMax]} {
      fail "u_port$k does not stand east of u_port[expr {$k - 1}]"
    }
    if {[$box yMin] != [$previous yMin]} {
      fail "u_port$k is not in one row with u_port[expr {$k - 1}]"
    }
  }
  set previous $box
}
if {$failures == $before} {
  pass "$port_count partitions in R0, west to east in port order"
}

# --------------------------------------------------------------------------
# SRAM orientation
# --------------------------------------------------------------------------
set srams {}
set before $failures
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {u_slice\\?\[?([0-7])\\?\]?\..*u_sram_(async|periodic)\.} [$inst getName] -> k ring]} {
    fail "SRAM [$inst getName] belongs to no slice"
    continue
  }
  dict set srams $k $ring $inst
  set wanted [dict get $sram_orients $ring]
  if {[$inst getOrient] ne $wanted} {
    fail "$ring SRAM of slice $k in [$inst getOrient], not $wanted"
  }
}
set sram_count [expr {[llength [concat {*}[dict values $srams]]] / 2}]
if {$sram_count != 2 * $port_count} {
  fail "$sram_count SRAMs, not [expr {2 * $port_count}]"
}
if {$failures == $before} {
  pass "$sram_count SRAMs, async in MY and periodic in R0"
}

# --------------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------------
# The gaps between neighbouring partitions, at both ends of their row and
# below it, between each partition and the SRAMs behind it, and between
# the SRAMs of neighbouring slots.
set channels {}
if {[dict size $ports] == $port_count} {
  set edge [$die xMin]
  for {set k 0} {$k < $port_count} {incr k} {
    set box [[dict get $ports $k] getBBox]
    lappend channels "west of u_port$k" [microns [expr {[$box xMin] - $edge}]]
    lappend channels "south of u_port$k" [microns [expr {[$box yMin] - [$die yMin]}]]
    if {[dict exists $srams $k]} {
      dict for {ring sram} [dict get $srams $k] {
        lappend channels "between u_port$k and its $ring SRAM" \
          [microns [expr {[[$sram getBBox] yMin] - [$box yMax]}]]
      }
    }
    if {$k > 0 && [dict exists $srams $k async] && [dict exists $srams [expr {$k - 1}] periodic]} {
      set west_sram [[dict get $srams [expr {$k - 1}] periodic] getBBox]
      set east_sram [[dict get $srams $k async] getBBox]
      lappend channels "between the SRAMs of slots [expr {$k - 1}] and $k" \
        [microns [expr {[$east_sram xMin] - [$west_sram xMax]}]]
    }
    set edge [$box xMax]
  }
  lappend channels "east of u_port[expr {$port_count - 1}]" [microns [expr {[$die xMax] - $edge}]]
}
set widest 0.0
set before $failures
foreach {name width} $channels {
  if {$width < 0} {
    fail [format "channel %s is negative (%.3f um), the macros overlap" $name $width]
  } elseif {$width > $max_channel} {
    fail [format "channel %s is %.3f um, over %.1f um" $name $width $max_channel]
  }
  set widest [expr {max($widest, $width)}]
}
if {![llength $channels]} {
  fail "no channel measured"
} elseif {$failures == $before} {
  pass [format "%d channels, widest %.3f um, at most %.1f um" [expr {[llength $channels] / 2}] $widest $max_channel]
}

# ==========================================================================
# Pins
# ==========================================================================

# --------------------------------------------------------------------------
# Sides
# --------------------------------------------------------------------------
proc side_of {box die} {
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return other
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set before $failures
set pcs_x {}
set north_found {}
set counted 0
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
  set side  [side_of $box $die]
  set layer [$box getTechLayer]
  incr counted
  if {[matches $name $south_pins]} {
    set wanted south
    dict set pcs_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[matches $name $north_pins]} {
    set wanted north
    foreach pattern $north_pins {
      if {[string match $pattern $name]} {
        dict incr north_found $pattern
      }
    }
  } else {
    fail "pin $name belongs to no pin group"
    continue
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side edge, not the $wanted"
  }
  if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    fail "pin $name is on [$layer getName], above $top_layer"
  }
}
foreach pattern $north_pins {
  if {![dict exists $north_found $pattern]} {
    fail "no pin matches $pattern"
  }
}
if {![dict size $pcs_x]} {
  fail "no PCS pins"
}
if {$failures == $before} {
  pass "$counted pins: PCS south, clocks, resets, sync, scan and AHB-Lite north"
}

# --------------------------------------------------------------------------
# PCS order
# --------------------------------------------------------------------------
# Each PCS pin stands straight below its partition's pin, so each bus keeps
# the PHYs' bit order, and the ports' groups run west to east from port 0.
set before $failures
set spans {}
set offset {}
dict for {name x} $pcs_x {
  if {![regexp {^pcs([0-9]+)_(.*)$} $name -> k rest]} {
    fail "PCS pin $name names no port"
    continue
  }
  if {![dict exists $ports $k]} {
    fail "PCS pin $name has no partition u_port$k"
    continue
  }
  set iterm [[dict get $ports $k] findITerm "pcs_$rest"]
  if {$iterm eq "NULL"} {
    fail "PCS pin $name has no partition pin pcs_$rest"
    continue
  }
  set box [$iterm getBBox]
  set partition_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$partition_x != $x} {
    dict lappend offset $k [format "%s at x %.3f um, its partition pin at %.3f um" $name [microns $x] [microns $partition_x]]
  }
  if {[dict exists $spans $k]} {
    lassign [dict get $spans $k] low high
    dict set spans $k [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  } else {
    dict set spans $k [list $x $x]
  }
}
dict for {k pins} $offset {
  fail "[llength $pins] PCS pins of port $k are not below their partition pins, first [lindex $pins 0]"
}
for {set k 1} {$k < $port_count} {incr k} {
  if {![dict exists $spans $k] || ![dict exists $spans [expr {$k - 1}]]} {
    fail "port [expr {[dict exists $spans $k] ? $k - 1 : $k}] has no PCS pins"
    continue
  }
  if {[lindex [dict get $spans $k] 0] <= [lindex [dict get $spans [expr {$k - 1}]] 1]} {
    fail "PCS pins of port $k do not all stand east of port [expr {$k - 1}]'s"
  }
}
if {$failures == $before} {
  pass "[dict size $pcs_x] PCS pins below their partition pins, ports 0 to [expr {$port_count - 1}] west to east"
}

# ==========================================================================
# Layers
# ==========================================================================
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level <= 0 || $max_level > $top_level} {
  fail "signal routing set up to level $max_level, not at most $top_layer"
} else {
  pass "signal routing set up to [[$tech findRoutingLayer $max_level] getName]"
}

set high 0
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr straps
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
if {!$straps} {
  fail "no power grid in the database"
} elseif {$high} {
  fail "$high supply shapes above $top_layer"
} else {
  pass "power grid of $straps shapes up to $top_layer"
}

# The flow's routing commands name their layers in the stage scripts
set scripts [glob -nocomplain flow/hub/*.tcl]
set settings 0
foreach script $scripts {
  set channel [open $script]
  set text [read $channel]
  close $channel
  foreach {line range} [regexp -all -inline -line {set_routing_layers.*-signal\s+(\S+)} $text] {
    incr settings
    set highest [lindex [split $range -] end]
    if {[$tech findLayer $highest] eq "NULL" || [[$tech findLayer $highest] getRoutingLevel] > $top_level} {
      fail "[file tail $script] routes signals up to $highest"
    }
  }
}
if {!$settings} {
  fail "no set_routing_layers in flow/hub"
} else {
  pass "$settings routing layer settings in flow/hub, none above $top_layer"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {$failures} {
  puts "check_top_floorplan: $failures failures"
  exit 1
}
puts "check_top_floorplan: all passed"
