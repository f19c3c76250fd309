# ====================================================================
# revc.mk  revision C: patched sources and ECO on revision B
# ====================================================================

C_LEVELS := rxport_c rtmr_c
SRC_C    := $(BUILD)/src_c

.PHONY: src-c synth-rtmr-c equiv-rtmr-c function-rtmr_c bench-rtmr_c

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------
# Revision C's RTL and testbench are the committed ones with the
# patches in eco/ applied to a copy, so A and B keep their sources.
C_PATCHES := eco/rtl_c.patch eco/tb_c.patch eco/checks_c.patch
C_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv tb/*/*.sv tb/*/*/*.sv)) $(wildcard $(C_PATCHES))

src-c: $(SRC_C)/ready

$(SRC_C)/stamp: FORCE
	$(call content_stamp,$(C_SOURCES),$(C_PATCHES))

$(SRC_C)/ready: $(SRC_C)/stamp
	rm -rf $(SRC_C)/rtl $(SRC_C)/tb
	mkdir -p $(SRC_C)
	cp -r rtl tb $(SRC_C)/
	$(foreach patch,$(wildcard $(C_PATCHES)),patch -p1 -s -d $(SRC_C) < $(patch) &&) true
	touch $@

RTMR_C_RTL = $(patsubst build/%,$(BUILD)/%,$(filter-out rtl/models/%,$(call json_list,designs/rtmr_c.json,files)))

# Function checks of C's top on the patched copy. CI runs the bench
# alone.
function-rtmr_c: src-c
	signoff run signoff/rtmr_c.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff_function_rtmr_c

bench-rtmr_c: src-c
	signoff run signoff/rtmr_c.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff_bench_rtmr_c

# --------------------------------------------------------------------
# Synthesis and equivalence of the top
# --------------------------------------------------------------------
# The partition's RTL is unchanged, so rxport_c keeps revision A's
# netlist. The top is synthesized again from the patched RTL with the
# base's settings.
synth-rtmr-c: $(BUILD)/rtmr_c/synth.v

$(BUILD)/rtmr_c/synth.stamp: $(SRC_C)/ready FORCE
	$(call content_stamp,$(RTMR_C_RTL) $(call level_sdc,rtmr) $(SYNTH_COMMON),$(SYNTH_SETTINGS))

$(BUILD)/rtmr_c/synth.v: $(BUILD)/rtmr_c/synth.stamp
	$(call synth_run,rtmr_c,rtmr,constraints/rtmr_func.sdc,$(RTMR_C_RTL),,rxport,rst_core_n rst_hk_n)

EQ_NETLIST_rtmr_c ?= $(BUILD)/rtmr_c/synth.v
EQ_SCAN_rtmr_c    ?=

equiv-rtmr-c: $(BUILD)/rtmr_c/synth.v
	$(call equiv_run,rtmr_c,$(EQ_NETLIST_rtmr_c),$(RTMR_C_RTL),,rxport,clk_core clk_hk,$(EQ_SCAN_rtmr_c),rtmr)

# --------------------------------------------------------------------
# Logic patch of the top
# --------------------------------------------------------------------
# The change at the top is a small module whose inputs are revision B's
# flops and D-pin nets. It is mapped on its own and its cells are
# copied into B's routed database by the ECO stage.
C_PATCH_FILES := flow/rtmr/eco_c_patch.sv flow/rtmr/eco_c_patch.sdc

$(BUILD)/rtmr_c_patch/synth.stamp: FORCE
	$(call content_stamp,$(C_PATCH_FILES) $(SYNTH_COMMON),$(SYNTH_SETTINGS))

$(BUILD)/rtmr_c_patch/synth.v: $(BUILD)/rtmr_c_patch/synth.stamp
	$(call synth_run,rtmr_c_patch,eco_c_patch,flow/rtmr/eco_c_patch.sdc,flow/rtmr/eco_c_patch.sv,,,rst_core_n rst_hk_n)

include flow/revc_layout.mk
