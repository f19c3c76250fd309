# ====================================================================
# tools.mk  tool binaries, their options and recipes
# ====================================================================

SYNTH       ?= gatesyn
LAYOUT      ?= laypnr
SIMULATOR   ?= poppy
EQUIVALENCE ?= eqcheck

TOOL_THREADS ?= 4

# Layout stamps hold the version, so a new release reruns the stages.
LAYOUT_VERSION := $(shell $(LAYOUT) -version 2>/dev/null | head -1)

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------
KIT_LIB_DIR  ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
SYNTH_VT     ?= RVT LVT
SYNTH_EFFORT ?= medium
SYNTH_MARGIN ?= 0.05

kit_libs = $(foreach vt,$(1),\
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

MACRO_LIBS = $(KIT_LIB_DIR)/fakeregfile_32x46.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LIBS = $(call kit_libs,$(SYNTH_VT)) $(MACRO_LIBS)

# DFFHQx4 has no scan twin, so every flop maps to a DFFHQN that the
# layout swaps for SDFH. Scan flops come only from the layout.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

# synth_run(level, top, sdc, files, parameters, black boxes, resets)
define synth_run
	@mkdir -p $(BUILD)/$(1)
	rm -rf $(BUILD)/$(1)/stages
	SYNTH_TOP='$(2)' SYNTH_OUT='$(BUILD)/$(1)' SYNTH_SDC='$(3)' \
	SYNTH_FILES='$(4)' SYNTH_PARAMS='$(5)' SYNTH_BLACKBOXES='$(6)' \
	SYNTH_RESETS='$(7)' SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(TOOL_THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_MARGIN='$(SYNTH_MARGIN)' \
	$(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]' $(BUILD)/$(1)/synth.log | tee $(BUILD)/$(1)/synth_summary.txt
	grep -h '^cells\|^registers\|^area' $(BUILD)/$(1)/synth_results.txt
endef

# --------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------
# laypnr's hold repair also pads ends that meet the margin narrowly. In
# an ECO only the ends under the margin get buffers.
LAYOUT_ECO_HOLD_OPTIONS ?= -hold_missed_only

# The grade's clock tree and route stages pad only the ends under the
# margin too.
LAYOUT_GRADE_HOLD_OPTIONS ?= -hold_missed_only

# --------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------
EQ_WALL_S ?= 1800

# Timing repair in the layout may take any flavour, so the proof reads
# all three.
EQ_LIBS = $(call kit_libs,RVT LVT SLVT) $(MACRO_LIBS)

# equiv_run(level, netlist, files, parameters, black boxes, clocks, scan outputs, top)
# The top defaults to the level's name.
define equiv_run
	EQ_BUILD='$(BUILD)' EQ_FILES='$(3)' EQ_PARAMS='$(4)' EQ_BLACKBOXES='$(5)' \
	EQ_CLOCKS='$(6)' EQ_SCAN_OUTPUTS='$(7)' EQ_LIBS='$(EQ_LIBS)' \
	EQ_REF='$(SYNTH) ref' EQUIVALENCE='$(EQUIVALENCE)' \
	EQ_THREADS='$(TOOL_THREADS)' EQ_WALL_S='$(EQ_WALL_S)' \
	tools/eqcheck.sh $(1) $(or $(8),$(1)) $(2) $(BUILD)/$(1)/stages
endef

# --------------------------------------------------------------------
# Simulation for the project's own checks
# --------------------------------------------------------------------
# Used by scripts/checks.mk for the scan shift, four-state and unit runs.
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim --threads $(CHECK_THREADS) \
            --cache $(CHECKS)/sim_cache --seed $(CHECK_SEED) +seed=$(CHECK_SEED)
CHECK_SIM_NETLIST = -nospecify
CHECK_SIM_TOP     = --top
CHECK_SIM_PARAM   = -G

# --------------------------------------------------------------------
# Mutants of a revision's new lines
# --------------------------------------------------------------------
# scripts/eco_mutants.py fills in the fields in braces. The compile
# step only elaborates, so that a mutant the simulator refuses is told
# apart from one that fails a run. A run with --threads 1 still keeps a
# second thread about three quarters busy, so the script holds its jobs
# to as many cores as it has jobs. The runs of one mutant share one
# build through the cache.
MUTANT_COMPILE = $(SIMULATOR) elab --top {top} -f {files}
MUTANT_RUN     = $(SIMULATOR) sim --threads 1 --build-threads 1 --seed 1 --cache {cache} \
                 --top {top} -f {files} {plusargs}
