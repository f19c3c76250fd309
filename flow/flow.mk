# ====================================================================
# flow.mk  layout stages, hand-off views and layout checks
# ====================================================================

LAYOUT_THREADS ?= 8
VIEWER         ?= openroad
VIEW_CORNERS   := ss tt ff
LAYOUT_STAGES  := 2_floorplan 3_place 4_cts 5_route 6_final

LAYOUT_COMMON  := flow/common/load.tcl flow/common/scan.tcl

# Levels laid out from a netlist: the base's and the grade's. A grade
# level (LEVEL_fast) wraps its base level's scripts and constraints.
LAYOUT_LEVELS   := $(LEVELS) $(GRADE_LEVELS) $(D_LEVELS)
level_base      = $(patsubst %_d,%,$(patsubst %_fast,%,$(1)))
level_scripts   = $(sort flow/$(1)/$(2) flow/$(call level_base,$(1))/$(2))

# The constraints of revisions B and C (LEVEL_b_*.sdc, LEVEL_c_*.sdc)
# feed their ECOs alone, and the grade's (LEVEL_fast_*.sdc) the grade
# alone. Revision D's source C's, which source the base's.
level_sdc       = $(if $(filter %_d,$(1)),$(call level_sdc,$(call level_base,$(1))) $(wildcard constraints/$(call level_base,$(1))_c_*.sdc constraints/$(1)_*.sdc),\
                  $(if $(filter %_fast,$(1)),constraints/$(call level_base,$(1)).sdc $(wildcard constraints/$(1)_*.sdc),\
                  $(filter-out constraints/$(1)_b_% constraints/$(1)_c_% constraints/$(1)_c1_% constraints/$(1)_d_% constraints/$(1)_fast_%,$(wildcard constraints/$(1)*.sdc))))
FLOORPLAN_DEPS  = $(LAYOUT_COMMON) flow/common/floorplan.tcl flow/common/pdn.tcl \
                  $(call level_scripts,$(1),setup.tcl) $(call level_scripts,$(1),floorplan.tcl) $(call level_sdc,$(1))
PLACE_DEPS     := $(LAYOUT_COMMON) flow/common/place.tcl flow/common/report.tcl

.PHONY: $(foreach level,$(LAYOUT_LEVELS),floorplan-$(level) place-$(level) cts-$(level) route-$(level) \
        final-$(level) gds-$(level) netlist-$(level) spef-$(level) sdc-$(level) views-$(level) \
        handoff-$(level) clocks-$(level) image-$(level) power-$(level) check-floorplan-$(level))
.PHONY: lef-rxport liberty-rxport eco-readiness

# layout_run(level, script, log, extra environment)
define layout_run
	@mkdir -p $(BUILD)/$(1)
	FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_THREADS=$(LAYOUT_THREADS) $(LEVEL_ENV_$(1)) $(4) \
	$(LAYOUT) -exit -no_splash $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }
endef

# --------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------
$(foreach level,$(LAYOUT_LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval place-$(level): $(BUILD)/$(level)/3_place.odb))

# Each stage has a stamp of its inputs' content: its settings, scripts
# and the DEF of the stage before, which is written in a fixed order.
# A stage is redone when that content changes, never for a new date.
$(foreach level,$(LAYOUT_LEVELS),$(eval $(BUILD)/$(level)/2_floorplan.stamp: $(call FLOORPLAN_DEPS,$(level))))

$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/synth.v FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(BUILD)/%/3_place.stamp: $(BUILD)/%/2_floorplan.def $(PLACE_DEPS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(BUILD)/%/2_floorplan.odb $(BUILD)/%/2_floorplan.def: $(BUILD)/%/2_floorplan.stamp
	$(call layout_run,$*,flow/common/floorplan.tcl,2_floorplan)

$(BUILD)/%/3_place.odb $(BUILD)/%/3_place.def $(BUILD)/%/3_place.rpt: $(BUILD)/%/3_place.stamp
	$(call layout_run,$*,flow/common/place.tcl,3_place)
	@cat $(BUILD)/$*/3_place.rpt

# Clock tree, routing and the final database. The clock tree and route
# stages repair hold, so they time the slow and the fast corner at once.
CTS_DEPS   := $(LAYOUT_COMMON) flow/common/cts.tcl flow/common/clock_view.tcl flow/common/figures.tcl
ROUTE_DEPS := $(LAYOUT_COMMON) flow/common/route.tcl flow/common/figures.tcl
FINAL_DEPS := $(LAYOUT_COMMON) flow/common/final.tcl flow/common/figures.tcl

$(foreach level,$(LAYOUT_LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/4_cts.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval route-$(level): $(BUILD)/$(level)/5_route.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(BUILD)/$(level)/4_cts.stamp $(BUILD)/$(level)/5_route.stamp: $(call level_scripts,$(level),clock.tcl)))
$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(BUILD)/$(level)/$(stage).stamp: $(call level_scripts,$(level),setup.tcl))))

$(BUILD)/%/4_cts.stamp: $(BUILD)/%/3_place.def $(CTS_DEPS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(LEVEL_ENV_$*))

$(BUILD)/%/5_route.stamp: $(BUILD)/%/4_cts.def $(ROUTE_DEPS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(LEVEL_ENV_$*))

$(BUILD)/%/6_final.stamp: $(BUILD)/%/5_route.def $(FINAL_DEPS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(BUILD)/%/4_cts.odb $(BUILD)/%/4_cts.def: $(BUILD)/%/4_cts.stamp
	$(call layout_run,$*,flow/common/cts.tcl,4_cts,FLOW_CORNERS="ss ff")

$(BUILD)/%/5_route.odb $(BUILD)/%/5_route.def: $(BUILD)/%/5_route.stamp
	$(call layout_run,$*,flow/common/route.tcl,5_route,FLOW_CORNERS="ss ff")

$(foreach level,$(LAYOUT_LEVELS),$(eval final-$(level): $(BUILD)/$(level)/6_final.odb $(BUILD)/$(level)/6_final.gds))

FINAL_FILES = 6_final.odb 6_final.def 6_final.v 6_final.sdc $(foreach corner,$(VIEW_CORNERS),6_final_$(corner).spef)
$(foreach file,$(FINAL_FILES),$(BUILD)/%/$(file)) &: $(BUILD)/%/6_final.stamp
	$(call layout_run,$*,flow/common/final.tcl,6_final,FLOW_CORNERS="ss ff")
	@cat $(BUILD)/$*/6_final.rpt

# --------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------
# The register files have no layout and stay empty. The partition draws
# its pins as metal, and the top takes in its routed GDS.
KLAYOUT       ?= klayout
PLATFORM_DIR  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

STREAM_LEFS_rxport := $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
STREAM_LEFS_rtmr   := $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BUILD)/rxport/rxport.lef
STREAM_GDS_rxport  := $(KIT_GDS)
STREAM_GDS_rtmr    := $(KIT_GDS) $(BUILD)/rxport/6_final.gds
PIN_METAL_rxport   := 1
PIN_METAL_rtmr     := 0

$(foreach level,$(LAYOUT_LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/6_final.gds))
$(BUILD)/rtmr/6_final.gds: $(BUILD)/rxport/6_final.gds

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def flow/common/stream.py
	$(KLAYOUT) -zz -r flow/common/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(STREAM_LEFS_$*)" -rd def_file=$< -rd gds_files="$(STREAM_GDS_$*)" \
	    -rd top=$* -rd out_file=$@ -rd allow_empty='fakeregfile.*' -rd pin_metal=$(PIN_METAL_$*) \
	    > $(BUILD)/$*/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$*/6_final_gds.log; exit 1; }
	@grep '^stream:' $(BUILD)/$*/6_final_gds.log | tail -5

# The top places and times the partition by its abstract and timing
# views at every stage.
$(foreach stage,$(LAYOUT_STAGES),$(eval $(BUILD)/rtmr/$(stage).stamp: $(BUILD)/rxport/rxport.lef \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rxport/rxport_$(corner).lib)))

# --------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------
# Each corner of the partition's timing view is written in a session
# of its own, so that no view takes another corner's clock-to-output.
lef-rxport: $(BUILD)/rxport/rxport.lef
liberty-rxport: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rxport/rxport_$(corner).lib)

$(BUILD)/rxport/rxport_%.lib: $(BUILD)/rxport/6_final.odb $(BUILD)/rxport/6_final_%.spef flow/common/views.tcl
	$(call layout_run,rxport,flow/common/views.tcl,views_$*,FLOW_CORNER=$*)

$(BUILD)/rxport/rxport.lef: $(BUILD)/rxport/rxport_ss.lib

define handoff_views
netlist-$(1): $(BUILD)/$(1)/6_final.v
spef-$(1): $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/6_final_$(corner).spef)
sdc-$(1): $(BUILD)/$(1)/6_final.sdc
views-$(1): gds-$(1) netlist-$(1) spef-$(1) sdc-$(1)
handoff-$(1): final-$(1) views-$(1) clocks-$(1)

clocks-$(1): $(BUILD)/$(1)/6_final.odb scripts/clock_report.tcl flow/common/clock_view.tcl
	$$(call layout_run,$(1),scripts/clock_report.tcl,6_final_clocks,FLOW_CORNERS="tt ss ff" CLOCK_STAGE=6_final)
	@cat $(BUILD)/$(1)/6_final_clocks.rpt
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_views,$(level))))

# Revision B work counted on the routed A database, one corner a session
eco-readiness: $(foreach level,$(LEVELS),$(foreach corner,ss ff,$(BUILD)/$(level)/eco_readiness_$(corner).rpt))
	@cat $^

$(BUILD)/%/eco_readiness_ss.rpt $(BUILD)/%/eco_readiness_ff.rpt: $(BUILD)/%/6_final.odb scripts/eco_readiness.tcl flow/%/eco.tcl
	$(call layout_run,$*,scripts/eco_readiness.tcl,eco_readiness_ss,FLOW_CORNER=ss)
	$(call layout_run,$*,scripts/eco_readiness.tcl,eco_readiness_ff,FLOW_CORNER=ff)
views-rxport: lef-rxport liberty-rxport

# --------------------------------------------------------------------
# Pictures, power and checks
# --------------------------------------------------------------------
$(foreach level,$(LAYOUT_LEVELS),$(eval image-$(level): doc/img/$(level)_place.png doc/img/$(level)_route.png))

doc/img/%_place.png: $(BUILD)/%/3_place.def flow/common/image.tcl
	FLOW_LEVEL=$* IMAGE_DEF=$< IMAGE_FILE=$@ DENSITY_FILE=$(BUILD)/$*/3_place_density.png \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/common/image.tcl > $(BUILD)/$*/image.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/image.log; exit 1; }

doc/img/%_route.png: $(BUILD)/%/6_final.def flow/common/image.tcl
	FLOW_LEVEL=$* IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_ROUTED=1 \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/common/image.tcl > $(BUILD)/$*/image_route.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/image_route.log; exit 1; }

# The top's estimate takes each partition's power from its own.
power-rtmr: power-rxport

# CHECK_EDIT names a Tcl file of database edits made before the check,
# as the bad floorplan case under tests/cases does.
define layout_checks
power-$(1): $(BUILD)/$(1)/3_place.odb flow/common/power.tcl
	$$(call layout_run,$(1),flow/common/power.tcl,3_place_power,FLOW_CORNER=tt)
	@cat $(BUILD)/$(1)/3_place_power.rpt

check-floorplan-$(1): $(BUILD)/$(1)/3_place.odb scripts/check_floorplan.tcl
	$$(call layout_run,$(1),scripts/check_floorplan.tcl,check_floorplan,CHECK_EDIT=$(CHECK_EDIT))
	@cat $(BUILD)/$(1)/check_floorplan.rpt
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_checks,$(level))))

# Stage files are ordinary targets, so that a missing one is rebuilt
# and none is deleted as intermediate.
.NOTINTERMEDIATE: $(foreach level,$(LAYOUT_LEVELS),$(foreach stage,2_floorplan 3_place 4_cts 5_route,$(BUILD)/$(level)/$(stage).def \
                  $(BUILD)/$(level)/$(stage).odb) $(foreach file,$(FINAL_FILES),$(BUILD)/$(level)/$(file)))

include flow/eco.mk
include flow/fast.mk
include flow/revc.mk
include flow/revc1.mk
include flow/revd.mk
