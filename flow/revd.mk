# ====================================================================
# revd.mk  revision D: patched sources laid out afresh
# ====================================================================
# Each D level (LEVEL_d) is synthesized from C1's RTL with D's patch
# and runs through the base's layout stages (flow.mk) in build/LEVEL_d.
# Its scripts in flow/LEVEL_d wrap the base's and set what D changes.

SRC_D := $(BUILD)/src_d

.PHONY: src-d synth-d $(foreach level,$(D_LEVELS),synth-$(level) equiv-$(level) function-$(level) signoff-early-$(level)) \
        bench-rtmr_d views-rxport_d final-d

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------
# D's patches apply after C1's, to a copy of their own.
D_PATCHES := $(C1_PATCHES) eco/rtl_d.patch eco/tb_d.patch
D_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv tb/*/*.sv tb/*/*/*.sv)) $(wildcard $(D_PATCHES))

src-d: $(SRC_D)/ready

$(SRC_D)/stamp: FORCE
	$(call content_stamp,$(D_SOURCES),$(D_PATCHES))

$(SRC_D)/ready: $(SRC_D)/stamp
	rm -rf $(SRC_D)/rtl $(SRC_D)/tb
	mkdir -p $(SRC_D)
	cp -r rtl tb $(SRC_D)/
	$(foreach patch,$(wildcard $(D_PATCHES)),patch -p1 -s -d $(SRC_D) < $(patch) &&) true
	touch $@

RXPORT_D_RTL = $(patsubst build/%,$(BUILD)/%,$(filter-out rtl/models/%,$(call json_list,designs/rxport_d.json,files)))
RTMR_D_RTL   = $(patsubst build/%,$(BUILD)/%,$(filter-out rtl/models/%,$(call json_list,designs/rtmr_d.json,files)))

# --------------------------------------------------------------------
# Function
# --------------------------------------------------------------------
function-rxport_d: src-d
	signoff run signoff/rxport_d.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff_function_rxport_d

function-rtmr_d: src-d
	signoff run signoff/rtmr_d.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff_function_rtmr_d

bench-rtmr_d: src-d
	signoff run signoff/rtmr_d.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff_bench_rtmr_d

# --------------------------------------------------------------------
# Early sign-off
# --------------------------------------------------------------------
# As the base's: the placed DEF where it is newer than the netlist.
$(foreach level,$(D_LEVELS),signoff-early-$(level)): signoff-early-%: $(BUILD)/%/synth.v
	input=$(BUILD)/$*/synth.v; \
	if [ $(BUILD)/$*/3_place.def -nt $$input ]; then input=$(BUILD)/$*/3_place.def; fi; \
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $$input

# --------------------------------------------------------------------
# Synthesis and equivalence
# --------------------------------------------------------------------
synth-d: synth-rxport_d synth-rtmr_d
synth-rxport_d: $(BUILD)/rxport_d/synth.v
synth-rtmr_d: $(BUILD)/rtmr_d/synth.v

$(BUILD)/rxport_d/synth.stamp: $(SRC_D)/ready FORCE
	$(call content_stamp,$(RXPORT_D_RTL) $(call level_sdc,rxport_d) $(SYNTH_COMMON),$(SYNTH_SETTINGS) $(ALIGN_CANDIDATES))

$(BUILD)/rxport_d/synth.v: $(BUILD)/rxport_d/synth.stamp
	$(call synth_run,rxport_d,rxport,constraints/rxport_d_func.sdc,$(RXPORT_D_RTL),ALIGN_CANDIDATES=$(ALIGN_CANDIDATES),,rst_core_n)

$(BUILD)/rtmr_d/synth.stamp: $(SRC_D)/ready FORCE
	$(call content_stamp,$(RTMR_D_RTL) $(call level_sdc,rtmr_d) $(SYNTH_COMMON),$(SYNTH_SETTINGS))

$(BUILD)/rtmr_d/synth.v: $(BUILD)/rtmr_d/synth.stamp
	$(call synth_run,rtmr_d,rtmr,constraints/rtmr_d_func.sdc,$(RTMR_D_RTL),,rxport,rst_core_n rst_hk_n)

EQ_NETLIST_rxport_d ?= $(BUILD)/rxport_d/synth.v
EQ_NETLIST_rtmr_d   ?= $(BUILD)/rtmr_d/synth.v
EQ_SCAN_rxport_d    ?=
EQ_SCAN_rtmr_d      ?=

equiv-rxport_d: $(BUILD)/rxport_d/synth.v
	$(call equiv_run,rxport_d,$(EQ_NETLIST_rxport_d),$(RXPORT_D_RTL),ALIGN_CANDIDATES=$(ALIGN_CANDIDATES),,clk_core,$(EQ_SCAN_rxport_d),rxport)

equiv-rtmr_d: $(BUILD)/rtmr_d/synth.v
	$(call equiv_run,rtmr_d,$(EQ_NETLIST_rtmr_d),$(RTMR_D_RTL),,rxport,clk_core clk_hk,$(EQ_SCAN_rtmr_d),rtmr)

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------
# Each D level takes its pin places from the base's floorplan.
$(foreach level,$(D_LEVELS),$(eval $(BUILD)/$(level)/2_floorplan.stamp: $(BUILD)/$(call level_base,$(level))/2_floorplan.def))

# --------------------------------------------------------------------
# Partition views and the top
# --------------------------------------------------------------------
# One corner a session, as for the base.
views-rxport_d: $(BUILD)/rxport_d/rxport.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rxport_d/rxport_$(corner).lib)

$(BUILD)/rxport_d/rxport_%.lib: $(BUILD)/rxport_d/6_final.odb $(BUILD)/rxport_d/6_final_%.spef flow/common/views.tcl \
        $(call level_sdc,rxport_d)
	$(call layout_run,rxport_d,flow/common/views.tcl,views_$*,FLOW_CORNER=$*)

$(BUILD)/rxport_d/rxport.lef: $(BUILD)/rxport_d/rxport_ss.lib

# The top places and times D's partition by its views.
$(foreach stage,$(LAYOUT_STAGES),$(eval $(BUILD)/rtmr_d/$(stage).stamp: $(BUILD)/rxport_d/rxport.lef \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rxport_d/rxport_$(corner).lib)))

power-rtmr_d: power-rxport_d

final-d: final-rxport_d views-rxport_d final-rtmr_d

# --------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------
STREAM_LEFS_rxport_d := $(STREAM_LEFS_rxport)
STREAM_LEFS_rtmr_d   := $(filter-out $(BUILD)/rxport/rxport.lef,$(STREAM_LEFS_rtmr)) $(BUILD)/rxport_d/rxport.lef
STREAM_GDS_rxport_d  := $(STREAM_GDS_rxport)
STREAM_GDS_rtmr_d    := $(filter-out $(BUILD)/rxport/6_final.gds,$(STREAM_GDS_rtmr)) $(BUILD)/rxport_d/6_final.gds

$(BUILD)/rtmr_d/6_final.gds: $(BUILD)/rxport_d/6_final.gds $(BUILD)/rxport_d/rxport.lef

$(BUILD)/%_d/6_final.gds: $(BUILD)/%_d/6_final.def flow/common/stream.py
	$(KLAYOUT) -zz -r flow/common/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(STREAM_LEFS_$*_d)" -rd def_file=$< -rd gds_files="$(STREAM_GDS_$*_d)" \
	    -rd top=$* -rd out_file=$@ -rd allow_empty='fakeregfile.*' -rd pin_metal=$(PIN_METAL_$*) \
	    > $(BUILD)/$*_d/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$*_d/6_final_gds.log; exit 1; }
	@grep '^stream:' $(BUILD)/$*_d/6_final_gds.log | tail -5

# --------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------
# C's spare plans place D's spare groups at placement.
$(BUILD)/rxport_d/3_place.stamp: flow/common/spares.tcl flow/rxport/eco_c.tcl
$(BUILD)/rtmr_d/3_place.stamp: flow/common/spares.tcl flow/rtmr/eco_c.tcl
