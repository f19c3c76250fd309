# ====================================================================
# revc1_layout.mk  revision C1 metal ECO on C's routed top
# ====================================================================

C1_ECO_FILES := 6_final.odb 6_final.def 6_final.v 6_final.sdc \
                $(foreach corner,$(VIEW_CORNERS),6_final_$(corner).spef) 6_final_eco.rpt

.PHONY: final-rtmr-c1 gds-rtmr-c1 image-rtmr-c1

# The top starts from C's database and is timed and streamed over C's
# partition, which C1 does not change.
C1_ENV = FLOW_LEVEL=rtmr FLOW_OUT=$(BUILD)/rtmr_c1 FLOW_THREADS=$(LAYOUT_THREADS) \
         FLOW_BLOCK_DIR=$(BUILD)/rxport_c FLOW_START=$(BUILD)/rtmr_c FLOW_EDIT=flow/rtmr/eco_c1.tcl \
         FLOW_SDC=constraints/rtmr_c_func.sdc FLOW_CORNERS="ss ff"

# c1_run(script, log, extra environment)
define c1_run
	@mkdir -p $(BUILD)/rtmr_c1
	$(C1_ENV) $(3) $(LAYOUT) -exit -no_splash $(1) > $(BUILD)/rtmr_c1/$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/rtmr_c1/$(2).log; exit 1; }
endef

C1_SDC    = $(call ECO_C_SDC,rtmr)
C1_INPUTS = $(LAYOUT_COMMON) flow/common/metal_eco.tcl flow/common/figures.tcl flow/rtmr/setup.tcl \
            flow/rtmr/clock.tcl flow/rtmr/eco.tcl flow/rtmr/eco_c1.tcl $(C1_SDC) $(ECO_C_VIEWS) \
            $(BUILD)/rtmr_c/6_final.odb $(BUILD)/rtmr_c/6_final_ss.spef $(BUILD)/rtmr_c/6_final_ff.spef

# --------------------------------------------------------------------
# ECO stage
# --------------------------------------------------------------------
$(BUILD)/rtmr_c1/eco.stamp: FORCE $(C1_INPUTS)
	$(call content_stamp,$(C1_INPUTS),$(LAYOUT) $(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(foreach file,$(C1_ECO_FILES),$(BUILD)/rtmr_c1/$(file)) &: $(BUILD)/rtmr_c1/eco.stamp
	$(call c1_run,flow/common/metal_eco.tcl,6_final)
	@cat $(BUILD)/rtmr_c1/6_final_eco.rpt

$(BUILD)/rtmr_c1/6_final_timing_%.rpt: $(BUILD)/rtmr_c1/6_final.odb flow/common/eco_timing.tcl flow/rtmr/eco.tcl $(C1_SDC)
	$(call c1_run,flow/common/eco_timing.tcl,6_final_timing_$*,FLOW_MODE=$* FLOW_SDC=constraints/rtmr_c_$*.sdc)

$(BUILD)/rtmr_c1/6_final_summary.rpt: $(BUILD)/rtmr_c1/6_final_eco.rpt \
        $(foreach mode,$(ECO_MODES),$(BUILD)/rtmr_c1/6_final_timing_$(mode).rpt)
	cat $^ > $@

final-rtmr-c1: $(BUILD)/rtmr_c1/6_final.odb $(BUILD)/rtmr_c1/6_final.gds $(BUILD)/rtmr_c1/6_final_summary.rpt \
        $(BUILD)/rtmr_c1/6_final_west.png
	@cat $(BUILD)/rtmr_c1/6_final_summary.rpt

gds-rtmr-c1: $(BUILD)/rtmr_c1/6_final.gds

# --------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------
$(BUILD)/rtmr_c1/6_final.gds: $(BUILD)/rtmr_c1/6_final.def $(BUILD)/rxport_c/6_final.gds $(BUILD)/rxport_c/rxport.lef \
        flow/common/stream.py
	$(KLAYOUT) -zz -r flow/common/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(STREAM_LEFS_rtmr_c)" -rd def_file=$< -rd gds_files="$(STREAM_GDS_rtmr_c)" \
	    -rd top=rtmr -rd out_file=$@ -rd allow_empty='fakeregfile.*' -rd pin_metal=$(PIN_METAL_rtmr) \
	    > $(BUILD)/rtmr_c1/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/rtmr_c1/6_final_gds.log; exit 1; }
	@grep '^stream:' $(BUILD)/rtmr_c1/6_final_gds.log | tail -5

# --------------------------------------------------------------------
# Picture of the west end
# --------------------------------------------------------------------
# Unused spares of the west bank are drawn in one colour, and the used
# spares with every net that C1 connects in another.
image-rtmr-c1: doc/img/rtmr_c1_west.png

$(BUILD)/rtmr_c1/6_final_west.png: $(BUILD)/rtmr_c1/6_final.def flow/common/c1_image.tcl flow/rtmr/eco_c1.tcl
	FLOW_LEVEL=rtmr IMAGE_DEF=$< IMAGE_FILE=$@ FLOW_BLOCK_DIR=$(BUILD)/rxport_c QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_init -exit flow/common/c1_image.tcl > $(BUILD)/rtmr_c1/6_final_west.log 2>&1 \
	    || { tail -20 $(BUILD)/rtmr_c1/6_final_west.log; exit 1; }

doc/img/rtmr_c1_west.png: $(BUILD)/rtmr_c1/6_final_west.png
	cp $< $@
