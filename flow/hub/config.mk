# ==========================================================================
# config.mk : top-level synthesis settings for ORFS
# ==========================================================================

export HUB_ROOT        := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME      = hub
export DESIGN_NICKNAME  = hub
export PLATFORM         = asap7
export WORK_HOME       ?= $(HUB_ROOT)/build/hub/orfs

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------
# The partition is read as a hardened macro, so its own RTL stays out.
export VERILOG_FILES   ?= $(HUB_ROOT)/rtl/hub_pkg.sv \
                          $(filter-out $(HUB_ROOT)/rtl/hub_pkg.sv $(HUB_ROOT)/rtl/hub_port.sv, \
                                       $(sort $(wildcard $(HUB_ROOT)/rtl/*.sv)))
export SDC_FILE        ?= $(HUB_ROOT)/sdc/hub.sdc

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
export HUB_PORT_LEF    ?= $(HUB_ROOT)/build/hub/abstract/hub_port.lef
export HUB_PORT_LIB    ?= $(HUB_ROOT)/build/hub/abstract/hub_port_slow.lib

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(HUB_PORT_LEF)
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(HUB_PORT_LIB)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# Slow corner for mapping; LVT first gives the flops and clock buffers.
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export SYNTH_HIERARCHICAL = 0

# DFFHQx4 has no scan twin: it must be barred on make's command line,
# because the platform sets DONT_USE_CELLS after this file is read.
#   DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
