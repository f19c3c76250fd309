# ====================================================================
# revc_layout.mk  revision C ECO layouts with spare cells
# ====================================================================

C_ECO_FILES := 6_final.odb 6_final.def 6_final.v 6_final.sdc \
               $(foreach corner,$(VIEW_CORNERS),6_final_$(corner).spef) 6_final_eco.rpt 6_final_spares.rpt

.PHONY: $(foreach level,$(LEVELS),final-$(level)-c gds-$(level)-c image-$(level)-c) views-rxport-c

# eco_c_run(level, script, log, extra environment)
define eco_c_run
	@mkdir -p $(BUILD)/$(1)_c
	FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1)_c FLOW_THREADS=$(LAYOUT_THREADS) \
	FLOW_SDC=constraints/$(1)_c_func.sdc FLOW_HOLD_OPTIONS='$(LAYOUT_ECO_HOLD_OPTIONS)' $(ECO_C_ENV_$(1)) $(4) \
	$(LAYOUT) -exit -no_splash $(2) > $(BUILD)/$(1)_c/$(3).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)_c/$(3).log; exit 1; }
endef

# Each level starts from its revision B database. The top's edit reads
# the new netlist, and the top is timed and streamed with the
# partition's revision C views.
ECO_C_VIEWS       = $(BUILD)/rxport_c/rxport.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rxport_c/rxport_$(corner).lib)
ECO_C_ENV_rtmr    = FLOW_BLOCK_DIR=$(BUILD)/rxport_c FLOW_NETLIST=$(BUILD)/rtmr_c/synth.v
ECO_C_INPUTS_rtmr = $(ECO_C_VIEWS) $(BUILD)/rtmr_c/synth.v $(BUILD)/rtmr_c_patch/synth.v

ECO_C_SDC     = $(sort $(call level_sdc,$(1)) $(foreach mode,$(ECO_MODES),constraints/$(1)_c_$(mode).sdc))
ECO_C_SCRIPTS = $(LAYOUT_COMMON) flow/common/eco_c.tcl flow/common/spares.tcl flow/common/figures.tcl \
                flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl $(wildcard flow/$(1)/eco_c.tcl)
ECO_C_INPUTS  = $(call ECO_C_SCRIPTS,$(1)) $(call ECO_C_SDC,$(1)) \
                $(BUILD)/$(1)_b/6_final.odb $(BUILD)/$(1)_b/6_final_ss.spef $(BUILD)/$(1)_b/6_final_ff.spef \
                $(ECO_C_INPUTS_$(1))

# --------------------------------------------------------------------
# ECO stage
# --------------------------------------------------------------------
# As for revision B, the stage reruns on new content of an input or a
# setting, thread count and router version included, never on a date.
define eco_c_level
$(BUILD)/$(1)_c/eco.stamp: FORCE $(call ECO_C_INPUTS,$(1))
	$$(call content_stamp,$(call ECO_C_INPUTS,$(1)),$(LAYOUT) $(LAYOUT_VERSION) $(LAYOUT_THREADS) $(LAYOUT_ECO_HOLD_OPTIONS))

$(foreach file,$(C_ECO_FILES),$(BUILD)/$(1)_c/$(file)) &: $(BUILD)/$(1)_c/eco.stamp
	$$(call eco_c_run,$(1),flow/common/eco_c.tcl,6_final,FLOW_CORNERS="ss ff")
	@cat $(BUILD)/$(1)_c/6_final_eco.rpt

$(BUILD)/$(1)_c/6_final_timing_%.rpt: $(BUILD)/$(1)_c/6_final.odb flow/common/eco_timing.tcl flow/$(1)/eco.tcl \
        $(call ECO_C_SDC,$(1))
	$$(call eco_c_run,$(1),flow/common/eco_timing.tcl,6_final_timing_$$*,FLOW_CORNERS="ss ff" FLOW_MODE=$$* FLOW_SDC=constraints/$(1)_c_$$*.sdc)

$(BUILD)/$(1)_c/6_final_summary.rpt: $(BUILD)/$(1)_c/6_final_eco.rpt $(BUILD)/$(1)_c/6_final_spares.rpt \
        $(foreach mode,$(ECO_MODES),$(BUILD)/$(1)_c/6_final_timing_$(mode).rpt)
	cat $$^ > $$@

final-$(1)-c: $(BUILD)/$(1)_c/6_final.odb $(BUILD)/$(1)_c/6_final.gds $(BUILD)/$(1)_c/6_final_summary.rpt \
        $(BUILD)/$(1)_c/6_final_spares.png
	@cat $(BUILD)/$(1)_c/6_final_summary.rpt

gds-$(1)-c: $(BUILD)/$(1)_c/6_final.gds
image-$(1)-c: doc/img/$(1)_c_spares.png
endef
$(foreach level,$(LEVELS),$(eval $(call eco_c_level,$(level))))

# --------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------
# The top takes in the partition's revision C abstract and layout.
STREAM_LEFS_rxport_c := $(STREAM_LEFS_rxport)
STREAM_LEFS_rtmr_c   := $(filter-out $(BUILD)/rxport/rxport.lef,$(STREAM_LEFS_rtmr)) $(BUILD)/rxport_c/rxport.lef
STREAM_GDS_rxport_c  := $(STREAM_GDS_rxport)
STREAM_GDS_rtmr_c    := $(filter-out $(BUILD)/rxport/6_final.gds,$(STREAM_GDS_rtmr)) $(BUILD)/rxport_c/6_final.gds

$(BUILD)/rtmr_c/6_final.gds: $(BUILD)/rxport_c/6_final.gds $(BUILD)/rxport_c/rxport.lef

$(BUILD)/%_c/6_final.gds: $(BUILD)/%_c/6_final.def flow/common/stream.py
	$(KLAYOUT) -zz -r flow/common/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(STREAM_LEFS_$*_c)" -rd def_file=$< -rd gds_files="$(STREAM_GDS_$*_c)" \
	    -rd top=$* -rd out_file=$@ -rd allow_empty='fakeregfile.*' -rd pin_metal=$(PIN_METAL_$*) \
	    > $(BUILD)/$*_c/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$*_c/6_final_gds.log; exit 1; }
	@grep '^stream:' $(BUILD)/$*_c/6_final_gds.log | tail -5

# --------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------
# One corner a session, from constraints without driving cells, as for
# revisions A and B.
views-rxport-c: $(ECO_C_VIEWS)

$(BUILD)/rxport_c/rxport_%.lib: $(BUILD)/rxport_c/6_final.odb $(BUILD)/rxport_c/6_final_%.spef flow/common/views.tcl \
        $(call ECO_C_SDC,rxport)
	$(call eco_c_run,rxport,flow/common/views.tcl,views_$*,FLOW_CORNER=$*)

$(BUILD)/rxport_c/rxport.lef: $(BUILD)/rxport_c/rxport_ss.lib

# --------------------------------------------------------------------
# Spare pictures
# --------------------------------------------------------------------
# The viewer reads the DEF, since it cannot read the router's database.
$(BUILD)/%_c/6_final_spares.png: $(BUILD)/%_c/6_final.def $(BUILD)/%_c/6_final_spares.rpt flow/common/spare_image.tcl
	FLOW_LEVEL=$* IMAGE_DEF=$< IMAGE_FILE=$@ $(ECO_C_ENV_$*) QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_init -exit flow/common/spare_image.tcl > $(BUILD)/$*_c/6_final_spares.log 2>&1 \
	    || { tail -20 $(BUILD)/$*_c/6_final_spares.log; exit 1; }

doc/img/%_c_spares.png: $(BUILD)/%_c/6_final_spares.png
	cp $< $@
