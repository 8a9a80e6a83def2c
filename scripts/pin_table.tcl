# ==========================================================================
# pin_table.tcl : PCS pin order of the top's database
# ==========================================================================

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
foreach name {PIN_DB PIN_COMMIT PIN_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(PIN_DB)]} {
  puts "FAIL no database at $::env(PIN_DB)"
  exit 1
}
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# --------------------------------------------------------------------------
# PCS pins
# --------------------------------------------------------------------------
# buses: {port signal} -> {bit x layer direction indexed}, one list per pin
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^pcs([0-9]+)_(\w+?)(?:\[([0-9]+)\])?$} $name -> port signal bit]} {
    continue
  }
  set indexed [expr {$bit ne ""}]
  if {!$indexed} {
    set bit 0
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "$name has [llength $bpins] pin shapes"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] != [$die yMin]} {
    fail "$name is not on the south edge (y = [microns [$box yMin]] um)"
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  dict lappend buses [list $port $signal] [list $bit $x [[$box getTechLayer] getName] $direction $indexed]
}
if {![dict size $buses]} {
  puts "FAIL no PCS pins in $::env(PIN_DB)"
  exit 1
}

# --------------------------------------------------------------------------
# Order along the south edge
# --------------------------------------------------------------------------
# rows: {west east port signal direction width layer}
set rows {}
dict for {key pins} $buses {
  lassign $key port signal
  set pins [lsort -integer -index 0 $pins]
  set previous ""
  foreach pin $pins {
    set x [lindex $pin 1]
    if {$previous ne "" && $x <= $previous} {
      fail "pcs${port}_$signal bit [lindex $pin 0] is not east of the bit before it"
    }
    set previous $x
  }
  set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set west [lindex $pins 0 1]
  set east [lindex $pins end 1]
  lappend rows [list $west $east $port $signal [lindex $pins 0 3] [llength $pins] [join $layers ,]]
}
set rows [lsort -integer -index 0 $rows]

# Ports in PHY order from the west, each the same bus sequence.
set sequences {}
set last_port -1
set last_east ""
foreach row $rows {
  lassign $row west east port signal
  if {$last_east ne "" && $west <= $last_east} {
    fail "pcs${port}_$signal overlaps the bus west of it"
  }
  if {$port < $last_port} {
    fail "pcs${port}_$signal lies east of port $last_port"
  }
  set last_port $port
  set last_east $east
  dict lappend sequences $port $signal
}
set ports [dict keys $sequences]
if {$ports ne {0 1 2 3 4 5 6 7}} {
  fail "ports along the edge are {$ports}, not 0 to 7"
}
set reference [dict get $sequences [lindex $ports 0]]
dict for {port sequence} $sequences {
  if {$sequence ne $reference} {
    fail "port $port has the bus order {$sequence}, port [lindex $ports 0] has {$reference}"
  }
}

# Each top pin stands below its partition's pin.
dict for {key pins} $buses {
  lassign $key port signal
  set inst [$block findInst u_port$port]
  if {$inst eq "NULL"} {
    fail "no partition u_port$port"
    continue
  }
  foreach pin $pins {
    lassign $pin bit x layer direction indexed
    set mterm [expr {$indexed ? "pcs_$signal\[$bit\]" : "pcs_$signal"}]
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL"} {
      fail "u_port$port has no pin $mterm"
      continue
    }
    set partition_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    if {$partition_x != $x} {
      fail "pcs${port}_$signal bit $bit is [microns [expr {$x - $partition_x}]] um off u_port$port/$mterm"
    }
  }
}

if {$failures} {
  puts "FAIL $failures faults in the PCS pin order, no table written"
  exit 1
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
set database_time [clock format [file mtime $::env(PIN_DB)] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set header [list Order Port Signal Dir Width Layer "Bit 0 x (um)" "Last bit x (um)"]
set lines {}
set order 0
foreach row $rows {
  lassign $row west east port signal direction width layer
  incr order
  set bits [expr {$width > 1 ? "pcs${port}_$signal\[[expr {$width - 1}]:0\]" : "pcs${port}_$signal"}]
  lappend lines [list $order $port "``$bits``" $direction $width $layer \
    [format %.3f [microns $west]] [format %.3f [microns $east]]]
}

set widths {}
foreach column [lsearch -all $header *] {
  set widest [string length [lindex $header $column]]
  foreach line $lines {
    set widest [expr {max($widest, [string length [lindex $line $column]])}]
  }
  lappend widths $widest
}
proc table_line {cells widths} {
  set text {}
  foreach cell $cells width $widths {
    lappend text [format "%-${width}s" $cell]
  }
  return [string trimright [join $text " "]]
}
set rule [table_line [lmap width $widths {string repeat = $width}] $widths]

set channel [open $::env(PIN_TABLE) w]
puts $channel ".. =========================================================================="
puts $channel ".. [file tail $::env(PIN_TABLE)] : PCS pin order, generated by scripts/pin_table.tcl"
puts $channel ".. =========================================================================="
puts $channel ""
puts $channel "The table below is generated by ``scripts/pin_table.tcl`` from the database"
puts $channel "``$::env(PIN_DB)``, written $database_time and built from"
puts $channel "commit $::env(PIN_COMMIT). It lists the $order PCS buses of the top along the"
puts $channel "south edge from west to east. Bit 0 of every bus is its westmost pin, and"
puts $channel "every pin stands at the x of its partition's pin."
puts $channel ""
puts $channel $rule
puts $channel [table_line $header $widths]
puts $channel $rule
foreach line $lines {
  puts $channel [table_line $line $widths]
}
puts $channel $rule
close $channel

puts "PASS $order PCS buses of ports 0 to 7 in PHY order, written to $::env(PIN_TABLE)"
