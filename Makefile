# ====================================================================
# Makefile  synthesis, layout, checks and sign-off
# ====================================================================

BUILD            ?= build
ALIGN_CANDIDATES ?= 16
SIGNOFF_JOBS     ?= 4
LEVELS           := rxport rtmr
GRADE_LEVELS     := rxport_fast rtmr_fast
D_LEVELS         := rxport_d rtmr_d

# --------------------------------------------------------------------
# One make call per build folder
# --------------------------------------------------------------------
# Stages rerun on content stamps, and two make calls in one build
# folder rewrite the same stamp at once. A second call therefore stops
# before it builds anything. The calls that a make call starts itself
# share its folder.
ifeq ($(MAKELEVEL),0)
BUILD_LOCK := $(shell scripts/build_lock.sh '$(BUILD)' $$PPID)
ifneq ($(BUILD_LOCK),ok)
$(error $(or $(BUILD_LOCK),scripts/build_lock.sh gave no answer for $(BUILD)))
endif
endif

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/masks.mk
include scripts/mutants.mk

.PHONY: all synth equiv signoff-early signoff ci FORCE
.PHONY: $(foreach level,$(LEVELS),synth-$(level) equiv-$(level) signoff-early-$(level) function-$(level) signoff-$(level) signoff-$(level)-b signoff-$(level)-fast)
.PHONY: $(foreach level,$(GRADE_LEVELS),signoff-early-$(level) function-$(level))
.PHONY: signoff-rxport-c signoff-rtmr-c signoff-rtmr-c1 signoff-rxport-d signoff-rtmr-d

all: synth

# --------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

RXPORT_RTL := $(filter-out rtl/models/%,$(call json_list,designs/rxport.json,files))
RTMR_RTL   := $(filter-out rtl/models/%,$(call json_list,design.json,files))

# --------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs and settings
# changes, so a stage reruns on new content and never on a new date.
define content_stamp
	@mkdir -p $(@D)
	@next=$@.next.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$next; \
	if cmp -s $$next $@; then rm -f $$next; else mv -f $$next $@; fi
endef

SYNTH_COMMON := tools/synth.tcl tools/tools.mk
SYNTH_SETTINGS = $(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_MARGIN) $(SYNTH_DONT_USE) $(SYNTH_LIBS)

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------
synth: synth-rxport synth-rtmr
synth-rxport: $(BUILD)/rxport/synth.v
synth-rtmr: $(BUILD)/rtmr/synth.v

$(BUILD)/rxport/synth.stamp: FORCE
	$(call content_stamp,$(RXPORT_RTL) $(call level_sdc,rxport) $(SYNTH_COMMON),$(SYNTH_SETTINGS) $(ALIGN_CANDIDATES))

$(BUILD)/rxport/synth.v: $(BUILD)/rxport/synth.stamp
	$(call synth_run,rxport,rxport,constraints/rxport_func.sdc,$(RXPORT_RTL),ALIGN_CANDIDATES=$(ALIGN_CANDIDATES),,rst_core_n)

# The partition is a hardened block at the top, so the top is built
# around it as a black box.
$(BUILD)/rtmr/synth.stamp: FORCE
	$(call content_stamp,$(RTMR_RTL) $(call level_sdc,rtmr) $(SYNTH_COMMON),$(SYNTH_SETTINGS))

$(BUILD)/rtmr/synth.v: $(BUILD)/rtmr/synth.stamp
	$(call synth_run,rtmr,rtmr,constraints/rtmr_func.sdc,$(RTMR_RTL),,rxport,rst_core_n rst_hk_n)

# --------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------
# Each level's synthesized netlist against its RTL. CI proves the
# placed partition with EQ_NETLIST_rxport and EQ_SCAN_rxport set.
EQ_NETLIST_rxport ?= $(BUILD)/rxport/synth.v
EQ_NETLIST_rtmr   ?= $(BUILD)/rtmr/synth.v
EQ_SCAN_rxport    ?=
EQ_SCAN_rtmr      ?=

equiv: equiv-rxport equiv-rtmr

equiv-rxport: $(BUILD)/rxport/synth.v
	$(call equiv_run,rxport,$(EQ_NETLIST_rxport),$(RXPORT_RTL),ALIGN_CANDIDATES=$(ALIGN_CANDIDATES),,clk_core,$(EQ_SCAN_rxport))

equiv-rtmr: $(BUILD)/rtmr/synth.v
	$(call equiv_run,rtmr,$(EQ_NETLIST_rtmr),$(RTMR_RTL),,rxport,clk_core clk_hk,$(EQ_SCAN_rtmr))

# The placement stage writes its netlist beside its DEF.
equiv-rxport-placed: place-rxport
	$(MAKE) --no-print-directory equiv-rxport EQ_NETLIST_rxport=$(BUILD)/rxport/3_place.v EQ_SCAN_rxport=scan_out

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------
# The early run takes the placed DEF where it is newer than the
# netlist, and the synthesized netlist otherwise.
signoff-early: signoff-early-rxport signoff-early-rtmr

define signoff_level
signoff-early-$(1): $(BUILD)/$(1)/synth.v
	input=$(BUILD)/$(1)/synth.v; \
	if [ $(BUILD)/$(1)/3_place.def -nt $$$$input ]; then input=$(BUILD)/$(1)/3_place.def; fi; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --early $$$$input

function-$(1):
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function_$(1)
endef
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(call signoff_level,$(level))))

# The release: every revision of every level and the 1.25 GHz grade
# from the committed files to GDS, one whole run at a time, then the
# project's own checks. Each run is recorded where SIGNOFF_FLAGS holds
# --record. SIGNOFF_FLAGS_FAST, SIGNOFF_FLAGS_C, SIGNOFF_FLAGS_C1 and
# SIGNOFF_FLAGS_D set the grade's and revisions C's, C1's and D's runs
# apart.
SIGNOFF_FLAGS      ?=
SIGNOFF_FLAGS_FAST ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_C    ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_C1   ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_D    ?= $(SIGNOFF_FLAGS)

signoff: signoff-rxport signoff-rtmr signoff-rxport-b signoff-rtmr-b signoff-rxport-fast signoff-rtmr-fast \
         signoff-rxport-c signoff-rtmr-c signoff-rtmr-c1 signoff-rxport-d signoff-rtmr-d
	$(MAKE) --no-print-directory check-own check-own-b check-frozen-b check-own-fast check-own-c check-own-c1 check-own-d

signoff-rxport: final-rxport
	signoff run signoff/rxport.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-rtmr: final-rtmr signoff-rxport
	signoff run signoff/rtmr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-rxport-b: final-rxport-b views-rxport-b signoff-rtmr
	signoff run signoff/rxport_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-rtmr-b: final-rtmr-b signoff-rxport-b
	signoff run signoff/rtmr_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-rxport-fast: final-rxport_fast views-rxport_fast signoff-rtmr-b
	signoff run signoff/rxport_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_FAST)

signoff-rtmr-fast: final-rtmr_fast signoff-rxport-fast
	signoff run signoff/rtmr_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_FAST)

signoff-rxport-c: final-rxport-c views-rxport-c signoff-rtmr-fast
	signoff run signoff/rxport_c.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_C)

signoff-rtmr-c: final-rtmr-c signoff-rxport-c
	signoff run signoff/rtmr_c.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_C)

# C1 is signed off over revision C's partition and its report.
signoff-rtmr-c1: src-c1 synth-rtmr-c1 final-rtmr-c1 signoff-rtmr-c
	signoff run signoff/rtmr_c1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_C1)

# D is laid out afresh at both levels from its own patched copy.
signoff-rxport-d: final-rxport_d views-rxport_d signoff-rtmr-c1
	signoff run signoff/rxport_d.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_D)

signoff-rtmr-d: final-rtmr_d signoff-rxport-d
	signoff run signoff/rtmr_d.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_D)

# --------------------------------------------------------------------
# Reference model
# --------------------------------------------------------------------
# The forced parity pattern must stay uncorrectable at every codeword
# length in use.
.PHONY: model
model:
	python3 model/rtmr_model.py selftest
	python3 model/rtmr_model.py prove

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------
# Three lanes run side by side at pinned thread counts: the function
# checks of each level, and the partition's flow with the early runs.
# Each step runs in its own make call, so that one failure does not hide
# the rest, and the results are listed in a fixed order at the end.
# D's sources are patched first in the flow lane, and D's function
# checks come last in the other two, so that no two lanes rebuild the
# copy at once. D's top is timed early from its netlist over the views
# of D's partition, as A's top is over A's.
CI_LANES       := rtmr rxport flow
CI_STEPS_rtmr   := function-rtmr function-rtmr_d
CI_STEPS_rxport := function-rxport bench-rtmr_c bench-rtmr_c1 function-rxport_d
CI_STEPS_flow   := model src-d synth-rxport place-rxport equiv-rxport-placed views-rxport synth-rtmr \
                   signoff-early-rxport signoff-early-rtmr check-floorplan-rxport check-crossing-reset \
                   place-rxport_fast signoff-early-rxport_fast synth-rtmr-c synth-rtmr-c1 synth-rxport_d synth-rtmr_d \
                   place-rxport_d check-floorplan-rxport_d signoff-early-rxport_d views-rxport_d signoff-early-rtmr_d \
                   check-rxport-unit-d
CI_ARGS_rtmr    := SIGNOFF_JOBS=8
CI_ARGS_rxport  := SIGNOFF_JOBS=5
CI_ARGS_flow    := SIGNOFF_JOBS=2 LAYOUT_THREADS=2 TOOL_THREADS=2 CHECK_THREADS=2
CI_STEPS        := $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))

ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	$(foreach lane,$(CI_LANES),( for step in $(CI_STEPS_$(lane)); do \
	    begin=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step $(CI_ARGS_$(lane)) > $(BUILD)/ci/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$verdict $$step ($$(( $$(date +%s) - begin )) s)" > $(BUILD)/ci/$$step.result; \
	done ) & ) \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if grep -q '^PASS' $(BUILD)/ci/$$step.result 2>/dev/null; then \
	        passed=$$((passed + 1)); cat $(BUILD)/ci/$$step.result; \
	    else \
	        failed=$$((failed + 1)); tail -40 $(BUILD)/ci/$$step.log 2>/dev/null; \
	        cat $(BUILD)/ci/$$step.result 2>/dev/null || echo "FAIL $$step (no result)"; \
	    fi; \
	done; \
	echo "wall time $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0
