# ====================================================================
# handoff.mk  hand-off folders of each revision and their checks
# ====================================================================

HANDOFF        := $(BUILD)/handoff
HANDOFF_REVS   := a b fast c c1 d
HANDOFF_MODES  := func shift
HANDOFF_LOGS   := $(HANDOFF)/logs
TIMER          ?= sta

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVS)) timing-summary timing-summary-b timing-summary-fast \
        timing-summary-c timing-summary-c1 timing-summary-d check-handoff-sdc check-handoff-sdc-b check-handoff-sdc-fast \
        check-handoff-sdc-c check-handoff-sdc-c1 check-handoff-sdc-d check-handoff-bad

# The grade and revisions C, C1 and D are handed off on their own, by
# handoff-fast, handoff-c, handoff-c1 and handoff-d. C1's partition
# folder holds C's partition files.
handoff: handoff-a handoff-b

# Files of one level's folder
handoff_files = $(1).odb $(1).def $(1).gds $(1).v $(1).lef \
                $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef $(1)_$(corner).lib) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)_$(mode)_$(corner).sdc)) \
                timing_summary.txt

# The partition's views at a revision, which the top is timed with
handoff_block_views = $(if $(filter rtmr,$(2)),$(call rev_dir,$(1),rxport)/rxport.lef \
                      $(foreach corner,$(VIEW_CORNERS),$(call rev_dir,$(1),rxport)/rxport_$(corner).lib))

# --------------------------------------------------------------------
# Copies of the routed files
# --------------------------------------------------------------------
# folder name:routed name. The files of revision B and of the grade are
# named by path only, so that their own targets build them.
HANDOFF_COPIES        = $(1).odb:6_final.odb $(1).def:6_final.def $(1).gds:6_final.gds $(1).v:6_final.v \
                        $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef:6_final_$(corner).spef)
HANDOFF_VIEW_COPIES_rxport = rxport.lef:rxport.lef $(foreach corner,$(VIEW_CORNERS),rxport_$(corner).lib:rxport_$(corner).lib)
HANDOFF_VIEW_COPIES_rtmr   =

HANDOFF_COPIED :=
$(foreach rev,$(HANDOFF_REVS),$(foreach level,$(LEVELS),\
    $(foreach pair,$(call HANDOFF_COPIES,$(level)) $(HANDOFF_VIEW_COPIES_$(level)),\
        $(eval $(HANDOFF)/$(rev)/$(level)/$(firstword $(subst :, ,$(pair))): \
            $(call rev_dir,$(rev),$(level))/$(lastword $(subst :, ,$(pair))))\
        $(eval HANDOFF_COPIED += $(HANDOFF)/$(rev)/$(level)/$(firstword $(subst :, ,$(pair)))))))

$(HANDOFF_COPIED):
	@mkdir -p $(@D)
	cp -f $< $@

# --------------------------------------------------------------------
# Written views and constraints
# --------------------------------------------------------------------
# handoff_run(revision, level, script, log, environment)
define handoff_run
	@mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(2) HANDOFF_DIR=$(call rev_dir,$(1),$(2)) HANDOFF_BLOCK_DIR=$(call rev_dir,$(1),rxport) \
	HANDOFF_THREADS=$(LAYOUT_THREADS) $(5) \
	$(LAYOUT) -exit -no_splash $(3) > $(HANDOFF_LOGS)/$(1)_$(2)_$(4).log 2>&1 \
	    || { tail -30 $(HANDOFF_LOGS)/$(1)_$(2)_$(4).log; exit 1; }
endef

HANDOFF_SCRIPTS := scripts/handoff_load.tcl

# The top's abstract and timing views are written as the partition's
# are, one corner a session, from the functional constraints.
define handoff_top_views
$(HANDOFF)/$(1)/rtmr/rtmr_%.lib: $(call rev_dir,$(1),rtmr)/6_final.odb $(call rev_dir,$(1),rtmr)/6_final_%.spef \
        $(call handoff_block_views,$(1),rtmr) $(call rev_sdc,$(1),rtmr,func) scripts/handoff_views.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_run,$(1),rtmr,scripts/handoff_views.tcl,views_$$*,HANDOFF_CORNERS=$$* \
	    HANDOFF_SDC=$(call rev_sdc,$(1),rtmr,func) HANDOFF_OUT=$$(@D))

$(HANDOFF)/$(1)/rtmr/rtmr.lef: $(HANDOFF)/$(1)/rtmr/rtmr_ss.lib
endef
$(foreach rev,$(HANDOFF_REVS),$(eval $(call handoff_top_views,$(rev))))

# The kit's clock gates carry a when condition on their clock arc,
# which the open timer takes as false while scan_en is held high, so
# that every gated register loses its clock in shift mode. The
# sign-off timer reads the gates without the condition, and so do the
# timer sessions here, from copies of the sequential libraries.
TIMER_SEQ_DIR  := $(BUILD)/timer_liberty
TIMER_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(TIMER_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(TIMER_SEQ_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_\(rise\|fall\);/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $< > $@.next
	@test $$(diff $< $@.next | grep -c '^<.*when') -gt 0 \
	    || { echo "FAIL $@: no clock gate condition found to remove"; exit 1; }
	@mv $@.next $@

# Constraints of each mode with every reference pin and delay resolved,
# written by the open timer from the routed netlist and parasitics. Each
# corner has its own file, as each sign-off session picks its reference
# pin at one corner: a pin chosen for all three corners at once moved a
# scan output budget of the partition by 2.6 ps at SS.
define handoff_sdc
$(HANDOFF)/$(1)/$(2)/$(2)_$(3)_$(4).sdc: $(call rev_dir,$(1),$(2))/6_final.v $(call rev_dir,$(1),$(2))/6_final_$(4).spef \
        $(call handoff_block_views,$(1),$(2)) $(call rev_sdc,$(1),$(2),$(3)) $(wildcard constraints/$(2)*.sdc) \
        scripts/handoff_sdc.tcl $(TIMER_SEQ_LIBS)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(2) HANDOFF_DIR=$(call rev_dir,$(1),$(2)) HANDOFF_BLOCK_DIR=$(call rev_dir,$(1),rxport) \
	HANDOFF_SEQ_DIR=$(TIMER_SEQ_DIR) \
	HANDOFF_CORNERS=$(4) HANDOFF_SDC=$(call rev_sdc,$(1),$(2),$(3)) HANDOFF_MODE=$(3) HANDOFF_OUT=$$@ \
	$(TIMER) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_sdc_$(3)_$(4).log 2>&1 \
	    || { rm -f $$@; tail -20 $(HANDOFF_LOGS)/$(1)_$(2)_sdc_$(3)_$(4).log; exit 1; }
	@grep -h '^hand-off sdc:' $(HANDOFF_LOGS)/$(1)_$(2)_sdc_$(3)_$(4).log
endef
$(foreach rev,$(HANDOFF_REVS),$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call handoff_sdc,$(rev),$(level),$(mode),$(corner)))))))

# --------------------------------------------------------------------
# Timing summary and manifest
# --------------------------------------------------------------------
# The summary takes the figures of the level's sign-off run, which must
# be of the routed DEF that is handed off.
define handoff_summary
$(HANDOFF)/$(1)/$(2)/timing_summary.txt: $(call rev_dir,$(1),$(2))/6_final.def scripts/timing_summary.py \
        $(wildcard $(call rev_report,$(1),$(2)))
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	python3 scripts/timing_summary.py --report $(call rev_report,$(1),$(2)) --level $(2) --revision $(1) \
	    --layout $(call rev_dir,$(1),$(2))/6_final.def --recorded build/$(2)$(call rev_suffix,$(1),$(2))/6_final.def \
	    --out $$@ > $(HANDOFF_LOGS)/$(1)_$(2)_summary.log

$(HANDOFF)/$(1)/$(2)/MANIFEST.txt: $(addprefix $(HANDOFF)/$(1)/$(2)/,$(call handoff_files,$(2))) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $$(@D) --expect $(call handoff_files,$(2)) \
	    --title "Mollymawk-RTMR $(2), $(HANDOFF_TITLE_$(1))"
endef
HANDOFF_TITLE_a    := revision A
HANDOFF_TITLE_b    := revision B
HANDOFF_TITLE_fast := 1.25 GHz grade
HANDOFF_TITLE_c    := revision C
HANDOFF_TITLE_c1   := revision C1
HANDOFF_TITLE_d    := revision D
$(foreach rev,$(HANDOFF_REVS),$(foreach level,$(LEVELS),$(eval $(call handoff_summary,$(rev),$(level)))))

$(foreach rev,$(HANDOFF_REVS),$(eval handoff-$(rev): $(foreach level,$(LEVELS),$(HANDOFF)/$(rev)/$(level)/MANIFEST.txt)))

timing-summary: $(foreach level,$(LEVELS),$(HANDOFF)/a/$(level)/timing_summary.txt)
	@cat $^

timing-summary-b: $(foreach level,$(LEVELS),$(HANDOFF)/b/$(level)/timing_summary.txt)
	@cat $^

timing-summary-fast: $(foreach level,$(LEVELS),$(HANDOFF)/fast/$(level)/timing_summary.txt)
	@cat $^

timing-summary-c: $(foreach level,$(LEVELS),$(HANDOFF)/c/$(level)/timing_summary.txt)
	@cat $^

timing-summary-c1: $(foreach level,$(LEVELS),$(HANDOFF)/c1/$(level)/timing_summary.txt)
	@cat $^

timing-summary-d: $(foreach level,$(LEVELS),$(HANDOFF)/d/$(level)/timing_summary.txt)
	@cat $^

# --------------------------------------------------------------------
# Hand-off constraints in a plain timer
# --------------------------------------------------------------------
# Each mode and corner is timed twice on the handed-off netlist and
# parasitics: with the level's own constraints and the sign-off
# SDC library, then with the resolved file alone. The second must read
# without a message, leave no endpoint unconstrained and give the
# first one's worst slack within 1 ps.
HANDOFF_SDC_CORNERS := $(VIEW_CORNERS)
HANDOFF_SDC_TOLERANCE_PS := 1.0

# sdc_check_env(revision, level, corner)
sdc_check_env = CHECK_LEVEL=$(2) CHECK_NETLIST=$(HANDOFF)/$(1)/$(2)/$(2).v CHECK_SPEF=$(HANDOFF)/$(1)/$(2)/$(2)_$(3).spef \
                CHECK_CORNER=$(3) CHECK_BLOCK_LIBS="$(if $(filter rtmr,$(2)),$(HANDOFF)/$(1)/rxport/rxport_$(3).lib)" \
                CHECK_TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS) CHECK_SEQ_DIR=$(TIMER_SEQ_DIR)

# The report stands only for a passing pair, so that a failure is
# never taken as done; a failing one is left beside it as .fail.
define handoff_sdc_check
$(BUILD)/checks$(REV_SUFFIX_$(1))/handoff_sdc/$(2)_$(3)_$(4).rpt: $(HANDOFF)/$(1)/$(2)/$(2)_$(3)_$(4).sdc \
        $(HANDOFF)/$(1)/$(2)/$(2).v $(HANDOFF)/$(1)/$(2)/$(2)_$(4).spef $(call rev_sdc,$(1),$(2),$(3)) \
        $(if $(filter rtmr,$(2)),$(HANDOFF)/$(1)/rxport/rxport_$(4).lib) scripts/handoff_sdc_check.tcl $(TIMER_SEQ_LIBS)
	@mkdir -p $$(@D)
	@rm -f $$@ $$@.fail
	@timeout $(CHECK_TIMEOUT) env $(call sdc_check_env,$(1),$(2),$(4)) CHECK_SDC=$(call rev_sdc,$(1),$(2),$(3)) \
	    CHECK_ORIGINAL=1 CHECK_REPORT=$$(basename $$@)_original.rpt \
	    $(TIMER) -no_init -no_splash -exit scripts/handoff_sdc_check.tcl > $$(basename $$@)_original.log 2>&1; \
	timeout $(CHECK_TIMEOUT) env $(call sdc_check_env,$(1),$(2),$(4)) CHECK_SDC=$(HANDOFF)/$(1)/$(2)/$(2)_$(3)_$(4).sdc \
	    CHECK_AGAINST=$$(basename $$@)_original.rpt CHECK_REPORT=$$@.fail \
	    $(TIMER) -no_init -no_splash -exit scripts/handoff_sdc_check.tcl > $$(basename $$@).log 2>&1 \
	    && grep -q '^PASS' $$@.fail && mv $$@.fail $$@ \
	    || { grep -h '^miss' $$@.fail $$(basename $$@).log 2>/dev/null | sort -u | head -8; \
	         echo "FAIL check-handoff-sdc $(1) $(2) $(3) $(4) ($$(basename $$@).log)"; exit 1; }
	@grep -h 'wns' $$@ | sed 's/^/$(2) $(3) $(4)  /'
endef
$(foreach rev,$(HANDOFF_REVS),$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
    $(eval $(call handoff_sdc_check,$(rev),$(level),$(mode),$(corner)))))))

handoff_sdc_reports = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
                      $(BUILD)/checks$(REV_SUFFIX_$(1))/handoff_sdc/$(level)_$(mode)_$(corner).rpt)))

check-handoff-sdc: $(call handoff_sdc_reports,a)
	@echo "PASS check-handoff-sdc ($(words $^) modes and corners of revision A)"

check-handoff-sdc-b: $(call handoff_sdc_reports,b)
	@echo "PASS check-handoff-sdc ($(words $^) modes and corners of revision B)"

check-handoff-sdc-fast: $(call handoff_sdc_reports,fast)
	@echo "PASS check-handoff-sdc ($(words $^) modes and corners of the 1.25 GHz grade)"

check-handoff-sdc-c: $(call handoff_sdc_reports,c)
	@echo "PASS check-handoff-sdc ($(words $^) modes and corners of revision C)"

check-handoff-sdc-c1: $(call handoff_sdc_reports,c1)
	@echo "PASS check-handoff-sdc ($(words $^) modes and corners of revision C1)"

check-handoff-sdc-d: $(call handoff_sdc_reports,d)
	@echo "PASS check-handoff-sdc ($(words $^) modes and corners of revision D)"

# --------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------
# Broken copies of the partition's functional file of revision A,
# timed at SS alone, and a summary whose report lost a section.
HANDOFF_BAD := $(BUILD)/checks/bad/handoff
HANDOFF_BAD_CASES := check-handoff-sdc-name-bad check-handoff-sdc-endpoint-bad check-handoff-sdc-library-bad \
                     timing-summary-bad
BAD_REASON_check-handoff-sdc-name-bad     := not found
BAD_REASON_check-handoff-sdc-endpoint-bad := unconstrained endpoint rx_locked[0]
BAD_REASON_check-handoff-sdc-library-bad   := names source
BAD_REASON_timing-summary-bad             := the electrical check did not run

.PHONY: $(HANDOFF_BAD_CASES)

# handoff_sdc_bad(case, constraints)
define handoff_sdc_bad
	@mkdir -p $(HANDOFF_BAD)
	env $(call sdc_check_env,a,rxport,ss) CHECK_SDC=$(2) CHECK_REPORT=$(HANDOFF_BAD)/$(1).rpt \
	    $(TIMER) -no_init -no_splash -exit scripts/handoff_sdc_check.tcl > $(HANDOFF_BAD)/$(1).log 2>&1 \
	    || { grep -h '^miss' $(HANDOFF_BAD)/$(1).rpt | head -4; echo "FAIL check-handoff-sdc ($(HANDOFF_BAD)/$(1).rpt)"; exit 1; }
endef

# A reference pin that is not in the netlist
check-handoff-sdc-name-bad: $(HANDOFF)/a/rxport/rxport_func_ss.sdc $(HANDOFF)/a/rxport/rxport.v $(HANDOFF)/a/rxport/rxport_ss.spef $(TIMER_SEQ_LIBS)
	@mkdir -p $(HANDOFF_BAD)
	sed '0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {gone_/' $< > $(HANDOFF_BAD)/name.sdc
	$(call handoff_sdc_bad,$@,$(HANDOFF_BAD)/name.sdc)

# An output port without its output delay
check-handoff-sdc-endpoint-bad: $(HANDOFF)/a/rxport/rxport_func_ss.sdc $(HANDOFF)/a/rxport/rxport.v $(HANDOFF)/a/rxport/rxport_ss.spef $(TIMER_SEQ_LIBS)
	@mkdir -p $(HANDOFF_BAD)
	grep -v 'set_output_delay.*{rx_locked\[0\]}' $< > $(HANDOFF_BAD)/endpoint.sdc
	$(call handoff_sdc_bad,$@,$(HANDOFF_BAD)/endpoint.sdc)

# The level's own constraints, which need the sign-off SDC library
check-handoff-sdc-library-bad: $(HANDOFF)/a/rxport/rxport.v $(HANDOFF)/a/rxport/rxport_ss.spef $(TIMER_SEQ_LIBS)
	$(call handoff_sdc_bad,$@,constraints/rxport_func.sdc)

# A sign-off report whose electrical check is gone
timing-summary-bad: $(BUILD)/rxport/6_final.def
	@rm -rf $(HANDOFF_BAD)/summary && mkdir -p $(HANDOFF_BAD)/summary
	ln -s $(abspath $(dir $(call rev_report,a,rxport))timing) $(HANDOFF_BAD)/summary/timing
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["electrical"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(call rev_report,a,rxport) $(HANDOFF_BAD)/summary/report.json
	python3 scripts/timing_summary.py --report $(HANDOFF_BAD)/summary/report.json --level rxport --revision a \
	    --layout $< --recorded build/rxport/6_final.def --out $(HANDOFF_BAD)/summary/timing_summary.txt \
	    || { echo "FAIL timing-summary ($(HANDOFF_BAD)/summary)"; exit 1; }

check-handoff-bad:
	$(call bad_cases,$(HANDOFF_BAD_CASES),$(HANDOFF_BAD))
