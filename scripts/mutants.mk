# ====================================================================
# mutants.mk  mutants of each revision's new RTL lines
# ====================================================================

MUTANT_JOBS    ?= 4
MUTANT_TIMEOUT ?= 120
MUTANT_RUNS    ?=

MUTANTS := $(BUILD)/mutants

.PHONY: mutants-c mutants-c1 mutants-d mutants-bad mutants-c-unmutated-bad mutants-c-survivor-bad

$(MUTANTS)/cells.v: scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py cells --out $@

# --------------------------------------------------------------------
# Mutants of a patch's added lines
# --------------------------------------------------------------------
# Every mutant that compiles goes through every run of the bench, so
# that each run's count of catches is known; D's stop at a catch (below).
# The unmutated sources must pass every run first. A survivor fails the target unless
# eco/survivors_REV.txt lists it as equivalent or names the weakness of
# the bench that it shows. MUTANT_RUNS picks some runs, such as
# 'test=irq', for a short trial.
# mutants(output folder, design file, RTL patch, build folder, survivor
# list, runs, further options)
define mutants
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/eco_mutants.py --design $(2) --patch $(3) --build $(4) \
	    --cells $(MUTANTS)/cells.v --out $(1) \
	    --compile '$(MUTANT_COMPILE)' --run '$(MUTANT_RUN)' --runs '$(6)' \
	    --jobs $(MUTANT_JOBS) --timeout $(MUTANT_TIMEOUT) $(7) \
	    $(if $(wildcard $(5)),--survivors $(5))
endef

mutants-c: src-c $(MUTANTS)/cells.v
	$(call mutants,$(MUTANTS)/c,designs/rtmr_c.json,eco/rtl_c.patch,$(BUILD),eco/survivors_c.txt,$(MUTANT_RUNS))

mutants-c1: src-c1 $(MUTANTS)/cells.v
	$(call mutants,$(MUTANTS)/c1,designs/rtmr_c1.json,eco/rtl_c1.patch,$(BUILD),eco/survivors_c1.txt,$(MUTANT_RUNS))

# D's patch changes both levels, and the top's design file holds both.
# Its 567 mutants through all twelve runs would take about three hours
# at twelve jobs, so each mutant goes through the runs only until one
# catches it, which gives every mutant the verdict that all runs would.
# The order puts first the runs that caught most per second of run time
# among D's first 32 mutants: irq (5.7 s alone), latency (6.6 s),
# reset_hk (3.7 s) and elastic_fast (6.4 s) before failed_blocks (28 s)
# and workload (22 s). The per-run table then counts first catches.
MUTANT_RUNS_D ?= test=irq test=latency test=reset_hk test=elastic_fast test=link_training test=port_switch \
                 test=bit_slip test=deskew test=reset_core test=failed_blocks test=elastic_slow test=workload
mutants-d: src-d $(MUTANTS)/cells.v
	$(call mutants,$(MUTANTS)/d,designs/rtmr_d.json,eco/rtl_d.patch,$(BUILD),eco/survivors_d.txt,$(or $(MUTANT_RUNS),$(MUTANT_RUNS_D)),--stop-at-catch)

# --------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------
# A copy of C's sources with a fault in the port selector, which the
# bench catches, so the unmutated sources fail it. The design file's
# build/ stands for the folder of the copy.
MUTANTS_BAD := $(MUTANTS)/bad

mutants-c-unmutated-bad: src-c $(MUTANTS)/cells.v
	rm -rf $(MUTANTS_BAD)/unmutated
	mkdir -p $(MUTANTS_BAD)/unmutated/src_c
	cp -r $(SRC_C)/rtl $(SRC_C)/tb $(MUTANTS_BAD)/unmutated/src_c/
	patch -s -p3 -d $(MUTANTS_BAD)/unmutated/src_c < tests/cases/select_fill_stalled_port_c.patch
	$(call mutants,$(MUTANTS_BAD)/unmutated/out,designs/rtmr_c.json,eco/rtl_c.patch,$(MUTANTS_BAD)/unmutated,eco/survivors_c.txt,)

# C's mutants against the link training run alone, which reads no
# interrupt bit but the training request change, so most of them
# survive unlisted.
mutants-c-survivor-bad: src-c $(MUTANTS)/cells.v
	$(call mutants,$(MUTANTS_BAD)/survivor,designs/rtmr_c.json,eco/rtl_c.patch,$(BUILD),eco/survivors_c.txt,test=link_training)

BAD_REASON_mutants-c-unmutated-bad := the unmutated sources fail the bench
BAD_REASON_mutants-c-survivor-bad  := survived and is not listed

mutants-bad:
	$(call bad_cases,mutants-c-unmutated-bad mutants-c-survivor-bad,$(MUTANTS_BAD))
