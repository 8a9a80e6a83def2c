# ==========================================================================
# finish.tcl : extracted timing and the final database
# ==========================================================================
source flow/hub/setup.tcl

open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# --------------------------------------------------------------------------
# Filler cells
# --------------------------------------------------------------------------
# Plain fillers of every Vt close the rows, since a filler must match its
# neighbours' implant. Decap cells are left out, because their M1 can break
# spacing to wires that are already routed. The fillers go in after the ECO
# stages, which then read and write a database without them.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Net names
# --------------------------------------------------------------------------
# A net that shares a cell's name is refused by a Verilog reader and read
# as a pin in SPEF. The tree scripts name their nets apart.
set block [ord::get_db_block]
set clashes [lsearch -all -inline -not [lmap net [$block getNets] {
  expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : ""}
}] {}]
if {[llength $clashes]} {
  error "[llength $clashes] nets share a cell's name: [lrange $clashes 0 9]"
}

# --------------------------------------------------------------------------
# Database, DEF and netlist
# --------------------------------------------------------------------------
# These are written before extraction, which rewrites the routed wires.
# A database saved after extract_parasitics held 28,036 corner-spacing and
# minimum-area markers in a 30 x 50 um window where the routed one had none.
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
save_stage $::env(STAGE_OUTPUT)

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -corner fast > $reports/final_hold.rpt
report_design_area
