# ==========================================================================
# Makefile : Lutetium-HUB builds, flow stages and checks
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
SIGNOFF   ?= signoff

# The platform lists these itself, so they are set on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The partition's sources are those of its design file. The top's config.mk
# picks its own, since the partition stands in it as a hardened block.
RTL_hub_port ?= $(shell jq -r '.files[]' designs/hub_port.json 2>/dev/null)
SOURCES_hub_port = $(RTL_hub_port)
SOURCES_hub      = $(wildcard rtl/*.sv)
SYNTH_EXTRA_hub  = sdc/hub_port_insertion.tcl

.PHONY: all release synth-hub_port synth-hub place-hub_port ci-flow early model \
        check-floorplan bench mutants reference ci signoff FORCE

all: place-hub_port

# ==========================================================================
# Content stamps
# ==========================================================================
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a step reruns when the content of its inputs changes and not
# when their dates do.
define content_stamp
	@mkdir -p $(@D)
	@cat $(1) /dev/null | sha256sum > $@.new
	@echo '$(2)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ==========================================================================
# Synthesis (ORFS)
# ==========================================================================
define orfs
	$(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  $(if $(RTL_$(1)),VERILOG_FILES="$(addprefix $(CURDIR)/,$(RTL_$(1)))") \
	  WORK_HOME=$(CURDIR)/build/$(1) \
	  RESULTS_DIR=$(CURDIR)/build/$(1)/results \
	  LOG_DIR=$(CURDIR)/build/$(1)/logs \
	  REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
	  OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
	  SDC_FILE=$(CURDIR)/sdc/$(1)_func.sdc \
	  NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(2)
endef

define synthesis
build/$(1)/stamps/synth.sha: FORCE
	$$(call content_stamp,$$(SOURCES_$(1)) flow/$(1)/config.mk sdc/$(1)_func.sdc $$(SYNTH_EXTRA_$(1)),$$(DONT_USE_CELLS))

build/$(1)/results/1_synth.odb: build/$(1)/stamps/synth.sha
	rm -rf build/$(1)/results/1_* build/$(1)/logs/1_* build/$(1)/reports/synth_*
	$$(call orfs,$(1),synth vars)

synth-$(1): build/$(1)/results/1_synth.odb
endef

$(eval $(call synthesis,hub_port))
$(eval $(call synthesis,hub))

# ==========================================================================
# Port partition stages (OpenROAD)
# ==========================================================================
PORT      := build/hub_port
PORT_SDC  := sdc/hub_port_func.sdc
COMMON    := $(wildcard flow/common/*.tcl)

STAGE_ENV = ORFS_VARS=$(CURDIR)/$(PORT)/objects/vars.tcl \
            FLOW_COMMON=$(CURDIR)/flow/common \
            FLOW_HOME=$(FLOW_HOME) \
            SDC_FUNC=$(CURDIR)/$(PORT_SDC) \
            SDC_SHIFT=$(CURDIR)/sdc/hub_port_shift.sdc \
            STAGE_REPORTS=$(CURDIR)/$(PORT)/reports

# stage(script, output, input)
define stage
$(PORT)/stamps/$(2).sha: $(PORT)/results/$(3).odb FORCE
	$$(call content_stamp,$(PORT)/results/$(3).odb flow/hub_port/$(1).tcl $(COMMON) $(PORT_SDC),$(1))

$(PORT)/results/$(2).odb: $(PORT)/stamps/$(2).sha
	@mkdir -p $(PORT)/logs
	@start=$$$$(date +%s); \
	$(STAGE_ENV) STAGE_INPUT=$(PORT)/results/$(3).odb STAGE_OUTPUT=$$@ \
	  $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/hub_port/$(1).tcl \
	  2>&1 | tee $(PORT)/logs/$(2).log && \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(PORT)/logs/stage_times.txt
endef

$(eval $(call stage,floorplan,2_1_floorplan,1_synth))
$(eval $(call stage,scan,2_2_scan,2_1_floorplan))
$(eval $(call stage,pins,2_3_pins,2_2_scan))
$(eval $(call stage,pdn,2_4_pdn,2_3_pins))
$(eval $(call stage,global_place,3_1_global_place,2_4_pdn))
$(eval $(call stage,place,3_2_place,3_1_global_place))

place-hub_port: $(PORT)/results/3_2_place.odb $(PORT)/hub_port_place.png

$(PORT)/hub_port_place.png: $(PORT)/results/3_2_place.odb flow/hub_port/image.tcl flow/hub_port/image.py
	$(STAGE_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  $(OPENROAD) -no_init -exit flow/hub_port/image.tcl

# ==========================================================================
# Checks
# ==========================================================================

# --------------------------------------------------------------------------
# CI flow of the partition to global placement
# --------------------------------------------------------------------------
# Functional mode only. In shift, OpenSTA passes no edge through a clock
# gate whose test enable is held, so its registers look unclocked. The early
# sign-off run times both modes.
ci-flow: $(PORT)/results/3_1_global_place.odb
	$(STAGE_ENV) STAGE_INPUT=$(PORT)/results/3_1_global_place.odb SDC=$(CURDIR)/$(PORT_SDC) \
	  $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/hub_port/ci_checks.tcl

# --------------------------------------------------------------------------
# Floorplan and scan targets on the placed partition
# --------------------------------------------------------------------------
# CI gives CHECK_DB=build/hub_port/results/3_1_global_place.odb.
CHECK_DB ?= $(PORT)/results/3_2_place.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# --------------------------------------------------------------------------
# Early sign-off of constraints and taps before routing
# --------------------------------------------------------------------------
EARLY_hub_port ?= $(PORT)/results/3_1_global_place.odb
EARLY_hub      ?= build/hub/results/1_2_yosys.v

early:
	$(SIGNOFF) run signoff/hub_port.toml --early $(EARLY_hub_port) --out build/signoff/hub_port.early
	$(SIGNOFF) run signoff/hub.toml --early $(EARLY_hub) --out build/signoff/hub.early

# --------------------------------------------------------------------------
# Protocol models
# --------------------------------------------------------------------------
model:
	formal/run_models.sh

# --------------------------------------------------------------------------
# Testbench and sign-off
# --------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/hub.toml --only lock,design,bench --out build/signoff/hub.bench

mutants:
	$(SIGNOFF) run signoff/hub.toml --only mutants --out build/signoff/hub.mutants

reference:
	/usr/bin/python3 -m pytest -q tests

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
# The test runner's summary closes the run, so the reference model's tests
# come last.
ci:
	$(SIGNOFF) run signoff/hub.toml --only lock,design,bench,coverage,mutants --out build/signoff/hub.ci
	$(MAKE) ci-flow
	$(MAKE) check-floorplan CHECK_DB=$(PORT)/results/3_1_global_place.odb
	$(MAKE) synth-hub
	$(MAKE) check-floorplan-hub
	$(MAKE) early
	/usr/bin/python3 scripts/check_exceptions.py
	$(MAKE) reference

# Every level from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks. The partition runs whole before the top.
# The checks run on the routed views, so that the top's floorplan check
# finds its stages current, and each runs even when another fails.
ROUTED_VIEWS := PARTITION_LEF=$(PORT)/views/hub_port.lef \
                PARTITION_SLOW_LIB=$(PORT)/views/hub_port_slow.lib \
                PARTITION_FAST_LIB=$(PORT)/views/hub_port_fast.lib

# A failed sign-off run of the partition does not stop the top, so that
# one run gives every level's verdict. The target fails at the end. The
# partition's run goes on beside the top's stages, and the top's run,
# whose levels check reads the partition's report, waits for it.
signoff:
	$(MAKE) route-hub_port views-hub_port
	failed=0; \
	mkdir -p build/signoff; \
	$(SIGNOFF) run signoff/hub_port.toml --record --out build/signoff/hub_port \
	  > build/signoff/hub_port.log 2>&1 & port=$$!; \
	$(MAKE) final-hub $(ROUTED_VIEWS) || { wait $$port; exit 1; }; \
	wait $$port || failed=1; \
	cat build/signoff/hub_port.log; \
	$(SIGNOFF) run signoff/hub.toml --record --out build/signoff/hub || failed=1; \
	$(MAKE) -k xcheck scan-sim flat-timing clock-report check-floorplan check-floorplan-hub check-vt \
	  CHECK_DB=$(PORT)/results/6_final.odb $(ROUTED_VIEWS) || failed=1; \
	exit $$failed

# The release bars on both levels, after make signoff in the same build
release:
	$(SIGNOFF) run signoff/hub_port.toml --release --out build/signoff/hub_port.release \
	  > build/signoff/hub_port.release.log 2>&1 & port=$$!; \
	failed=0; \
	$(SIGNOFF) run signoff/hub.toml --release --out build/signoff/hub.release || failed=1; \
	wait $$port || failed=1; \
	cat build/signoff/hub_port.release.log; \
	exit $$failed

FORCE:

# ==========================================================================
# Later stages and own checks
# ==========================================================================
-include flow/hub_port/backend.mk
-include flow/hub/top.mk
-include tests/checks.mk


# ==========================================================================
# Partition insertion for the top's PCS ports
# ==========================================================================
# The top's functional SDC sources the partition's CLK_D4 insertion at each
# corner from a generated file. It is taken again from the routed views
# whenever they change. The top's stages wait for it only when they read
# those views, so CI, on the placed partition's abstract, keeps the
# committed figures.
INSERTION := sdc/hub_port_insertion.tcl

$(INSERTION): $(PORT_VIEWS)/hub_port_slow.lib $(PORT_VIEWS)/hub_port_typical.lib \
              $(PORT_VIEWS)/hub_port_fast.lib $(PORT_VIEWS)/hub_port.spef \
              scripts/partition_insertion.sh scripts/partition_insertion.tcl
	INSERTION_VIEWS=$(PORT_VIEWS) INSERTION_LOGS=build/checks/insertion FLOW_HOME=$(FLOW_HOME) \
	  scripts/partition_insertion.sh $@

.PHONY: partition-insertion
partition-insertion: $(INSERTION)

ifneq ($(filter $(PORT_VIEWS)/%,$(PARTITION_SLOW_LIB)),)
$(TOP)/stamps/synth.sha: $(INSERTION)
endif

# ==========================================================================
# Hand-off views
# ==========================================================================
# Both levels from their final databases, the top's ECO stages included.
# make handoff runs on the routed partition views, as make signoff builds
# the top, so that no stage of the top is rebuilt on the placed abstract.
HANDOFF            ?= build/handoff
HANDOFF_LOGS       ?= build/checks/handoff
HANDOFF_PORT_VIEWS ?= $(PORT_VIEWS)
HANDOFF_PORT_GDS   ?= $(PORT)/results/6_final.gds
HANDOFF_TOP_DB     ?= $(TOP)/results/6_final.odb
HANDOFF_TOP_GDS    ?= $(TOP)/results/6_final.gds

HANDOFF_CORNERS := SS TT FF
VIEW_NAME_SS    := slow
VIEW_NAME_TT    := typical
VIEW_NAME_FF    := fast

.PHONY: handoff handoff-views

handoff:
	$(MAKE) handoff-views $(ROUTED_VIEWS)

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------
HANDOFF_PORT := $(HANDOFF)/hub_port

$(HANDOFF_PORT)/hub_port.gds: $(HANDOFF_PORT_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT)/hub_port.lef $(HANDOFF_PORT)/hub_port.v: $(HANDOFF_PORT)/%: $(HANDOFF_PORT_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT)/hub_port_$(corner).lib): \
$(HANDOFF_PORT)/hub_port_%.lib: $(HANDOFF_PORT_VIEWS)/hub_port_slow.lib \
                                $(HANDOFF_PORT_VIEWS)/hub_port_typical.lib \
                                $(HANDOFF_PORT_VIEWS)/hub_port_fast.lib
	@mkdir -p $(@D)
	cp $(HANDOFF_PORT_VIEWS)/hub_port_$(VIEW_NAME_$*).lib $@

$(HANDOFF_PORT)/hub_port_%.spef: $(HANDOFF_PORT_VIEWS)/hub_port.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT)/hub_port_%.sdc: sdc/hub_port_%.sdc $(HANDOFF_PORT)/hub_port.v \
                                $(HANDOFF_PORT)/hub_port_SS.spef scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEVEL=hub_port HANDOFF_MODE=$* HANDOFF_DIR=$(@D) FLOW_HOME=$(FLOW_HOME) \
	HANDOFF_NETLIST=$(HANDOFF_PORT)/hub_port.v HANDOFF_SPEF=$(HANDOFF_PORT)/hub_port_SS.spef \
	  sta -no_init -exit -threads 4 scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(notdir $(@D))_sdc_$*.log 2>&1

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------
# One session per corner. The SS session also extracts the parasitics and
# writes the abstract and the netlist, which the other corners wait for.
HANDOFF_HUB := $(HANDOFF)/hub
HANDOFF_ENV  = ORFS_VARS=$(CURDIR)/$(TOP)/objects/vars.tcl FLOW_HOME=$(FLOW_HOME) \
               HANDOFF_DIR=$(HANDOFF_HUB) HANDOFF_DB=$(HANDOFF_TOP_DB) SDC_FUNC=$(TOP_SDC)

$(HANDOFF_HUB)/hub.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_HUB)/hub_SS.lib $(HANDOFF_HUB)/hub_SS.spef $(HANDOFF_HUB)/hub.lef $(HANDOFF_HUB)/hub.v &: \
    $(HANDOFF_TOP_DB) $(HANDOFF_PORT)/hub_port_SS.lib $(TOP_SDC) scripts/handoff_top.tcl
	@mkdir -p $(HANDOFF_HUB) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_CORNER=SS HANDOFF_PARTITION_LIB=$(HANDOFF_PORT)/hub_port_SS.lib \
	  $(OPENROAD) -threads 4 -no_init -exit scripts/handoff_top.tcl > $(HANDOFF_LOGS)/hub_views_SS.log 2>&1

$(HANDOFF_HUB)/hub_TT.lib $(HANDOFF_HUB)/hub_FF.lib: $(HANDOFF_HUB)/hub_%.lib: \
    $(HANDOFF_HUB)/hub_SS.spef $(HANDOFF_PORT)/hub_port_%.lib $(TOP_SDC) scripts/handoff_top.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_PARTITION_LIB=$(HANDOFF_PORT)/hub_port_$*.lib \
	  $(OPENROAD) -threads 4 -no_init -exit scripts/handoff_top.tcl > $(HANDOFF_LOGS)/hub_views_$*.log 2>&1

$(HANDOFF_HUB)/hub_TT.spef $(HANDOFF_HUB)/hub_FF.spef: $(HANDOFF_HUB)/hub_SS.spef
	cp $< $@

$(HANDOFF_HUB)/hub_%.sdc: sdc/hub_%.sdc $(HANDOFF_HUB)/hub.v $(HANDOFF_HUB)/hub_SS.spef \
                          $(HANDOFF_PORT)/hub_port_SS.lib scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEVEL=hub HANDOFF_MODE=$* HANDOFF_DIR=$(@D) FLOW_HOME=$(FLOW_HOME) \
	HANDOFF_NETLIST=$(HANDOFF_HUB)/hub.v HANDOFF_SPEF=$(HANDOFF_HUB)/hub_SS.spef \
	HANDOFF_PARTITION_LIB=$(HANDOFF_PORT)/hub_port_SS.lib \
	  sta -no_init -exit -threads 4 scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(notdir $(@D))_sdc_$*.log 2>&1

# --------------------------------------------------------------------------
# Folder
# --------------------------------------------------------------------------
HANDOFF_FILES := $(foreach level,hub_port hub, \
                   $(addprefix $(HANDOFF)/$(level)/$(level), \
                     .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                     _func.sdc _shift.sdc))

handoff-views: $(HANDOFF_FILES) scripts/handoff_readme.sh
	scripts/handoff_readme.sh $(HANDOFF)
