# ====================================================================
# fast.mk  the 1.25 GHz grade: the same RTL laid out again at 800 ps
# ====================================================================
# Each grade level (LEVEL_fast) is synthesized from the base's RTL
# against its own constraints and runs through the base's layout stages
# (flow.mk) in build/LEVEL_fast. Its scripts in flow/LEVEL_fast wrap the
# base's and set only what the clock changes.

.PHONY: synth-fast $(foreach level,$(GRADE_LEVELS),synth-$(level) equiv-$(level)) views-rxport_fast final-fast

# Synthesis settings of the grade; the base keeps its own.
GRADE_SYNTH_VT     ?= RVT LVT
GRADE_SYNTH_EFFORT ?= medium
GRADE_SYNTH_MARGIN ?= 0.05

# At the top, hold repair pads only the ends under its margin. With
# the default, three buffers landed on a north bus path whose hold at FF
# kept 85 ps, and 1,050 hold buffers stood where 166 serve. The
# partition keeps the default, which leaves its hold at FF 3 ps higher
# for timing across the hierarchy, which reads hold inside it lower.
LEVEL_ENV_rtmr_fast := FLOW_HOLD_OPTIONS='$(LAYOUT_GRADE_HOLD_OPTIONS)'

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------
synth-fast: synth-rxport_fast synth-rtmr_fast
synth-rxport_fast: $(BUILD)/rxport_fast/synth.v
synth-rtmr_fast: $(BUILD)/rtmr_fast/synth.v

$(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/synth.stamp $(BUILD)/$(level)/synth.v): SYNTH_VT = $(GRADE_SYNTH_VT)
$(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/synth.stamp $(BUILD)/$(level)/synth.v): SYNTH_EFFORT = $(GRADE_SYNTH_EFFORT)
$(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/synth.stamp $(BUILD)/$(level)/synth.v): SYNTH_MARGIN = $(GRADE_SYNTH_MARGIN)

$(BUILD)/rxport_fast/synth.stamp: FORCE
	$(call content_stamp,$(RXPORT_RTL) $(call level_sdc,rxport_fast) $(SYNTH_COMMON),$(SYNTH_SETTINGS) $(ALIGN_CANDIDATES))

$(BUILD)/rxport_fast/synth.v: $(BUILD)/rxport_fast/synth.stamp
	$(call synth_run,rxport_fast,rxport,constraints/rxport_fast_func.sdc,$(RXPORT_RTL),ALIGN_CANDIDATES=$(ALIGN_CANDIDATES),,rst_core_n)

$(BUILD)/rtmr_fast/synth.stamp: FORCE
	$(call content_stamp,$(RTMR_RTL) $(call level_sdc,rtmr_fast) $(SYNTH_COMMON),$(SYNTH_SETTINGS))

$(BUILD)/rtmr_fast/synth.v: $(BUILD)/rtmr_fast/synth.stamp
	$(call synth_run,rtmr_fast,rtmr,constraints/rtmr_fast_func.sdc,$(RTMR_RTL),,rxport,rst_core_n rst_hk_n)

# --------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------
EQ_NETLIST_rxport_fast ?= $(BUILD)/rxport_fast/synth.v
EQ_NETLIST_rtmr_fast   ?= $(BUILD)/rtmr_fast/synth.v
EQ_SCAN_rxport_fast    ?=
EQ_SCAN_rtmr_fast      ?=

equiv-rxport_fast: $(BUILD)/rxport_fast/synth.v
	$(call equiv_run,rxport_fast,$(EQ_NETLIST_rxport_fast),$(RXPORT_RTL),ALIGN_CANDIDATES=$(ALIGN_CANDIDATES),,clk_core,$(EQ_SCAN_rxport_fast),rxport)

equiv-rtmr_fast: $(BUILD)/rtmr_fast/synth.v
	$(call equiv_run,rtmr_fast,$(EQ_NETLIST_rtmr_fast),$(RTMR_RTL),,rxport,clk_core clk_hk,$(EQ_SCAN_rtmr_fast),rtmr)

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------
# Each grade level takes its pin places from the base's floorplan.
$(foreach level,$(GRADE_LEVELS),$(eval $(BUILD)/$(level)/2_floorplan.stamp: $(BUILD)/$(call level_base,$(level))/2_floorplan.def))

# --------------------------------------------------------------------
# Partition views and the top
# --------------------------------------------------------------------
# One corner a session, as for the base.
views-rxport_fast: $(BUILD)/rxport_fast/rxport.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rxport_fast/rxport_$(corner).lib)

$(BUILD)/rxport_fast/rxport_%.lib: $(BUILD)/rxport_fast/6_final.odb $(BUILD)/rxport_fast/6_final_%.spef flow/common/views.tcl \
        $(call level_sdc,rxport_fast)
	$(call layout_run,rxport_fast,flow/common/views.tcl,views_$*,FLOW_CORNER=$*)

$(BUILD)/rxport_fast/rxport.lef: $(BUILD)/rxport_fast/rxport_ss.lib

# The top places and times the grade's partition by its views.
$(foreach stage,$(LAYOUT_STAGES),$(eval $(BUILD)/rtmr_fast/$(stage).stamp: $(BUILD)/rxport_fast/rxport.lef \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rxport_fast/rxport_$(corner).lib)))

power-rtmr_fast: power-rxport_fast

final-fast: final-rxport_fast views-rxport_fast final-rtmr_fast

# --------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------
# The cell of each layout keeps its design's name.
STREAM_LEFS_rxport_fast := $(STREAM_LEFS_rxport)
STREAM_LEFS_rtmr_fast   := $(filter-out $(BUILD)/rxport/rxport.lef,$(STREAM_LEFS_rtmr)) $(BUILD)/rxport_fast/rxport.lef
STREAM_GDS_rxport_fast  := $(STREAM_GDS_rxport)
STREAM_GDS_rtmr_fast    := $(filter-out $(BUILD)/rxport/6_final.gds,$(STREAM_GDS_rtmr)) $(BUILD)/rxport_fast/6_final.gds

$(BUILD)/rtmr_fast/6_final.gds: $(BUILD)/rxport_fast/6_final.gds $(BUILD)/rxport_fast/rxport.lef

$(BUILD)/%_fast/6_final.gds: $(BUILD)/%_fast/6_final.def flow/common/stream.py
	$(KLAYOUT) -zz -r flow/common/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(STREAM_LEFS_$*_fast)" -rd def_file=$< -rd gds_files="$(STREAM_GDS_$*_fast)" \
	    -rd top=$* -rd out_file=$@ -rd allow_empty='fakeregfile.*' -rd pin_metal=$(PIN_METAL_$*) \
	    > $(BUILD)/$*_fast/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$*_fast/6_final_gds.log; exit 1; }
	@grep '^stream:' $(BUILD)/$*_fast/6_final_gds.log | tail -5

# --------------------------------------------------------------------
# Worst path of each class
# --------------------------------------------------------------------
# Timed at SS with the sign-off constraints of the functional mode.
.PHONY: path-classes-fast
path-classes-fast: $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/6_final_classes.rpt)
	@cat $^

$(BUILD)/%_fast/6_final_classes.rpt: $(BUILD)/%_fast/6_final.odb $(BUILD)/%_fast/6_final_ss.spef scripts/path_classes.tcl
	$(call layout_run,$*_fast,scripts/path_classes.tcl,6_final_classes,FLOW_CORNER=ss FLOW_SDC=constraints/$*_fast_func.sdc)
