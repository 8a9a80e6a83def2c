# ==========================================================================
# top.mk : top-level stages from floorplan to GDS
# ==========================================================================

TOP      := build/hub
TOP_SDC  := sdc/hub_func.sdc
TOP_TCL  := flow/hub/setup.tcl $(COMMON) sdc/hub_shift.sdc sdc/hub_port_insertion.tcl

# --------------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------------
# The first views come from the placed partition. Routed views replace
# them by PARTITION_LEF, PARTITION_SLOW_LIB and PARTITION_FAST_LIB.
ABSTRACT           := $(TOP)/abstract
ABSTRACT_DB        ?= $(PORT)/results/3_2_place.odb
PARTITION_LEF      ?= $(ABSTRACT)/hub_port.lef
PARTITION_SLOW_LIB ?= $(ABSTRACT)/hub_port_slow.lib
PARTITION_FAST_LIB ?= $(ABSTRACT)/hub_port_fast.lib
PARTITION_VIEWS    := $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)

ABSTRACT_ENV = ORFS_VARS=$(CURDIR)/$(PORT)/objects/vars.tcl \
               FLOW_HOME=$(FLOW_HOME) \
               ABSTRACT_DB=$(ABSTRACT_DB) \
               ABSTRACT_SDC=$(PORT_SDC) \
               ABSTRACT_DIR=$(ABSTRACT)

$(ABSTRACT)/stamp.sha: $(ABSTRACT_DB) FORCE
	$(call content_stamp,$(ABSTRACT_DB) flow/hub/abstract.tcl $(PORT_SDC),abstract)

$(ABSTRACT)/hub_port.lef $(ABSTRACT)/hub_port_slow.lib &: $(ABSTRACT)/stamp.sha
	$(ABSTRACT_ENV) ABSTRACT_CORNER=slow $(OPENROAD) -threads 4 -no_init -exit flow/hub/abstract.tcl

$(ABSTRACT)/hub_port_fast.lib: $(ABSTRACT)/stamp.sha
	$(ABSTRACT_ENV) ABSTRACT_CORNER=fast $(OPENROAD) -threads 4 -no_init -exit flow/hub/abstract.tcl

# The typical view serves sign-off alone.
$(ABSTRACT)/hub_port_typical.lib: $(ABSTRACT)/stamp.sha
	$(ABSTRACT_ENV) ABSTRACT_CORNER=typical $(OPENROAD) -threads 4 -no_init -exit flow/hub/abstract.tcl

abstract-hub: $(ABSTRACT)/hub_port.lef $(ABSTRACT)/hub_port_slow.lib $(ABSTRACT)/hub_port_fast.lib \
              $(ABSTRACT)/hub_port_typical.lib

# Synthesis reads the partition's LEF and slow view as a hardened block.
$(TOP)/results/1_synth.odb: $(PARTITION_LEF) $(PARTITION_SLOW_LIB)
$(TOP)/results/1_synth.odb: export HUB_PORT_LEF = $(CURDIR)/$(PARTITION_LEF)
$(TOP)/results/1_synth.odb: export HUB_PORT_LIB = $(CURDIR)/$(PARTITION_SLOW_LIB)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
TOP_ENV = ORFS_VARS=$(CURDIR)/$(TOP)/objects/vars.tcl \
          FLOW_COMMON=$(CURDIR)/flow/common \
          FLOW_HOME=$(FLOW_HOME) \
          SDC_FUNC=$(CURDIR)/$(TOP_SDC) \
          SDC_SHIFT=$(CURDIR)/sdc/hub_shift.sdc \
          STAGE_REPORTS=$(CURDIR)/$(TOP)/reports \
          PARTITION_LEF=$(CURDIR)/$(PARTITION_LEF) \
          PARTITION_SLOW_LIB=$(CURDIR)/$(PARTITION_SLOW_LIB) \
          PARTITION_FAST_LIB=$(CURDIR)/$(PARTITION_FAST_LIB)

# top_stage(script, output, input file, stage settings)
define top_stage
$(TOP)/stamps/$(2).sha: $(3) $(PARTITION_VIEWS) FORCE
	$$(call content_stamp,$(3) flow/hub/$(1).tcl $(TOP_TCL) $(TOP_SDC) $(PARTITION_VIEWS),$(1) $(4))

$(TOP)/results/$(2).odb: $(TOP)/stamps/$(2).sha
	@mkdir -p $(TOP)/logs
	@start=$$$$(date +%s); \
	$(TOP_ENV) $(4) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	  $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/hub/$(1).tcl \
	  2>&1 | tee $(TOP)/logs/$(2).log && \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(TOP)/logs/stage_times.txt
endef

$(TOP)/results/1_2_yosys.v: $(TOP)/results/1_synth.odb

$(eval $(call top_stage,floorplan,2_1_floorplan,$(TOP)/results/1_2_yosys.v))
$(eval $(call top_stage,macro_place,2_2_macro_place,$(TOP)/results/2_1_floorplan.odb))
$(eval $(call top_stage,pins,2_3_pins,$(TOP)/results/2_2_macro_place.odb))
$(eval $(call top_stage,pdn,2_4_pdn,$(TOP)/results/2_3_pins.odb))
$(eval $(call top_stage,scan,2_5_scan,$(TOP)/results/2_4_pdn.odb))
$(eval $(call top_stage,global_place,3_1_global_place,$(TOP)/results/2_5_scan.odb))
$(eval $(call top_stage,place,3_2_place,$(TOP)/results/3_1_global_place.odb))
$(eval $(call top_stage,cts,4_1_cts,$(TOP)/results/3_2_place.odb))
$(eval $(call top_stage,repair,4_2_cts_hold,$(TOP)/results/4_1_cts.odb,TOP_CORNER=fast REPAIR_KIND=hold REPAIR_PARASITICS=placement))
$(eval $(call top_stage,repair,4_3_cts_setup,$(TOP)/results/4_2_cts_hold.odb,TOP_CORNER=slow REPAIR_KIND=setup REPAIR_PARASITICS=placement))
$(eval $(call top_stage,grt_nets,5_0_grt_nets,$(TOP)/results/4_3_cts_setup.odb))
$(eval $(call top_stage,trunk_route,5_0_grt_trunk,$(TOP)/results/5_0_grt_nets.odb))
$(eval $(call top_stage,global_route,5_1_global_route,$(TOP)/results/5_0_grt_trunk.odb))
$(eval $(call top_stage,repair,5_2_grt_hold,$(TOP)/results/5_1_global_route.odb,TOP_CORNER=fast REPAIR_KIND=hold REPAIR_PARASITICS=global_routing))
# The fast corner's shift hold stage comes last before routing. In run R4
# it came first, and the slow corner's slew repair after it replaced a hold
# cell (HB4xp67, 94.8 ps at FF) on the path of the shift hold miss with a
# BUFx2 (40.3 ps), which the slow corner's hold repair did not see: 60 ps
# of shift hold at FF were lost before routing. The setup stage, which
# repairs slew at SS too, now comes before both.
$(eval $(call top_stage,repair,5_3_grt_setup,$(TOP)/results/5_2_grt_hold.odb,TOP_CORNER=slow REPAIR_KIND=setup REPAIR_PARASITICS=global_routing))
$(eval $(call top_stage,shift_hold,5_4_shift_hold_slow,$(TOP)/results/5_3_grt_setup.odb,TOP_CORNER=slow))
$(eval $(call top_stage,shift_hold,5_4_shift_hold,$(TOP)/results/5_4_shift_hold_slow.odb,TOP_CORNER=fast))
$(eval $(call top_stage,route,5_5_route,$(TOP)/results/5_4_shift_hold.odb))
$(eval $(call top_stage,eco,5_6_eco_hold,$(TOP)/results/5_5_route.odb,TOP_CORNER=fast ECO_KIND=hold))
$(eval $(call top_stage,eco,5_6_eco_shift,$(TOP)/results/5_6_eco_hold.odb,TOP_CORNER=fast ECO_KIND=hold ECO_MODE=shift))
$(eval $(call top_stage,eco,5_7_eco_setup,$(TOP)/results/5_6_eco_shift.odb,TOP_CORNER=slow ECO_KIND=setup))
$(eval $(call top_stage,finish,6_final,$(TOP)/results/5_7_eco_setup.odb))

.PHONY: abstract-hub place-hub route-hub final-hub report-place-hub

place-hub: $(TOP)/results/3_2_place.odb
route-hub: $(TOP)/results/5_5_route.odb
final-hub: $(TOP)/results/6_final.gds $(TOP)/reports/6_final.rpt $(TOP)/6_final.png

# --------------------------------------------------------------------------
# Stream
# --------------------------------------------------------------------------
# The SRAM has no layout in the platform and stays an empty cell. So does
# the partition until its own stream exists.
PARTITION_GDS ?= $(PORT)/results/6_final.gds
GDS_EMPTY     := fakeram_256x64$(if $(wildcard $(PARTITION_GDS)),,|hub_port)

$(TOP)/results/6_final.gds: $(TOP)/results/6_final.odb
	$(call orfs,hub,do-gds \
	  HUB_PORT_LEF=$(CURDIR)/$(PARTITION_LEF) \
	  ADDITIONAL_GDS="$(wildcard $(CURDIR)/$(PARTITION_GDS))" \
	  GDS_ALLOW_EMPTY="$(GDS_EMPTY)")

# --------------------------------------------------------------------------
# Reports and pictures
# --------------------------------------------------------------------------
$(TOP)/reports/%.rpt: $(TOP)/results/%.odb flow/hub/report.tcl flow/hub/macro_check.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) STAGE_INPUT=$< $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/hub/report.tcl 2>&1 | tee $@

$(TOP)/%.png: $(TOP)/results/%.odb flow/hub/image.tcl flow/hub/image.py
	$(TOP_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -no_init -exit flow/hub/image.tcl

report-place-hub: $(TOP)/reports/3_2_place.rpt $(TOP)/3_2_place.png
