# ==========================================================================
# config.mk : ORFS synthesis settings of the top level
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
export DESIGN_NAME     = hub
export DESIGN_NICKNAME = hub
export PLATFORM        = asap7

# The design file lists the packages first. The partition stands in as a
# hardened block, known by its timing view, so its module stays out.
export VERILOG_FILES  ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/hub_port.sv,$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json)))
export SDC_FILE       ?= $(PROJECT_ROOT)/sdc/hub_func.sdc

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
export HUB_PORT_LEF   ?= $(PROJECT_ROOT)/build/hub/abstract/hub_port.lef
export HUB_PORT_LIB   ?= $(PROJECT_ROOT)/build/hub/abstract/hub_port_slow.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(HUB_PORT_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(HUB_PORT_LIB)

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
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
