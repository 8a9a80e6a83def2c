# ==========================================================================
# backend.mk : partition stages from clock tree to hand-off views
# ==========================================================================
# Included by the Makefile after its stage macro, whose variables it uses.

PORT_VIEWS   := $(PORT)/views
PORT_BACKEND := flow/hub_port/stage_report.tcl sdc/hub_port_shift.sdc

.PHONY: route-hub_port views-hub_port clock-report-hub_port

# ==========================================================================
# Stages
# ==========================================================================
# backend_stage(script, output, input): as the stage macro, with the
# stages' shared report script and the shift SDC in the stamp.
define backend_stage
$(PORT)/stamps/$(2).sha: $(PORT)/results/$(3).odb FORCE
	$$(call content_stamp,$(PORT)/results/$(3).odb flow/hub_port/$(1).tcl $(COMMON) $(PORT_SDC) $(PORT_BACKEND),$(1))

$(PORT)/results/$(2).odb: $(PORT)/stamps/$(2).sha
	@mkdir -p $(PORT)/logs
	@start=$$$$(date +%s); \
	$(STAGE_ENV) STAGE_INPUT=$(PORT)/results/$(3).odb STAGE_OUTPUT=$$@ \
	  $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/hub_port/$(1).tcl \
	  2>&1 | tee $(PORT)/logs/$(2).log && \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(PORT)/logs/stage_times.txt
endef

$(eval $(call backend_stage,cts,4_cts,3_2_place))
$(eval $(call backend_stage,global_route,5_1_grt,4_cts))
$(eval $(call backend_stage,shift_hold,5_2_shift_hold,5_1_grt))
$(eval $(call backend_stage,route,5_3_route,5_2_shift_hold))
$(eval $(call backend_stage,finish,6_final,5_3_route))

# The finish stage streams the GDS beside its database.
$(PORT)/results/6_final.gds: $(PORT)/results/6_final.odb
	@test -f $@

route-hub_port: $(PORT)/results/6_final.gds

# ==========================================================================
# Hand-off views
# ==========================================================================
# Two sessions for each corner: the first writes the model whose setup
# checks are taken at the data inputs' slew limit, the second the view
# itself, with those setup checks merged in. The slow corner's second
# session also writes the abstract and the netlist, and its first the SPEF,
# which the other corners read.
define view
$(PORT)/stamps/view_$(1).sha: $(PORT)/results/6_final.odb FORCE
	$$(call content_stamp,$(PORT)/results/6_final.odb flow/hub_port/views.tcl $(PORT_SDC),$(1))

$(PORT_VIEWS)/hub_port_$(1).lib: $(PORT)/stamps/view_$(1).sha $(2)
	@mkdir -p $(PORT)/logs
	$(STAGE_ENV) STAGE_INPUT=$(PORT)/results/6_final.odb VIEW_CORNER=$(1) VIEW_DIR=$(PORT_VIEWS) \
	  VIEW_VARIANT=input_slew $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/hub_port/views.tcl \
	  2>&1 | tee $(PORT)/logs/views_$(1)_input_slew.log
	$(STAGE_ENV) STAGE_INPUT=$(PORT)/results/6_final.odb VIEW_CORNER=$(1) VIEW_DIR=$(PORT_VIEWS) \
	  $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/hub_port/views.tcl \
	  2>&1 | tee $(PORT)/logs/views_$(1).log
endef

$(eval $(call view,slow,))
$(eval $(call view,typical,$(PORT_VIEWS)/hub_port_slow.lib))
$(eval $(call view,fast,$(PORT_VIEWS)/hub_port_slow.lib))

# The slow session writes the abstract, the netlist and the SPEF.
$(PORT_VIEWS)/hub_port.lef $(PORT_VIEWS)/hub_port.v $(PORT_VIEWS)/hub_port.spef: $(PORT_VIEWS)/hub_port_slow.lib
	@test -f $@

views-hub_port: $(foreach corner,slow typical fast,$(PORT_VIEWS)/hub_port_$(corner).lib)

# ==========================================================================
# Clock report
# ==========================================================================
clock-report-hub_port: $(PORT_VIEWS)/hub_port_slow.lib
	ORFS_VARS=$(CURDIR)/$(PORT)/objects/vars.tcl FLOW_HOME=$(FLOW_HOME) \
	  CLOCK_DB=$(PORT)/results/6_final.odb CLOCK_SPEF=$(PORT_VIEWS)/hub_port.spef \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl
