# ==========================================================================
# top_floorplan_faults.tcl : top database with one fault of each class
# ==========================================================================
# Reads CASE_INPUT (the top's pins or pdn stage) and writes CASE_OUTPUT,
# which scripts/check_top_floorplan.tcl must fail on each fault below.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Ports 2 and 3 swapped
set port2 [$block findInst u_port2]
set port3 [$block findInst u_port3]
set location2 [$port2 getLocation]
$port2 setLocation {*}[$port3 getLocation]
$port3 setLocation {*}$location2

# Port 7 mirrored, 2.16 um further east
set port7 [$block findInst u_port7]
$port7 setOrient MY
lassign [$port7 getLocation] x y
$port7 setLocation [expr {$x + 2160}] $y

# One async SRAM unmirrored
foreach inst [$block getInsts] {
  if {[string match *u_slice*5*u_sram_async* [$inst getName]]} {
    $inst setOrient R0
    break
  }
}

# One PCS pin on the north edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm pcs4_tx_valid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set x_min [$box xMin]
set x_max [$box xMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x_min [expr {[$die yMax] - $height}] $x_max [$die yMax]

# Signal routing allowed up to M8
$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer M8] getRoutingLevel]

write_db $::env(CASE_OUTPUT)
