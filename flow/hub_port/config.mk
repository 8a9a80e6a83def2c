# ==========================================================================
# config.mk : ORFS synthesis settings of the port partition
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
export DESIGN_NAME     = hub_port
export DESIGN_NICKNAME = hub_port
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/hub_port.json))
export SDC_FILE        = $(PROJECT_ROOT)/sdc/hub_port_func.sdc

# --------------------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------------------
# LVT gives the flops and clock buffers, RVT and SLVT the rest by delay.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang

# Flat synthesis optimizes across units, and registers keep their unit paths.
export SYNTH_HIERARCHICAL      = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# Nearly all logic runs on CLK_D2, so ABC maps for its 2000 ps period.
export ABC_CLOCK_PERIOD_IN_PS  = 2000
