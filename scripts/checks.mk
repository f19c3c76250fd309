# ====================================================================
# checks.mk  project checks beyond the sign-off command
# ====================================================================

CHECK_THREADS   ?= 4
CHECK_TIMEOUT   ?= 1200
CHECK_SEED      ?= 1

# --------------------------------------------------------------------
# Revisions
# --------------------------------------------------------------------
# Revision A is the closed layout and revision B the hold and
# transition ECO on its routed databases. The 1.25 GHz grade (fast) is
# the same RTL laid out again at an 800 ps core clock, with B's hold
# uncertainty and transition limit. CHECK_REV picks the folders,
# constraints, reports, hold uncertainty and core period that the
# checks read. Revision C is the functional ECO on B, whose RTL and
# testbenches are the patched copy in $(SRC_C). Revision C1 is a metal
# stepping of C's top over C's partition, timed with C's constraints,
# and its sources are the copy in $(SRC_C1). Revision D is C1's
# function laid out afresh at both levels from the copy in $(SRC_D).
CHECK_REV ?= a
ifeq ($(filter $(CHECK_REV),a b fast c c1 d),)
$(error CHECK_REV is $(CHECK_REV), not a, b, fast, c, c1 or d)
endif

REV_SUFFIX_a              :=
REV_SUFFIX_b              := _b
REV_SUFFIX_fast           := _fast
REV_SUFFIX_c              := _c
REV_SUFFIX_c1             := _c1
REV_SUFFIX_d              := _d
REV_SDC_DIR_a             := constraints
REV_SDC_DIR_b             ?= constraints
REV_SDC_DIR_fast          ?= constraints
REV_SDC_DIR_c             ?= constraints
REV_SDC_DIR_c1            ?= constraints
REV_SDC_DIR_d             ?= constraints
REV_HOLD_UNCERTAINTY_a    := 5
REV_HOLD_UNCERTAINTY_b    := 10
REV_HOLD_UNCERTAINTY_fast := 10
REV_HOLD_UNCERTAINTY_c    := 10
REV_HOLD_UNCERTAINTY_c1   := 10
REV_HOLD_UNCERTAINTY_d    := 10
REV_CORE_PERIOD_PS_a      := 888.8
REV_CORE_PERIOD_PS_b      := 888.8
REV_CORE_PERIOD_PS_fast   := 800
REV_CORE_PERIOD_PS_c      := 888.8
REV_CORE_PERIOD_PS_c1     := 888.8
REV_CORE_PERIOD_PS_d      := 888.8

# C1 keeps C's partition and C's constraint files.
REV_LEVEL_SUFFIX_c1_rxport := _c
REV_SDC_SUFFIX_c1          := _c

# A top report that stands in for C1's or D's own while its whole
# sign-off run is missing, such as that of a run of some checks alone
REV_REPORT_c1_rtmr ?=
REV_REPORT_d_rtmr  ?=

# Folder of the RTL and testbenches that a revision's simulations read
REV_SOURCE_a    := .
REV_SOURCE_b    := .
REV_SOURCE_fast := .
REV_SOURCE_c     = $(SRC_C)
REV_SOURCE_c1    = $(SRC_C1)
REV_SOURCE_d     = $(SRC_D)
REV_SOURCE       = $(REV_SOURCE_$(CHECK_REV))
REV_READY_c      = $(SRC_C)/ready
REV_READY_c1     = $(SRC_C1)/ready
REV_READY_d      = $(SRC_D)/ready
REV_SOURCE_READY = $(REV_READY_$(CHECK_REV))

# rev_suffix(revision, level), rev_dir(revision, level),
# rev_sdc(revision, level, mode), rev_report(revision, level) and
# rev_checks(revision)
rev_suffix = $(or $(REV_LEVEL_SUFFIX_$(1)_$(2)),$(REV_SUFFIX_$(1)))
rev_dir = $(BUILD)/$(2)$(call rev_suffix,$(1),$(2))
rev_sdc = $(REV_SDC_DIR_$(1))/$(2)$(or $(REV_SDC_SUFFIX_$(1)),$(REV_SUFFIX_$(1)))_$(3).sdc
rev_report = $(or $(REV_REPORT_$(1)_$(2)),$(BUILD)/signoff/$(2)$(call rev_suffix,$(1),$(2))/report.json)
rev_checks = $(BUILD)/checks$(REV_SUFFIX_$(1))

CHECKS := $(call rev_checks,$(CHECK_REV))

# The four-state and crossing benches take the core period.
CHECK_PERIOD_ARGS = +core_period_ps=$(REV_CORE_PERIOD_PS_$(CHECK_REV))

IR_REPORT_rxport ?= $(call rev_report,$(CHECK_REV),rxport)
IR_REPORT_rtmr   ?= $(call rev_report,$(CHECK_REV),rtmr)

CHECK_ENV = timeout $(CHECK_TIMEOUT) env CHECK_BUILD=$(BUILD) CHECK_THREADS=$(CHECK_THREADS)

OWN_CHECKS   := check-flat-timing check-cell-targets check-utilization check-ir \
                check-scan-shift check-xprop check-crossing-reset check-bump-sources
BAD_CASES    := $(addsuffix -bad,$(OWN_CHECKS)) check-ir-partition-bad
OWN_CHECKS_B := check-flat-timing check-cell-targets check-ir check-scan-shift check-xprop
BAD_CASES_B  := check-flat-timing-b-files-bad check-flat-timing-b-hold-bad

# Revision C changes the top's logic, so every check runs on it too.
OWN_CHECKS_C := $(OWN_CHECKS)
BAD_CASES_C  := check-flat-timing-c-files-bad check-flat-timing-c-hold-bad \
                check-cell-targets-slvt-bad check-cell-targets-hold-bad check-utilization-bad \
                check-ir-c-layout-bad check-ir-bad check-ir-partition-bad check-scan-shift-bad \
                check-xprop-bad check-crossing-reset-bad check-bump-sources-bad

# The grade is a layout of its own, so every check runs on it.
OWN_CHECKS_FAST := $(OWN_CHECKS)
BAD_CASES_FAST  := check-flat-timing-fast-files-bad check-flat-timing-fast-b-files-bad check-flat-timing-fast-hold-bad \
                   check-cell-targets-slvt-bad check-cell-targets-hold-bad check-utilization-bad \
                   check-ir-fast-layout-bad check-ir-bad check-ir-partition-bad check-scan-shift-bad \
                   check-xprop-bad check-crossing-reset-bad check-bump-sources-bad

# C1 changes only wires of the top, so its masks are compared with C's
# as well (scripts/masks.mk).
OWN_CHECKS_C1 := $(OWN_CHECKS) check-masks-c1
BAD_CASES_C1  := check-flat-timing-c1-files-bad check-flat-timing-c1-b-files-bad check-flat-timing-c1-hold-bad \
                 check-cell-targets-slvt-bad check-cell-targets-hold-bad check-utilization-bad \
                 check-ir-c1-layout-bad check-ir-bad check-ir-partition-bad check-scan-shift-bad \
                 check-scan-shift-c1-clock-bad check-xprop-bad check-crossing-reset-bad check-bump-sources-bad \
                 check-masks-moved-bad

# D is laid out afresh at both levels, so every check runs on it, and
# the top's own logic power is held apart from the partitions'.
OWN_CHECKS_D := $(OWN_CHECKS) check-power-d
BAD_CASES_D  := check-flat-timing-d-files-bad check-flat-timing-d-top-files-bad check-flat-timing-d-hold-bad \
                check-cell-targets-slvt-bad check-cell-targets-hold-bad check-utilization-bad \
                check-ir-d-layout-bad check-ir-d-activity-bad check-ir-bad check-ir-partition-bad check-scan-shift-bad \
                check-scan-shift-d-gate-bad check-xprop-bad check-crossing-reset-bad check-bump-sources-bad \
                check-power-d-bad

.PHONY: check-own check-own-bad check-own-b check-own-b-bad check-own-fast check-own-fast-bad \
        check-own-c check-own-c-bad check-own-c1 check-own-c1-bad check-own-d check-own-d-bad check-rxport-unit-d \
        $(OWN_CHECKS) $(BAD_CASES) $(BAD_CASES_B) $(BAD_CASES_FAST) $(BAD_CASES_C) $(BAD_CASES_C1) $(BAD_CASES_D)

# Every check runs, so that one miss does not hide the rest.
# own_checks(checks, make arguments, label)
define own_checks
	@failed=0; \
	for check in $(1); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check $(2) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(1)) $(3) failed"; \
	test $$failed -eq 0
endef

check-own:
	$(call own_checks,$(OWN_CHECKS),,own checks)

# The same checks on revision B, each with B's files
check-own-b:
	$(call own_checks,$(OWN_CHECKS_B),CHECK_REV=b,own checks of revision B)

check-own-fast:
	$(call own_checks,$(OWN_CHECKS_FAST),CHECK_REV=fast,own checks of the 1.25 GHz grade)

check-own-c:
	$(call own_checks,$(OWN_CHECKS_C),CHECK_REV=c,own checks of revision C)

check-own-c1:
	$(call own_checks,$(OWN_CHECKS_C1),CHECK_REV=c1,own checks of revision C1)

check-own-d:
	$(call own_checks,$(OWN_CHECKS_D),CHECK_REV=d,own checks of revision D)

# --------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------
# One corner a session: setup and hold at SS, hold at FF. Revision A
# runs on the script's own defaults.
flat_env = CHECK_REVISION=$(1) CHECK_PARTITION_DIR=$(call rev_dir,$(1),rxport) CHECK_TOP_DIR=$(call rev_dir,$(1),rtmr) \
           CHECK_SDC=$(call rev_sdc,$(1),rtmr,func) CHECK_HOLD_UNCERTAINTY=$(REV_HOLD_UNCERTAINTY_$(1))

FLAT_ENV_a    :=
FLAT_ENV_b    = $(call flat_env,b)
FLAT_ENV_fast = $(call flat_env,fast)
FLAT_ENV_c    = $(call flat_env,c) CHECK_TX_SETUP_PS=20
FLAT_ENV_c1   = $(call flat_env,c1) CHECK_TX_SETUP_PS=20
FLAT_ENV_d    = $(call flat_env,d) CHECK_TX_SETUP_PS=20

# flat_timing(output folder, extra environment)
define flat_timing
	@mkdir -p $(1)
	@status=0; \
	for corner in ss ff; do \
	    analyses=hold; [ $$corner = ss ] && analyses="setup hold"; \
	    $(CHECK_ENV) CHECK_OUT=$(1) CHECK_CORNER=$$corner CHECK_ANALYSES="$$analyses" $(2) \
	        $(LAYOUT) -exit -no_splash scripts/flat_timing.tcl > $(1)/flat_timing_$$corner.log 2>&1 || status=1; \
	    test -f $(1)/flat_timing_$$corner.rpt || { grep -h -m1 'flat timing:' $(1)/flat_timing_$$corner.log | sed 's/^/miss: /'; \
	        echo "FAIL flat timing $$corner: no report, see $(1)/flat_timing_$$corner.log"; } > $(1)/flat_timing_$$corner.rpt; \
	done; \
	cat $(1)/flat_timing_ss.rpt $(1)/flat_timing_ff.rpt > $(1)/flat_timing.rpt; \
	if [ $$status -eq 0 ]; then echo "PASS check-flat-timing ($(1)/flat_timing.rpt)"; \
	else grep -h '^miss\|^FAIL' $(1)/flat_timing.rpt; echo "FAIL check-flat-timing ($(1)/flat_timing.rpt)"; exit 1; fi
endef

check-flat-timing:
	$(call flat_timing,$(CHECKS),$(FLAT_ENV_$(CHECK_REV)))

check-flat-timing-bad:
	$(call flat_timing,$(CHECKS)/bad,$(FLAT_ENV_$(CHECK_REV)) CHECK_SDC=tests/cases/flat_timing_tight.sdc)

# Revision B timed with the partition files of revision A
check-flat-timing-b-files-bad:
	$(call flat_timing,$(BUILD)/checks_b/bad/files,$(FLAT_ENV_b) CHECK_PARTITION_DIR=$(call rev_dir,a,rxport))

# Revision B constraints that lost the hold uncertainty of revision B
check-flat-timing-b-hold-bad:
	$(call flat_timing,$(BUILD)/checks_b/bad/hold,$(FLAT_ENV_b) CHECK_SDC=tests/cases/flat_timing_b_hold.sdc)

# Revision C timed with the partition files of revision B
check-flat-timing-c-files-bad:
	$(call flat_timing,$(call rev_checks,c)/bad/files,$(FLAT_ENV_c) CHECK_PARTITION_DIR=$(call rev_dir,b,rxport))

# Revision C's constraints without the 10 ps hold uncertainty
check-flat-timing-c-hold-bad:
	$(call flat_timing,$(call rev_checks,c)/bad/hold,$(FLAT_ENV_c) CHECK_SDC=tests/cases/flat_timing_b_hold.sdc)

# Revision C1 timed with C's top, and with B's partition files
check-flat-timing-c1-files-bad:
	$(call flat_timing,$(call rev_checks,c1)/bad/files,$(FLAT_ENV_c1) CHECK_TOP_DIR=$(call rev_dir,c,rtmr))

check-flat-timing-c1-b-files-bad:
	$(call flat_timing,$(call rev_checks,c1)/bad/files_b,$(FLAT_ENV_c1) CHECK_PARTITION_DIR=$(call rev_dir,b,rxport))

# C's constraints, which C1 takes, without the 10 ps hold uncertainty
check-flat-timing-c1-hold-bad:
	$(call flat_timing,$(call rev_checks,c1)/bad/hold,$(FLAT_ENV_c1) CHECK_SDC=tests/cases/flat_timing_b_hold.sdc)

# Revision D timed with C's partition files, and with C's top
check-flat-timing-d-files-bad:
	$(call flat_timing,$(call rev_checks,d)/bad/files,$(FLAT_ENV_d) CHECK_PARTITION_DIR=$(call rev_dir,c,rxport))

check-flat-timing-d-top-files-bad:
	$(call flat_timing,$(call rev_checks,d)/bad/top_files,$(FLAT_ENV_d) CHECK_TOP_DIR=$(call rev_dir,c,rtmr))

# D's constraints with the hold uncertainty back at the base's 5 ps
check-flat-timing-d-hold-bad:
	$(call flat_timing,$(call rev_checks,d)/bad/hold,$(FLAT_ENV_d) CHECK_SDC=tests/cases/flat_timing_d_hold.sdc)

# The grade timed with the base's partition files, of either revision
check-flat-timing-fast-files-bad:
	$(call flat_timing,$(call rev_checks,fast)/bad/files,$(FLAT_ENV_fast) CHECK_PARTITION_DIR=$(call rev_dir,a,rxport))

check-flat-timing-fast-b-files-bad:
	$(call flat_timing,$(call rev_checks,fast)/bad/files_b,$(FLAT_ENV_fast) CHECK_PARTITION_DIR=$(call rev_dir,b,rxport))

# The grade's constraints without the 10 ps hold uncertainty
check-flat-timing-fast-hold-bad:
	$(call flat_timing,$(call rev_checks,fast)/bad/hold,$(FLAT_ENV_fast) CHECK_SDC=tests/cases/flat_timing_fast_hold.sdc)

# --------------------------------------------------------------------
# Cell targets and utilization
# --------------------------------------------------------------------
# level_check(script, check, output folder, levels, edit)
define level_check
	@mkdir -p $(3)
	@status=0; \
	for pair in $(foreach level,$(4),$(level)=$(call rev_dir,$(CHECK_REV),$(level))); do \
	    level=$${pair%%=*}; \
	    $(CHECK_ENV) CHECK_OUT=$(3) CHECK_LEVEL=$$level CHECK_DIR=$${pair#*=} CHECK_EDIT=$(5) \
	        $(LAYOUT) -exit -no_splash scripts/$(1).tcl > $(3)/$(1)_$$level.log 2>&1 || status=1; \
	    test -f $(3)/$(1)_$$level.rpt || echo "FAIL $(1) $$level: no report, see $(3)/$(1)_$$level.log" > $(3)/$(1)_$$level.rpt; \
	done; \
	cat $(foreach level,$(4),$(3)/$(1)_$(level).rpt) > $(3)/$(1).rpt; \
	if [ $$status -eq 0 ]; then echo "PASS $(2) ($(3)/$(1).rpt)"; \
	else grep -h '^miss\|^FAIL' $(3)/$(1).rpt; echo "FAIL $(2) ($(3)/$(1).rpt)"; exit 1; fi
endef

check-cell-targets:
	$(call level_check,cell_targets,check-cell-targets,$(CHECKS),$(LEVELS))

check-cell-targets-bad:
	$(call level_check,cell_targets,check-cell-targets,$(CHECKS)/bad,rxport,tests/cases/cell_targets_bad.tcl)

# Each share alone, just over its limit
check-cell-targets-slvt-bad:
	$(call level_check,cell_targets,check-cell-targets,$(CHECKS)/bad/slvt,rxport,tests/cases/cell_targets_slvt_bad.tcl)

check-cell-targets-hold-bad:
	$(call level_check,cell_targets,check-cell-targets,$(CHECKS)/bad/hold,rxport,tests/cases/cell_targets_hold_bad.tcl)

check-utilization:
	$(call level_check,utilization,check-utilization,$(CHECKS),$(LEVELS))

check-utilization-bad:
	$(call level_check,utilization,check-utilization,$(CHECKS)/bad,rxport,tests/cases/utilization_bad.tcl)

# --------------------------------------------------------------------
# IR drop of both levels
# --------------------------------------------------------------------
# The top's drop analysis must also load every partition copy with the
# power of the partition's own run. The reports of revision B and of the
# grade must name their own layouts among their inputs.
# ir_layouts(revision of the reports, revision of the layouts)
ir_layouts = $(foreach level,$(LEVELS),--layout $(level)=$(call rev_dir,$(2),$(level))/6_final.def \
             --recorded $(level)=build/$(level)$(call rev_suffix,$(1),$(level))/6_final.def)

IR_OPTIONS_a    :=
IR_OPTIONS_b    = $(call ir_layouts,b,b)
IR_OPTIONS_fast = $(call ir_layouts,fast,fast)
IR_OPTIONS_c    = $(call ir_layouts,c,c)
IR_OPTIONS_c1   = $(call ir_layouts,c1,c1)
IR_OPTIONS_d    = $(call ir_layouts,d,d) $(IR_DESIGN_d)

# D's partition report must come from D's design file, whose power
# instance is the copy that the workload selects.
IR_DESIGN_d = --design rxport=designs/rxport_d.json --activity rxport=dut.u_rxport1

# ir_sum(output folder, extra options)
define ir_sum
	@mkdir -p $(1)
	@if python3 scripts/ir_sum.py --report rxport=$(IR_REPORT_rxport) --report rtmr=$(IR_REPORT_rtmr) \
	        --block rxport $(2) --out $(1)/ir_sum.rpt > $(1)/ir_sum.log 2>&1; then \
	    echo "PASS check-ir ($(1)/ir_sum.rpt)"; \
	else cat $(1)/ir_sum.log | grep -h '^miss\|FAIL'; echo "FAIL check-ir ($(1)/ir_sum.rpt)"; exit 1; fi
endef

check-ir:
	$(call ir_sum,$(CHECKS),$(IR_OPTIONS_$(CHECK_REV)))

# Partition copies that draw nothing in the top's drop analysis
check-ir-partition-bad: IR_REPORT_rxport = tests/cases/ir_partition_bad/rxport/report.json
check-ir-partition-bad: IR_REPORT_rtmr = tests/cases/ir_partition_bad/rtmr/report.json
check-ir-partition-bad:
	$(call ir_sum,$(CHECKS)/bad/partition,--layout rxport=tests/cases/ir_bad/rxport.def --layout rtmr=tests/cases/ir_bad/rtmr.def)

# The grade's reports against the base's layouts
check-ir-fast-layout-bad: IR_REPORT_rxport = $(call rev_report,fast,rxport)
check-ir-fast-layout-bad: IR_REPORT_rtmr = $(call rev_report,fast,rtmr)
check-ir-fast-layout-bad:
	$(call ir_sum,$(call rev_checks,fast)/bad/layout,$(call ir_layouts,fast,a))

# Revision C's reports against revision B's layouts
check-ir-c-layout-bad: IR_REPORT_rxport = $(call rev_report,c,rxport)
check-ir-c-layout-bad: IR_REPORT_rtmr = $(call rev_report,c,rtmr)
check-ir-c-layout-bad:
	$(call ir_sum,$(call rev_checks,c)/bad/layout,$(call ir_layouts,c,b))

# Revision C1's reports against revision C's layouts
check-ir-c1-layout-bad: IR_REPORT_rxport = $(call rev_report,c1,rxport)
check-ir-c1-layout-bad: IR_REPORT_rtmr = $(call rev_report,c1,rtmr)
check-ir-c1-layout-bad:
	$(call ir_sum,$(call rev_checks,c1)/bad/layout,$(call ir_layouts,c1,c))

# Revision D's reports against revision C's layouts
check-ir-d-layout-bad: IR_REPORT_rxport = $(call rev_report,d,rxport)
check-ir-d-layout-bad: IR_REPORT_rtmr = $(call rev_report,d,rtmr)
check-ir-d-layout-bad:
	$(call ir_sum,$(call rev_checks,d)/bad/layout,$(call ir_layouts,d,c))

# D's partition report as if made from the base's design file, whose
# activity comes from u_rxport0
IR_ACTIVITY_BAD := $(call rev_checks,d)/bad/activity

check-ir-d-activity-bad: IR_REPORT_rxport = $(IR_ACTIVITY_BAD)/rxport/report.json
check-ir-d-activity-bad: IR_REPORT_rtmr = $(call rev_report,d,rtmr)
check-ir-d-activity-bad:
	@mkdir -p $(IR_ACTIVITY_BAD)/rxport
	python3 -c 'import hashlib, json, sys; report = json.load(open(sys.argv[1])); inputs = report["inputs"]; \
	    del inputs["designs/rxport_d.json"]; inputs["designs/rxport.json"] = hashlib.sha256(open("designs/rxport.json", "rb").read()).hexdigest(); \
	    json.dump(report, open(sys.argv[2], "w"))' $(call rev_report,d,rxport) $(IR_REPORT_rxport)
	$(call ir_sum,$(IR_ACTIVITY_BAD),$(IR_OPTIONS_d))

check-ir-bad: IR_REPORT_rxport = tests/cases/ir_bad/rxport_report.json
check-ir-bad: IR_REPORT_rtmr = tests/cases/ir_bad/rtmr_report.json
check-ir-bad:
	$(call ir_sum,$(CHECKS)/bad,--layout rxport=tests/cases/ir_bad/rxport.def --layout rtmr=tests/cases/ir_bad/rtmr.def)

# --------------------------------------------------------------------
# Bump feed points of the top
# --------------------------------------------------------------------
# The top's IR drop is fed at the bump array, whose points are
# generated from the routed die area. A die of another size fails. The
# grade keeps the base's outline and includes the same points.
check-bump-sources:
	@python3 scripts/bump_sources.py --def $(call rev_dir,$(CHECK_REV),rtmr)/6_final.def --out signoff/rtmr_bumps.toml --check

check-bump-sources-bad:
	@python3 scripts/bump_sources.py --def tests/cases/bump_sources_bad.def --out signoff/rtmr_bumps.toml --check

# --------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------
SCAN := $(CHECKS)/scan

$(SCAN)/cells.v: scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py cells --out $@

SCAN_TOP = $(call rev_dir,$(CHECK_REV),rtmr)/6_final.v

# The spare flop that C1 wired in must shift on a chain of its own top.
SCAN_EXPECT_c1 := spare_bank_west_SDFHx1_0

# D's clock gates must all open on scan_en, at both levels.
SCAN_GATE_ENABLE_d := scan_en

# scan_shift(output folder, rxport netlist, chains traced from, top
# netlist if not the traced one)
define scan_shift
	@mkdir -p $(1)
	@status=0; \
	python3 scripts/scan_shift.py chains --level rxport --netlist $(3) \
	    $(addprefix --gate-enable ,$(SCAN_GATE_ENABLE_$(CHECK_REV))) \
	    --out $(1)/rxport_chains.txt > $(1)/rxport_chains.log 2>&1 || status=1; \
	python3 scripts/scan_shift.py chains --level rtmr --netlist $(SCAN_TOP) --partition $(3) \
	    $(addprefix --expect ,$(SCAN_EXPECT_$(CHECK_REV))) $(addprefix --gate-enable ,$(SCAN_GATE_ENABLE_$(CHECK_REV))) \
	    --out $(1)/rtmr_chains.txt > $(1)/rtmr_chains.log 2>&1 || status=1; \
	$(CHECK_SIM) $(CHECK_SIM_NETLIST) $(CHECK_SIM_TOP) rxport_scan_tb $(SCAN)/cells.v rtl/models/fakeregfile_32x46.v $(2) \
	    tb/scan/scan_shift_check.sv tb/scan/rxport_scan_tb.sv +chains=$(1)/rxport_chains.txt \
	    > $(1)/rxport_shift.log 2>&1 && grep -q '^SCAN PASS' $(1)/rxport_shift.log || status=1; \
	$(CHECK_SIM) $(CHECK_SIM_NETLIST) $(CHECK_SIM_TOP) rtmr_scan_tb $(SCAN)/cells.v rtl/models/fakeregfile_32x46.v \
	    rtl/models/fakeregfile_64x64.v $(2) $(or $(4),$(SCAN_TOP)) \
	    tb/scan/scan_shift_check.sv tb/scan/rtmr_scan_tb.sv +chains=$(1)/rtmr_chains.txt \
	    > $(1)/rtmr_shift.log 2>&1 && grep -q '^SCAN PASS' $(1)/rtmr_shift.log || status=1; \
	{ echo "rxport $(2)"; cat $(1)/rxport_chains.log; grep -h '^scan:\|SCAN\|ERROR' $(1)/rxport_shift.log; \
	  echo "rtmr $(or $(4),$(SCAN_TOP))"; cat $(1)/rtmr_chains.log; grep -h '^scan:\|SCAN\|ERROR' $(1)/rtmr_shift.log; } \
	    > $(1)/scan_shift.rpt; \
	if [ $$status -eq 0 ]; then echo "PASS check-scan-shift ($(1)/scan_shift.rpt)"; \
	else grep -h 'FAIL\|fault' $(1)/scan_shift.rpt; echo "FAIL check-scan-shift ($(1)/scan_shift.rpt)"; exit 1; fi
endef

check-scan-shift: $(SCAN)/cells.v
	$(call scan_shift,$(SCAN),$(call rev_dir,$(CHECK_REV),rxport)/6_final.v,$(call rev_dir,$(CHECK_REV),rxport)/6_final.v)

# The broken copy is simulated against the chains of the sound netlist.
check-scan-shift-bad: $(SCAN)/cells.v
	@mkdir -p $(CHECKS)/bad/scan
	python3 scripts/scan_shift.py rewire --netlist $(call rev_dir,$(CHECK_REV),rxport)/6_final.v \
	    --case tests/cases/scan_rewire_rxport.txt --out $(CHECKS)/bad/scan/rxport_rewired.v
	$(call scan_shift,$(CHECKS)/bad/scan,$(CHECKS)/bad/scan/rxport_rewired.v,$(call rev_dir,$(CHECK_REV),rxport)/6_final.v)

# C1's top with the wired-in spare flop clocked from its scan enable,
# which shift holds high
check-scan-shift-c1-clock-bad: $(SCAN)/cells.v
	@mkdir -p $(call rev_checks,c1)/bad/scan_clock
	python3 scripts/scan_shift.py rewire --netlist $(call rev_dir,c1,rtmr)/6_final.v \
	    --case tests/cases/scan_rewire_rtmr_c1.txt --out $(call rev_checks,c1)/bad/scan_clock/rtmr_rewired.v
	$(call scan_shift,$(call rev_checks,c1)/bad/scan_clock,$(call rev_dir,c1,rxport)/6_final.v,$(call rev_dir,c1,rxport)/6_final.v,$(call rev_checks,c1)/bad/scan_clock/rtmr_rewired.v)

# D's partition with one clock gate's test enable moved onto its
# functional enable, which shift leaves at whatever the chain holds
check-scan-shift-d-gate-bad: $(SCAN)/cells.v
	@mkdir -p $(call rev_checks,d)/bad/scan_gate
	python3 scripts/scan_shift.py rewire --netlist $(call rev_dir,d,rxport)/6_final.v \
	    --case tests/cases/scan_rewire_gate_rxport_d.txt --out $(call rev_checks,d)/bad/scan_gate/rxport_rewired.v
	$(call scan_shift,$(call rev_checks,d)/bad/scan_gate,$(call rev_checks,d)/bad/scan_gate/rxport_rewired.v,$(call rev_checks,d)/bad/scan_gate/rxport_rewired.v)

# --------------------------------------------------------------------
# Unknowns after reset
# --------------------------------------------------------------------
# Revision B changes no RTL, so it runs only its routed netlists. The
# grade runs the RTL again at its own core period.
XPROP_RTL = $(call json_list,design.json,files)
XPROP_RTL_a    = $(XPROP_RTL)
XPROP_RTL_b    =
XPROP_RTL_fast = $(XPROP_RTL)
XPROP_RTL_c    = $(patsubst build/src_c/%,%,$(call json_list,designs/rtmr_c.json,files))
XPROP_RTL_c1   = $(patsubst build/src_c1/%,%,$(call json_list,designs/rtmr_c1.json,files))
XPROP_RTL_d    = $(patsubst build/src_d/%,%,$(call json_list,designs/rtmr_d.json,files))

# xprop(output folder, RTL files, final netlists)
define xprop
	@mkdir -p $(1)
	@status=0; \
	$(if $(2),$(CHECK_SIM) $(CHECK_SIM_TOP) rtmr_xprop_tb $(SCAN)/cells.v $(2) tb/xprop/rtmr_xprop_tb.sv $(CHECK_PERIOD_ARGS) \
	    > $(1)/xprop_rtl.log 2>&1 && grep -q '^XPROP PASS' $(1)/xprop_rtl.log || status=1;) \
	$(if $(3),$(CHECK_SIM) $(CHECK_SIM_NETLIST) $(CHECK_SIM_TOP) rtmr_xprop_tb $(SCAN)/cells.v rtl/models/fakeregfile_32x46.v \
	    rtl/models/fakeregfile_64x64.v $(3) tb/xprop/rtmr_xprop_tb.sv $(CHECK_PERIOD_ARGS) \
	    > $(1)/xprop_final.log 2>&1 && grep -q '^XPROP PASS' $(1)/xprop_final.log || status=1;) \
	{ $(if $(2),echo "rtl"; grep -h '^xprop:\|XPROP' $(1)/xprop_rtl.log;) \
	  $(if $(3),echo "final netlist"; grep -h '^xprop:\|XPROP' $(1)/xprop_final.log;) } > $(1)/xprop.rpt; \
	if [ $$status -eq 0 ]; then echo "PASS check-xprop ($(1)/xprop.rpt)"; \
	else grep -h 'XPROP FAIL' $(1)/xprop.rpt; echo "FAIL check-xprop ($(1)/xprop.rpt)"; exit 1; fi
endef

XPROP_NETLISTS = $(foreach level,rxport rtmr,$(call rev_dir,$(CHECK_REV),$(level))/6_final.v)

check-xprop: $(SCAN)/cells.v $(REV_SOURCE_READY)
	$(call xprop,$(CHECKS),$(if $(XPROP_RTL_$(CHECK_REV)),$(addprefix $(REV_SOURCE)/,$(filter-out rtl/models/%,$(XPROP_RTL_$(CHECK_REV)))) $(filter rtl/models/%,$(XPROP_RTL_$(CHECK_REV)))),$(XPROP_NETLISTS))

# A copy of the RTL with the lock flag's reset taken out
check-xprop-bad: $(SCAN)/cells.v $(REV_SOURCE_READY)
	@rm -rf $(CHECKS)/bad/xprop && mkdir -p $(CHECKS)/bad/xprop
	@cp -r $(REV_SOURCE)/rtl $(CHECKS)/bad/xprop/rtl
	patch -s -d $(CHECKS)/bad/xprop -p1 < tests/cases/xprop_lock_reset.patch
	$(call xprop,$(CHECKS)/bad,$(addprefix $(CHECKS)/bad/xprop/,$(or $(XPROP_RTL_$(CHECK_REV)),$(XPROP_RTL))),)

# --------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------
# Each check is run on its bad input, which it must fail. Where a case
# names a reason, the check must fail for that reason and no other.
BAD_REASON_check-flat-timing-bad              := setup at ss: worst slack
BAD_REASON_check-flat-timing-b-files-bad      := of revision A
BAD_REASON_check-flat-timing-b-hold-bad       := clock uncertainty 5.0 ps, at least $(REV_HOLD_UNCERTAINTY_b)
BAD_REASON_check-flat-timing-fast-files-bad   := of revision A
BAD_REASON_check-flat-timing-fast-b-files-bad := of revision B
BAD_REASON_check-flat-timing-fast-hold-bad    := clock uncertainty 5.0 ps, at least $(REV_HOLD_UNCERTAINTY_fast)
BAD_REASON_check-cell-targets-slvt-bad        := SLVT cells are
BAD_REASON_check-cell-targets-hold-bad        := hold buffers take
BAD_REASON_check-ir-fast-layout-bad           := was made on another layout
BAD_REASON_check-flat-timing-c-files-bad      := of revision B
BAD_REASON_check-flat-timing-c-hold-bad       := clock uncertainty 5.0 ps, at least $(REV_HOLD_UNCERTAINTY_c)
BAD_REASON_check-ir-c-layout-bad              := was made on another layout
BAD_REASON_check-crossing-reset-bad           := violations
BAD_REASON_check-flat-timing-c1-files-bad     := rtmr_c/6_final.v of revision C
BAD_REASON_check-flat-timing-c1-b-files-bad   := of revision B
BAD_REASON_check-flat-timing-c1-hold-bad      := clock uncertainty 5.0 ps, at least $(REV_HOLD_UNCERTAINTY_c1)
BAD_REASON_check-ir-c1-layout-bad             := rtmr: $(call rev_report,c1,rtmr) was made on another layout
BAD_REASON_check-scan-shift-c1-clock-bad      := SCAN FAIL: 1 of 20 chains
BAD_REASON_check-flat-timing-d-files-bad      := rxport_c/6_final.v of revision C
BAD_REASON_check-flat-timing-d-top-files-bad  := rtmr_c/6_final.v of revision C
BAD_REASON_check-flat-timing-d-hold-bad       := clock uncertainty 5.0 ps, at least $(REV_HOLD_UNCERTAINTY_d)
BAD_REASON_check-ir-d-layout-bad              := rxport: $(call rev_report,d,rxport) was made on another layout
BAD_REASON_check-ir-d-activity-bad            := was not made from designs/rxport_d.json
BAD_REASON_check-scan-shift-d-gate-bad        := u_north_gate.u_icg: test enable from

# bad_cases(cases, log folder, make arguments, label of a count of
# the cases caught)
define bad_cases
	@mkdir -p $(2)
	@missed=0; \
	run_case() { \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$1 $(3) > $(2)/$$1.log 2>&1; then \
	        echo "MISSED $$1: the check passed its bad input"; missed=$$((missed + 1)); \
	    elif ! grep -qF -- "$$2" $(2)/$$1.log; then \
	        echo "MISSED $$1: it failed, but not for '$$2' ($(2)/$$1.log)"; missed=$$((missed + 1)); \
	    else \
	        echo "caught $$1: $$(grep -h '^FAIL' $(2)/$$1.log | tail -1)"; \
	    fi; \
	}; \
	$(foreach case,$(1),run_case $(case) '$(BAD_REASON_$(case))';) \
	echo "$$missed of $(words $(1)) bad inputs passed"; \
	$(if $(4),echo "$$(( $(words $(1)) - missed )) of $(words $(1)) $(4) caught";) \
	test $$missed -eq 0
endef

check-own-bad:
	$(call bad_cases,$(BAD_CASES),$(CHECKS)/bad)

check-own-b-bad:
	$(call bad_cases,$(BAD_CASES_B),$(BUILD)/checks_b/bad)

# The grade's own cases and the others on the grade's files
check-own-fast-bad:
	$(call bad_cases,$(BAD_CASES_FAST),$(call rev_checks,fast)/bad,CHECK_REV=fast)

# Revision C's own cases and the others on C's files
check-own-c-bad:
	$(call bad_cases,$(BAD_CASES_C),$(call rev_checks,c)/bad,CHECK_REV=c)

# Revision C1's own cases, the others on C1's files, and the masks
check-own-c1-bad:
	$(call bad_cases,$(BAD_CASES_C1),$(call rev_checks,c1)/bad,CHECK_REV=c1,bad inputs of revision C1)

check-own-d-bad:
	$(call bad_cases,$(BAD_CASES_D),$(call rev_checks,d)/bad,CHECK_REV=d,bad inputs of revision D)

# --------------------------------------------------------------------
# Resets against the crossings
# --------------------------------------------------------------------
# config_regs takes both resets from reset_sync, whose release follows
# at least two edges of its clock, so shorter housekeeping resets are
# not swept. With one-cycle resets the status capture can come within
# two housekeeping cycles of a word change, as in run 08.
CROSSING_RTL   = rtl/sync_2ff.sv rtl/cdc_handshake.sv rtl/config_regs.sv
CROSSING_ARGS ?= +hk_reset_min=2

# The bench runs at the revision's core period. 800 ps divides 20 ns,
# so at an exact 10 ns the core edges keep to two phases of the
# housekeeping clock, which the bench fails. The grade runs that clock
# 100 ppm slow, as two free-running sources may, and the edges then
# slide by 2 ps every two housekeeping cycles.
CROSSING_PERIODS_a    :=
CROSSING_PERIODS_b    :=
CROSSING_PERIODS_fast := +hk_period_ps=10001
CROSSING_PERIODS_c    :=
CROSSING_PERIODS_c1   :=
CROSSING_PERIODS_d    :=
CROSSING_BENCH        = $(REV_SOURCE)/tb/unit/crossing_reset/tb_crossing_reset.sv

# crossing_reset(output folder, RTL files)
define crossing_reset
	@mkdir -p $(1)
	@$(CHECK_SIM) $(CHECK_SIM_TOP) tb_crossing_reset $(2) $(CROSSING_BENCH) \
	    $(CROSSING_ARGS) $(CHECK_PERIOD_ARGS) $(CROSSING_PERIODS_$(CHECK_REV)) > $(1)/crossing_reset.log 2>&1; status=$$?; \
	{ grep -h '^crossing:\|^CROSSING' $(1)/crossing_reset.log; \
	  [ $$status -eq 0 ] || echo "CROSSING FAIL exit status $$status ($(1)/crossing_reset.log)"; } \
	    > $(1)/crossing_reset.rpt
endef

crossing_verdict = if grep -q '^CROSSING PASS' $(1)/crossing_reset.rpt && ! grep -q '^CROSSING FAIL' $(1)/crossing_reset.rpt; then \
	    echo "PASS check-crossing-reset ($(1)/crossing_reset.rpt)"; \
	else grep -h 'CROSSING FAIL' $(1)/crossing_reset.rpt; echo "FAIL check-crossing-reset ($(1)/crossing_reset.rpt)"; exit 1; fi

check-crossing-reset: $(REV_SOURCE_READY)
	$(call crossing_reset,$(CHECKS),$(addprefix $(REV_SOURCE)/,$(CROSSING_RTL)))
	@$(call crossing_verdict,$(CHECKS))

# A copy of the RTL whose held words are cleared by their own reset
check-crossing-reset-bad: $(REV_SOURCE_READY)
	@rm -rf $(CHECKS)/bad/crossing && mkdir -p $(CHECKS)/bad/crossing
	@cp -r $(REV_SOURCE)/rtl $(CHECKS)/bad/crossing/rtl
	patch -s -d $(CHECKS)/bad/crossing -p1 < tests/cases/crossing_word_reset.patch
	$(call crossing_reset,$(CHECKS)/bad,$(addprefix $(CHECKS)/bad/crossing/,$(CROSSING_RTL)))
	@$(call crossing_verdict,$(CHECKS)/bad)

# --------------------------------------------------------------------
# Floorplan check on bad placements
# --------------------------------------------------------------------
# The floorplan check (check-floorplan-LEVEL in flow/flow.mk) on a level's
# placed layout with the edits of a case, reported apart from the
# level's own. A's case fails five of the checks at once, and each of
# D's holds one flop off the chains that the check must not take for
# an unused spare.
FLOORPLAN_CASES := check-floorplan-rxport-bad check-floorplan-rxport_d-spare-clock-bad \
                   check-floorplan-rxport_d-spare-enable-bad check-floorplan-rxport_d-off-chain-bad

BAD_REASON_check-floorplan-rxport-bad                := floorplan check FAILED, 5 of 8 checks
BAD_REASON_check-floorplan-rxport_d-spare-clock-bad  := spare_g00_SDFHx1_0 is a spare on no chain whose clock is not tied low
BAD_REASON_check-floorplan-rxport_d-spare-enable-bad := spare_g18_SDFHx1_1 is a spare on no chain whose scan enable is not tied low
BAD_REASON_check-floorplan-rxport_d-off-chain-bad    := is on no chain

.PHONY: check-floorplan-bad $(FLOORPLAN_CASES)

# floorplan_case(level, edit, output folder)
define floorplan_case
	@mkdir -p $(3)
	@FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_THREADS=$(LAYOUT_THREADS) CHECK_EDIT=$(2) CHECK_OUT=$(3) \
	    $(LAYOUT) -exit -no_splash scripts/check_floorplan.tcl > $(3)/check_floorplan.log 2>&1; status=$$?; \
	test -f $(3)/check_floorplan.rpt || echo "FAIL floorplan check: no report, see $(3)/check_floorplan.log" > $(3)/check_floorplan.rpt; \
	grep -h '^check: scan chains:\|^floorplan case:' $(3)/check_floorplan.log; \
	cat $(3)/check_floorplan.rpt; \
	if [ $$status -eq 0 ]; then echo "PASS check-floorplan-$(1) ($(3)/check_floorplan.rpt)"; \
	else echo "FAIL check-floorplan-$(1) ($(3)/check_floorplan.rpt)"; exit 1; fi
endef

check-floorplan-bad:
	$(call bad_cases,$(FLOORPLAN_CASES),$(CHECKS)/bad/floorplan,,bad placements)

check-floorplan-rxport-bad: $(BUILD)/rxport/3_place.odb
	$(call floorplan_case,rxport,tests/cases/floorplan_bad_rxport.tcl,$(CHECKS)/bad/floorplan/rxport)

check-floorplan-rxport_d-spare-clock-bad: $(BUILD)/rxport_d/3_place.odb
	$(call floorplan_case,rxport_d,tests/cases/floorplan_spare_clock_rxport_d.tcl,$(CHECKS)/bad/floorplan/spare_clock)

check-floorplan-rxport_d-spare-enable-bad: $(BUILD)/rxport_d/3_place.odb
	$(call floorplan_case,rxport_d,tests/cases/floorplan_spare_enable_rxport_d.tcl,$(CHECKS)/bad/floorplan/spare_enable)

check-floorplan-rxport_d-off-chain-bad: $(BUILD)/rxport_d/3_place.odb
	$(call floorplan_case,rxport_d,tests/cases/floorplan_off_chain_rxport_d.tcl,$(CHECKS)/bad/floorplan/off_chain)

# --------------------------------------------------------------------
# Receive-port unit bench of revision D
# --------------------------------------------------------------------
# The partition's own bench on D's sources at several candidate counts.
# It reads the north outputs in every cycle of a core reset, which the
# top's bench cannot see, and times every lock at every count.
RXPORT_UNIT_RTL    = rtmr_pkg gf_pkg clock_gate align_candidate char_align block_check ram_2p_32x46 \
                     deskew_lane deskew_ctrl rxport
RXPORT_UNIT_N     ?= 6 9 16 18
RXPORT_UNIT_TESTS ?= basic latency slip skew overskew three lastgroup reset step
RXPORT_UNIT        = $(call rev_checks,d)/rxport_unit

check-rxport-unit-d: $(SRC_D)/ready $(SCAN)/cells.v
	@mkdir -p $(RXPORT_UNIT)
	@failed=0; \
	for n in $(RXPORT_UNIT_N); do \
	    for test in $(RXPORT_UNIT_TESTS); do \
	        log=$(RXPORT_UNIT)/n$${n}_$$test.log; \
	        $(CHECK_SIM) $(CHECK_SIM_PARAM) ALIGN_CANDIDATES=$$n $(CHECK_SIM_TOP) rxport_tb $(SCAN)/cells.v \
	            rtl/models/fakeregfile_32x46.v $(foreach file,$(RXPORT_UNIT_RTL),$(SRC_D)/rtl/$(file).sv) \
	            $(SRC_D)/tb/unit/rxport_tb.sv +test=$$test > $$log 2>&1; \
	        if grep -q '^PASS rxport_tb' $$log && ! grep -q '^ERROR\|FAIL rxport_tb' $$log; then \
	            echo "pass N=$$n $$test"; \
	        else \
	            grep -h '^ERROR' $$log | head -3; echo "FAIL rxport unit N=$$n $$test ($$log)"; failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS check-rxport-unit-d"; else echo "FAIL check-rxport-unit-d: $$failed runs"; exit 1; fi
