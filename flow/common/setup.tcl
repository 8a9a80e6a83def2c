# ==========================================================================
# setup.tcl : platform, corners and stage databases
# ==========================================================================

# The ORFS variables of the level, written beside its synthesis
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
proc read_libraries {} {
  define_corners slow fast
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
  }
}

# --------------------------------------------------------------------------
# Stage databases
# --------------------------------------------------------------------------
proc open_stage {database} {
  read_libraries
  read_db $database
  source $::env(SET_RC_TCL)
}

proc save_stage {database} {
  file mkdir [file dirname $database]
  write_db $database
  puts "saved $database"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Every warning of the SDC read is an error, so a constraint that matches
# nothing stops the stage.
proc read_constraints {sdc} {
  global sdc_messages
  tee -variable sdc_messages -quiet [list read_sdc $sdc]
  set messages $sdc_messages
  puts -nonewline $messages
  set warnings [regexp -all -line -inline {^.*(?:WARNING|Warning).*$} $messages]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings reading $sdc"
  }
}
