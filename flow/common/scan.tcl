# ==========================================================================
# scan.tcl : scan flop swap, clock branches, chain order and stitching
# ==========================================================================
# Shared by both levels. Sourced by the stage scripts, which call the
# procedures below on the open database.

namespace eval scan {
  variable band   [expr {8 * 0.270}]
  variable lockup DLLx1_ASAP7_75t_L
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same Vt. The synchronisers' flops reset
# asynchronously, have no scan twin on ASAP7 and stay off the chains.
proc scan::swap {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "swapped $swapped flops for scan flops"
  return $swapped
}

# --------------------------------------------------------------------------
# Clock branches
# --------------------------------------------------------------------------
# A flop's branch is the net on its clock pin. Its tree is the branch's
# root: the port or the driving pin found by walking back through clock
# gates. Flops of one tree share a clock source, so a chain needs a lockup
# latch only where it changes tree.
proc scan::location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc scan::clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  return $net
}

proc scan::tree_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm CLK] getNet]
  }
  error "clock net [$net getName] is more than 16 gates deep"
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------
# Flops are sorted in bands of eight rows that alternate direction.
proc scan::compare_band {band a b} {
  lassign $a xa ya
  lassign $b xb yb
  set band_a [expr {int($ya / $band)}]
  set band_b [expr {int($yb / $band)}]
  if {$band_a != $band_b} {
    return [expr {$band_a < $band_b ? -1 : 1}]
  }
  set order [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
  return [expr {$band_a % 2 ? -$order : $order}]
}

proc scan::serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [concat [scan::location $inst] [list $inst]]
  }
  return [lmap entry [lsort -command [list scan::compare_band $band] $keyed] {lindex $entry 2}]
}

# Orders flops tree by tree (trees in the order given, others after them by
# name), branch by branch within a tree (branches by their centre, in
# bands of branch_band um), and by location within a branch. A gated branch
# is then entered once, so the chain crosses the skew between branches only
# at a few hops.
proc scan::order_by_branch {flops trees branch_band} {
  variable band
  set branches {}
  foreach flop $flops {
    dict lappend branches [[scan::clock_net $flop] getName] $flop
  }

  set by_tree {}
  dict for {name members} $branches {
    set tree [scan::tree_of [scan::clock_net [lindex $members 0]]]
    set sx 0.0
    set sy 0.0
    foreach flop $members {
      lassign [scan::location $flop] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $members]
    dict lappend by_tree $tree [list [expr {$sx / $n}] [expr {$sy / $n}] $members]
  }

  set tree_order $trees
  foreach tree [lsort [dict keys $by_tree]] {
    if {$tree ni $tree_order} {
      lappend tree_order $tree
    }
  }

  set order {}
  foreach tree $tree_order {
    if {![dict exists $by_tree $tree]} {
      continue
    }
    set groups [lsort -command [list scan::compare_band $branch_band] [dict get $by_tree $tree]]
    puts [format "scan: tree %s, %d branches" $tree [llength $groups]]
    foreach group $groups {
      lappend order {*}[scan::serpentine [lindex $group 2] $band]
    }
  }
  return $order
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------
proc scan::net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A lockup latch, open while its clock is low, on the launching flop's own
# clock net and beside it. The next tree captures half a cycle later.
proc scan::add_lockup {name data_net clock_net near} {
  variable lockup
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $lockup]
  if {$master eq "NULL"} {
    error "no lockup latch cell $lockup"
  }
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

# Connects the flops in order from net first and returns the last data net.
# launch_clock names the clock net of what drives first ("" for none). A
# lockup goes in front of the first flop if that is of another tree.
# Lockups are named <prefix>_lockup_<n>.
proc scan::stitch {first flops prefix {launch_clock ""} {launch_near ""}} {
  set previous $first
  set clock    $launch_clock
  set near     $launch_near
  set lockups  0
  foreach flop $flops {
    set flop_clock [scan::clock_net $flop]
    if {$clock ne "" && [scan::tree_of $clock] ne [scan::tree_of $flop_clock]} {
      set previous [scan::add_lockup "${prefix}_lockup_$lockups" $previous $clock $near]
      incr lockups
    }
    [$flop findITerm SI] connect $previous
    set previous [scan::net_of [$flop findITerm QN] "[$flop getName]_scan_qn"]
    set clock $flop_clock
    set near  $flop
  }
  return [list $previous $clock $near $lockups]
}

# All scan flops of the block.
proc scan::flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
