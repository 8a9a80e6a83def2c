# ==========================================================================
# scan.tcl : flops swapped for their scan twins
# ==========================================================================
source flow/hub/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl

open_stage $::env(STAGE_INPUT)

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same Vt (flow/common/scan.tcl).
scan::swap
global_connect
save_stage $::env(STAGE_OUTPUT)
