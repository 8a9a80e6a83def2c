# ==========================================================================
# macro_check.tcl : macro legality and channel widths of the top
# ==========================================================================

# Stops the flow on a macro outside the die, off its grid, in a wrong
# orientation or over another macro, and on a channel wider than the limit.
proc check_macros { max_channel } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macros {}
  set ports {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
           || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
      error "Macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if { $y % 270 != 0 } {
      error "Macro $name is off the row grid"
    }
    if { $master == "hub_port" } {
      if { $x % $site_width != 0 || $x % 48 != 0 } {
        error "Partition $name is off the site grid or the M5 tracks"
      }
      if { [$inst getOrient] != "R0" } {
        error "Partition $name is not in R0"
      }
      regexp {([0-7])$} $name -> k
      dict set ports $k $box
    } elseif { [regexp {u_sram_async} $name] && [$inst getOrient] != "MY" } {
      error "Async SRAM $name is not in MY"
    } elseif { [regexp {u_sram_periodic} $name] && [$inst getOrient] != "R0" } {
      error "Periodic SRAM $name is not in R0"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
             && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        error "Macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  # Channels between partitions and along the south edge
  set previous_edge [$die xMin]
  for { set k 0 } { $k < 8 } { incr k } {
    set box [dict get $ports $k]
    set west [ord::dbu_to_microns [expr { [$box xMin] - $previous_edge }]]
    set south [ord::dbu_to_microns [expr { [$box yMin] - [$die yMin] }]]
    puts [format "Channel west of u_port%d %8.3f um   south %8.3f um" $k $west $south]
    if { $west > $max_channel || $south > $max_channel } {
      error "Channel at u_port$k is wider than $max_channel um"
    }
    set previous_edge [$box xMax]
  }
  set east [ord::dbu_to_microns [expr { [$die xMax] - $previous_edge }]]
  puts [format "Channel east of u_port7 %8.3f um" $east]
  if { $east > $max_channel } {
    error "Channel east of u_port7 is wider than $max_channel um"
  }
  puts "Macros legal: [llength $macros]"
}
