# ==========================================================================
# chains.tcl : netlist and traced scan chains of a placed level
# ==========================================================================
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out   $::env(SCAN_OUT)
file mkdir $out

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
# Taps and fillers have no signal pins and no simulation model. They are
# removed in this session only, which never writes the database.
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $out/[$block getName].v

# A net that carries a port's name without being on that port is joined to
# the port in the written netlist.
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    puts "warning: net [$bterm getName] is not on its port, so the netlist joins them"
  }
}

# --------------------------------------------------------------------------
# Partition chains
# --------------------------------------------------------------------------
# Each line of a table holds the chain, its length in flops and its count
# of inversions from scan_in to scan_out. At the top each hub_port instance
# is a block, whose chains come from the partition's table.
set partition_chains {}
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set file [open $::env(SCAN_PARTITION_CHAINS)]
  foreach line [split [read -nonewline $file] "\n"] {
    lassign $line chain length inversions
    dict set partition_chains $chain [list $length $inversions]
  }
  close $file
}

# --------------------------------------------------------------------------
# Tracing
# --------------------------------------------------------------------------
# From a net, the next chain element is the one scan input, block scan
# input or scan output reached through buffers, inverters and lockup
# latches alone. Any other count means a broken or forked chain.
proc next_element {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {$master eq "hub_port" && [string match "scan_in*" $pin]} {
        lappend found [list block $iterm $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        lappend pending [list [[$inst findITerm Q] getNet] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName]: [llength $found] chain elements follow, expected one"
  }
  return [lindex $found 0]
}

proc bus_index {name} {
  regexp {\[(\d+)\]} $name -> index
  return $index
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------
set flop_limit [llength [$block getInsts]]
set table [open $out/chains.txt w]
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} {
    continue
  }
  set chain      [bus_index [$bterm getName]]
  set length     0
  set inversions 0
  set net        [$bterm getNet]
  while {1} {
    lassign [next_element $net] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      break
    }
    if {$length > $flop_limit} {
      error "scan_in\[$chain\] runs in a loop"
    }
    if {$kind eq "flop"} {
      incr length
      incr inversions
      set net [[$object findITerm QN] getNet]
      continue
    }
    set inner [bus_index [[$object getMTerm] getName]]
    lassign [dict get $partition_chains $inner] inner_length inner_inversions
    incr length     $inner_length
    incr inversions $inner_inversions
    set net [[[$object getInst] findITerm "scan_out\[$inner\]"] getNet]
  }
  set scan_out [bus_index [$object getName]]
  if {$scan_out != $chain} {
    error "scan_in\[$chain\] reaches scan_out\[$scan_out\]"
  }
  puts $table "$chain $length $inversions"
  puts "chain $chain: $length flops, $inversions inversions"
}
close $table
