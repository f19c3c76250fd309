# ====================================================================
# revc1.mk  revision C1: metal-only stepping of C's top
# ====================================================================

SRC_C1 := $(BUILD)/src_c1

.PHONY: src-c1 synth-rtmr-c1 equiv-rtmr-c1 function-rtmr_c1 bench-rtmr_c1

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------
# C1's patches apply after C's, to a copy of their own.
C1_PATCHES := $(C_PATCHES) eco/rtl_c1.patch eco/tb_c1.patch eco/checks_c1.patch
C1_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv tb/*/*.sv tb/*/*/*.sv)) $(wildcard $(C1_PATCHES))

src-c1: $(SRC_C1)/ready

$(SRC_C1)/stamp: FORCE
	$(call content_stamp,$(C1_SOURCES),$(C1_PATCHES))

$(SRC_C1)/ready: $(SRC_C1)/stamp
	rm -rf $(SRC_C1)/rtl $(SRC_C1)/tb
	mkdir -p $(SRC_C1)
	cp -r rtl tb $(SRC_C1)/
	$(foreach patch,$(wildcard $(C1_PATCHES)),patch -p1 -s -d $(SRC_C1) < $(patch) &&) true
	touch $@

RTMR_C1_RTL = $(patsubst build/%,$(BUILD)/%,$(filter-out rtl/models/%,$(call json_list,designs/rtmr_c1.json,files)))

function-rtmr_c1: src-c1
	signoff run signoff/rtmr_c1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff_function_rtmr_c1

bench-rtmr_c1: src-c1
	signoff run signoff/rtmr_c1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff_bench_rtmr_c1

# --------------------------------------------------------------------
# Synthesis and equivalence of the top
# --------------------------------------------------------------------
# The netlist that equivalence compares the metal ECO with. The layout
# itself takes no cell from it.
synth-rtmr-c1: $(BUILD)/rtmr_c1/synth.v

$(BUILD)/rtmr_c1/synth.stamp: $(SRC_C1)/ready FORCE
	$(call content_stamp,$(RTMR_C1_RTL) $(call level_sdc,rtmr) $(SYNTH_COMMON),$(SYNTH_SETTINGS))

$(BUILD)/rtmr_c1/synth.v: $(BUILD)/rtmr_c1/synth.stamp
	$(call synth_run,rtmr_c1,rtmr,constraints/rtmr_func.sdc,$(RTMR_C1_RTL),,rxport,rst_core_n rst_hk_n)

EQ_NETLIST_rtmr_c1 ?= $(BUILD)/rtmr_c1/synth.v
EQ_SCAN_rtmr_c1    ?=

equiv-rtmr-c1: $(BUILD)/rtmr_c1/synth.v
	$(call equiv_run,rtmr_c1,$(EQ_NETLIST_rtmr_c1),$(RTMR_C1_RTL),,rxport,clk_core clk_hk,$(EQ_SCAN_rtmr_c1),rtmr)
include flow/revc1_layout.mk
