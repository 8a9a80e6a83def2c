# ==========================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl

open_stage $::env(STAGE_INPUT)
set block  [ord::get_db_block]
set failed 0

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# read_constraints stops on any warning, such as a name that matches
# nothing. check_setup lists unconstrained endpoints, unclocked registers,
# missing port delays and loops.
read_constraints $::env(SDC)

# A clock output is the root of a generated clock, not an endpoint, but
# OpenSTA still lists it as one. Items that name a clock root are dropped.
set clock_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_roots [get_full_name $source]
  }
}
tee -variable setup_report -quiet {check_setup -verbose}
set findings 0
set items 0
foreach line [split $setup_report "\n"] {
  if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
    if {$findings && !$items} {
      set failed 1
    }
    incr findings
    set items 0
    puts $line
  } elseif {[string trim $line] ne ""} {
    incr items
    if {[string trim $line] ni $clock_roots} {
      puts "FAIL $line"
      set failed 1
    }
  }
}
if {$findings && !$items} {
  set failed 1
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro [$inst getName] is not fixed"
    set failed 1
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro [$inst getName] lies outside the die"
    set failed 1
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macros [$inst getName] and [$other getName] overlap"
      set failed 1
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros checked"

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  puts "FAIL $unconnected supply pins are on no net"
  set failed 1
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL $net: $message"
    set failed 1
  }
}

if {$failed} {
  error "CI checks failed"
}
puts "CI checks passed"
