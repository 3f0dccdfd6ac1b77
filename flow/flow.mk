# ==============================================================================
# flow.mk                      Synthesis, floorplan and placement targets
# ==============================================================================

FLOW_WORK    = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/sawatch_dpu/base
FLOW_VIEWS   = $(FLOW_WORK)/sram_views
FLOW_CONFIG  = flow/config.mk

# Each stage runs in the OpenROAD flow, pinned to fourteen threads (of the
# build machine's fifteen cores, so that a full pass fits a working session)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=14

FLOORPLAN_SCRIPTS = flow/layout.mk flow/outline.tcl flow/floorplan.tcl flow/scan_replace.tcl \
                    flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS     = flow/placement_padding.tcl flow/repair_cells.tcl flow/scan_stitch.tcl flow/sram_outputs.tcl
CTS_SCRIPTS       = flow/clock_route.mk flow/repair_cells.tcl flow/clock_trunk.tcl flow/clock_tree.tcl flow/placement_padding.tcl \
                    $(sort $(wildcard constraints/*))
GRT_SCRIPTS       = flow/clock_route.mk flow/repair_cells.tcl flow/antenna.tcl flow/global_route.tcl flow/trunk_rule.tcl flow/route_overflow.tcl \
                    flow/antenna_guides.tcl
ROUTE_SCRIPTS     = flow/clock_route.mk flow/detail_route.tcl flow/route_session.tcl flow/antenna_rounds.tcl flow/antenna_guides.tcl \
                    flow/eco_repair.tcl flow/eco.tcl flow/repair_cells.tcl flow/global_route.tcl flow/placement_padding.tcl \
                    flow/trunk_rule.tcl $(sort $(wildcard constraints/*))

.PHONY: synth floorplan place cts grt route final early check-floorplan

synth:     $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place:     $(FLOW_RESULTS)/3_place.odb
cts:       $(FLOW_RESULTS)/4_cts.odb
grt:       $(FLOW_RESULTS)/5_1_grt.odb
route:     $(FLOW_RESULTS)/5_route.odb
final:     $(FLOW_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------
# A stamp holds the checksum of a stage's inputs and is rewritten only when
# that checksum changes, so a new checkout with equal files reruns nothing.
STAMPS        = $(FLOW_WORK)/stamps
VIEWS_INPUTS  = flow/sram_views.py
SYNTH_INPUTS  = $(FLOW_CONFIG) flow/synth_memories.tcl $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard constraints/*))

define stamp
	@mkdir -p $(@D)
	@cat $(1) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: always
$(STAMPS)/views.sha: always
	$(call stamp,$(VIEWS_INPUTS))
$(STAMPS)/synth.sha: always
	$(call stamp,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.sha: always
	$(call stamp,$(FLOORPLAN_SCRIPTS))
$(STAMPS)/place.sha: always
	$(call stamp,$(PLACE_SCRIPTS))
$(STAMPS)/cts.sha: always
	$(call stamp,$(CTS_SCRIPTS))
$(STAMPS)/grt.sha: always
	$(call stamp,$(GRT_SCRIPTS))
$(STAMPS)/route.sha: always
	$(call stamp,$(ROUTE_SCRIPTS))

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------
$(FLOW_VIEWS)/.made: $(STAMPS)/views.sha
	python3 flow/sram_views.py $(FLOW_VIEWS)
	touch $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# A stage whose scripts, settings or input changed is cleared and rerun from
# the database of the stage before it.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_VIEWS)/.made $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

# Detailed route, then antenna rounds and one ECO round in the same session
# (flow/route_session.tcl), then fill
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
	$(ORFS) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The final step is not stamped, so its hook is given here
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb flow/final_report.tcl
	$(ORFS) clean_finish
	$(ORFS) do-finish PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_report.tcl
	$(ORFS) do-gds

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/sawatch_dpu.toml --early $<

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  $< $(FLOW_RESULTS)/2_floorplan.odb flow/layout.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
.PHONY: power-sources signoff

# Feed points of the final grid, read by the power and IR checks
power-sources: $(FLOW_RESULTS)/6_final.gds
	openroad -python -no_splash -exit scripts/power_sources.py \
	  $(FLOW_RESULTS)/6_final.odb signoff/power_sources.toml

signoff: $(FLOW_RESULTS)/6_final.gds power-sources
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(CONFIG) -j $(JOBS) --record --out build/signoff/full || status=1; \
	exit $$status

include flow/views.mk
