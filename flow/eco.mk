# ====================================================================
# eco.mk  revision B ECO on the routed revision A layouts
# ====================================================================

ECO_FILES := 6_final.odb 6_final.def 6_final.v 6_final.sdc \
             $(foreach corner,$(VIEW_CORNERS),6_final_$(corner).spef) 6_final_eco.rpt
ECO_MODES := func shift

.PHONY: $(foreach level,$(LEVELS),final-$(level)-b gds-$(level)-b handoff-$(level)-b) views-rxport-b
.PHONY: check-frozen-b check-frozen-b-bad

# eco_run(level, script, log, extra environment)
define eco_run
	@mkdir -p $(BUILD)/$(1)_b
	FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1)_b FLOW_THREADS=$(LAYOUT_THREADS) \
	FLOW_SDC=constraints/$(1)_b_func.sdc FLOW_HOLD_OPTIONS='$(LAYOUT_ECO_HOLD_OPTIONS)' $(ECO_ENV_$(1)) $(4) \
	$(LAYOUT) -exit -no_splash $(2) > $(BUILD)/$(1)_b/$(3).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)_b/$(3).log; exit 1; }
endef

# The top is timed and streamed with the partition's revision B views.
ECO_ENV_rtmr    = FLOW_BLOCK_DIR=$(BUILD)/rxport_b
ECO_VIEWS       = $(BUILD)/rxport_b/rxport.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rxport_b/rxport_$(corner).lib)
ECO_INPUTS_rtmr = $(ECO_VIEWS)

ECO_SCRIPTS = $(LAYOUT_COMMON) flow/common/eco.tcl flow/common/figures.tcl \
              flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl
ECO_INPUTS  = $(call ECO_SCRIPTS,$(1)) $(call level_sdc,$(1)) \
              $(foreach mode,$(ECO_MODES),constraints/$(1)_b_$(mode).sdc) \
              $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final_ss.spef $(BUILD)/$(1)/6_final_ff.spef \
              $(ECO_INPUTS_$(1))

# --------------------------------------------------------------------
# ECO stage
# --------------------------------------------------------------------
# The stage reruns when the content of an input or a setting changes,
# and never on a new date alone. The thread count counts as a setting,
# since detailed routing may lay other wires with another count.
define eco_level
$(BUILD)/$(1)_b/eco.stamp: FORCE $(call ECO_INPUTS,$(1))
	$$(call content_stamp,$(call ECO_INPUTS,$(1)),$(LAYOUT) $(LAYOUT_THREADS) $(LAYOUT_ECO_HOLD_OPTIONS))

$(foreach file,$(ECO_FILES),$(BUILD)/$(1)_b/$(file)) &: $(BUILD)/$(1)_b/eco.stamp
	$$(call eco_run,$(1),flow/common/eco.tcl,6_final,FLOW_CORNERS="ss ff")
	@cat $(BUILD)/$(1)_b/6_final_eco.rpt

$(BUILD)/$(1)_b/6_final_timing_%.rpt: $(BUILD)/$(1)_b/6_final.odb flow/common/eco_timing.tcl constraints/$(1)_b_%.sdc \
        $(call level_sdc,$(1))
	$$(call eco_run,$(1),flow/common/eco_timing.tcl,6_final_timing_$$*,FLOW_CORNERS="ss ff" FLOW_MODE=$$* FLOW_SDC=constraints/$(1)_b_$$*.sdc)

$(BUILD)/$(1)_b/6_final_summary.rpt: $(BUILD)/$(1)_b/6_final_eco.rpt \
        $(foreach mode,$(ECO_MODES),$(BUILD)/$(1)_b/6_final_timing_$(mode).rpt)
	cat $$^ > $$@

final-$(1)-b: $(BUILD)/$(1)_b/6_final.odb $(BUILD)/$(1)_b/6_final.gds $(BUILD)/$(1)_b/6_final_summary.rpt
	@cat $(BUILD)/$(1)_b/6_final_summary.rpt

gds-$(1)-b: $(BUILD)/$(1)_b/6_final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call eco_level,$(level))))

# --------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------
# The top takes in the partition's revision B abstract and layout.
STREAM_LEFS_rxport_b := $(STREAM_LEFS_rxport)
STREAM_LEFS_rtmr_b   := $(filter-out $(BUILD)/rxport/rxport.lef,$(STREAM_LEFS_rtmr)) $(BUILD)/rxport_b/rxport.lef
STREAM_GDS_rxport_b  := $(STREAM_GDS_rxport)
STREAM_GDS_rtmr_b    := $(filter-out $(BUILD)/rxport/6_final.gds,$(STREAM_GDS_rtmr)) $(BUILD)/rxport_b/6_final.gds

$(BUILD)/rtmr_b/6_final.gds: $(BUILD)/rxport_b/6_final.gds $(BUILD)/rxport_b/rxport.lef

$(BUILD)/%_b/6_final.gds: $(BUILD)/%_b/6_final.def flow/common/stream.py
	$(KLAYOUT) -zz -r flow/common/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(STREAM_LEFS_$*_b)" -rd def_file=$< -rd gds_files="$(STREAM_GDS_$*_b)" \
	    -rd top=$* -rd out_file=$@ -rd allow_empty='fakeregfile.*' -rd pin_metal=$(PIN_METAL_$*) \
	    > $(BUILD)/$*_b/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$*_b/6_final_gds.log; exit 1; }
	@grep '^stream:' $(BUILD)/$*_b/6_final_gds.log | tail -5

# --------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------
# One corner a session, from constraints without driving cells, as for
# revision A.
views-rxport-b: $(ECO_VIEWS)
handoff-rxport-b: final-rxport-b views-rxport-b
handoff-rtmr-b: final-rtmr-b

$(BUILD)/rxport_b/rxport_%.lib: $(BUILD)/rxport_b/6_final.odb $(BUILD)/rxport_b/6_final_%.spef flow/common/views.tcl \
        constraints/rxport_b_func.sdc $(call level_sdc,rxport)
	$(call eco_run,rxport,flow/common/views.tcl,views_$*,FLOW_CORNER=$*)

$(BUILD)/rxport_b/rxport.lef: $(BUILD)/rxport_b/rxport_ss.lib

# --------------------------------------------------------------------
# Grid and macros against revision A
# --------------------------------------------------------------------
FROZEN_MASTERS_rxport := 'fakeregfile_*'
FROZEN_MASTERS_rtmr   := 'fakeregfile_*' rxport
FROZEN_CASE_rxport    := tests/cases/frozen_strap_rxport.txt
FROZEN_CASE_rtmr      := tests/cases/frozen_macro_rtmr.txt
FROZEN_CHECKS         := $(BUILD)/checks/frozen
FROZEN_DEFS           := $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.def $(BUILD)/$(level)_b/6_final.def)

# frozen_compare(level, final DEF)
frozen_compare = python3 scripts/frozen_compare.py compare --start $(BUILD)/$(1)/6_final.def --final $(2) \
                 --masters $(FROZEN_MASTERS_$(1))

check-frozen-b: $(FROZEN_DEFS)
	@mkdir -p $(FROZEN_CHECKS)
	@status=0; \
	$(foreach level,$(LEVELS),\
	    $(call frozen_compare,$(level),$(BUILD)/$(level)_b/6_final.def) > $(FROZEN_CHECKS)/$(level).rpt 2>&1 || status=1; \
	    cat $(FROZEN_CHECKS)/$(level).rpt;) \
	if [ $$status -eq 0 ]; then echo "PASS check-frozen-b"; else echo "FAIL check-frozen-b"; exit 1; fi

# Each level's case moves one shape of its revision B layout. Every
# case must be caught, so the target fails only when all of them failed
# the check, and a case that passed or made no layout is a miss.
check-frozen-b-bad: $(FROZEN_DEFS)
	@mkdir -p $(FROZEN_CHECKS)/bad
	@missed=0; \
	$(foreach level,$(LEVELS),\
	    bad=$(FROZEN_CHECKS)/bad/$(level).def; \
	    if python3 scripts/frozen_compare.py edit --final $(BUILD)/$(level)_b/6_final.def \
	            --case $(FROZEN_CASE_$(level)) --out $$bad \
	        && ! $(call frozen_compare,$(level),$$bad) > $$bad.rpt 2>&1 \
	        && grep -q '^FAIL frozen: .* against ' $$bad.rpt; then \
	        grep '^changed' $$bad.rpt; echo "caught $(FROZEN_CASE_$(level))"; \
	    else \
	        cat $$bad.rpt 2>/dev/null; echo "MISSED $(FROZEN_CASE_$(level))"; missed=$$((missed + 1)); \
	    fi;) \
	if [ $$missed -eq 0 ]; then echo "FAIL check-frozen-b on every bad layout"; exit 1; fi; \
	echo "$$missed bad layouts passed check-frozen-b"
