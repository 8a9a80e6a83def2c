# ==========================================================================
# finish.tcl : row fill, final checks, database and GDS
# ==========================================================================
source $::env(FLOW_COMMON)/setup.tcl
source [file join [file dirname [info script]] stage_report.tcl]

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Plain fillers of every Vt close the rows, since a filler must match its
# neighbours' implant. Decap cells are left out, because their M1 can break
# spacing to wires that are already routed.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect

# --------------------------------------------------------------------------
# Net names
# --------------------------------------------------------------------------
# The clock balance gave its delay buffers and their nets the same names,
# and SPEF then reads a node of such a net as a pin of the buffer.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "renamed $renamed nets that shared a cell's name"

# --------------------------------------------------------------------------
# Final checks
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
  error "$unconnected supply pins are on no net"
}
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

estimate_parasitics -global_routing
report_stage final
save_stage $::env(STAGE_OUTPUT)

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
# KLayout reads the DEF with the platform's layer map and places each
# cell's own GDS as an instance. The LEF paths of the technology file are
# written relative to the DEF's folder, or the vias are lost.
set results [file dirname [file normalize $::env(STAGE_OUTPUT)]]
set def     [file join $results 6_final.def]
set gds     [file join $results 6_final.gds]
set lyt     [file join $::env(OBJECTS_DIR) klayout.lyt]
write_def $def

exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $results
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$def \
  -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd layer_map= \
  -rd tech_file=$lyt -rd out_file=$gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "saved $gds"
