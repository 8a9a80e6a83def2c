# ==========================================================================
# checks.mk : simulations, flat timing, clocks and the top's floorplan
# ==========================================================================

CHECKS := build/checks

.PHONY: xcheck scan-sim flat-timing clock-report check-floorplan-hub check-vt

# --------------------------------------------------------------------------
# Four-state simulation after reset
# --------------------------------------------------------------------------
xcheck:
	XCHECK_OUT=$(CHECKS)/xcheck tests/xcheck/run.sh

# --------------------------------------------------------------------------
# Scan shift through every chain
# --------------------------------------------------------------------------
SCAN_PORT_DB ?= build/hub_port/results/6_final.odb
SCAN_TOP_DB  ?= build/hub/results/6_final.odb

scan-sim:
	SCAN_OUT=$(CHECKS)/scan SCAN_PORT_DB=$(SCAN_PORT_DB) FLOW_HOME=$(FLOW_HOME) \
	  tests/scan/run.sh hub_port
	SCAN_OUT=$(CHECKS)/scan SCAN_PORT_DB=$(SCAN_PORT_DB) SCAN_TOP_DB=$(SCAN_TOP_DB) FLOW_HOME=$(FLOW_HOME) \
	  tests/scan/run.sh hub

# --------------------------------------------------------------------------
# Flat timing of the whole hierarchy
# --------------------------------------------------------------------------
# Each level's routed netlist and extracted parasitics, as sign-off writes
# them. Every mode and corner runs, and any negative slack fails the rule.
FLAT_PORT_LAYOUT ?= build/signoff/hub_port
FLAT_TOP_LAYOUT  ?= build/signoff/hub
FLAT_TREE_BUILT  ?= 1

flat-timing:
	mkdir -p $(CHECKS)
	failed=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(CHECKS)/flat FLAT_TREE_BUILT=$(FLAT_TREE_BUILT) \
	    FLAT_PORT_NETLIST=$(FLAT_PORT_LAYOUT)/layout/final.v \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_LAYOUT)/layout/final.v \
	    FLAT_PORT_SPEF=$(FLAT_PORT_LAYOUT)/parasitics/$$corner.spef \
	    FLAT_TOP_SPEF=$(FLAT_TOP_LAYOUT)/parasitics/$$corner.spef \
	    FLOW_HOME=$(FLOW_HOME) \
	      sta -no_init -exit -threads 4 scripts/flat_timing.tcl \
	      > $(CHECKS)/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep '^FLAT' $(CHECKS)/flat_$${mode}_$$corner.log || failed=1; \
	  done; \
	done; \
	exit $$failed

# --------------------------------------------------------------------------
# Clock insertion and skew across the hierarchy
# --------------------------------------------------------------------------
# The same netlists and SPEF as flat timing, at SS in functional mode.
clock-report:
	mkdir -p $(CHECKS)
	CLOCK_OUT=$(CHECKS)/clock FLOW_HOME=$(FLOW_HOME) \
	CLOCK_PORT_NETLIST=$(FLAT_PORT_LAYOUT)/layout/final.v \
	CLOCK_TOP_NETLIST=$(FLAT_TOP_LAYOUT)/layout/final.v \
	CLOCK_PORT_SPEF=$(FLAT_PORT_LAYOUT)/parasitics/SS.spef \
	CLOCK_TOP_SPEF=$(FLAT_TOP_LAYOUT)/parasitics/SS.spef \
	  sta -no_init -exit -threads 4 scripts/flat_clock_report.tcl 2>&1 | tee $(CHECKS)/clock_report.log | grep '^CLOCK\|^flat_clock'

# --------------------------------------------------------------------------
# Top floorplan, pins and layers
# --------------------------------------------------------------------------
# The pdn stage is the first with macros, pins and the grid in place.
CHECK_TOP_DB ?= $(TOP)/results/2_4_pdn.odb

check-floorplan-hub: $(CHECK_TOP_DB)
	CHECK_TOP_DB=$(CHECK_TOP_DB) $(OPENROAD) -no_init -exit scripts/check_top_floorplan.tcl

# --------------------------------------------------------------------------
# SLVT share of each level
# --------------------------------------------------------------------------
VT_PORT_DB ?= $(PORT)/results/6_final.odb
VT_TOP_DB  ?= $(TOP)/results/6_final.odb

check-vt:
	VT_DB=$(VT_PORT_DB) $(OPENROAD) -no_init -exit scripts/check_vt_share.tcl | grep '^VT'
	VT_DB=$(VT_TOP_DB) $(OPENROAD) -no_init -exit scripts/check_vt_share.tcl | grep '^VT'
