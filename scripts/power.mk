# ====================================================================
# power.mk  power breakdown and the top's own-logic power
# ====================================================================

POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_LABEL   ?=
POWER_TABLES  ?= runs/power

.PHONY: power-tables-c power-tables-d power-c-port1 power-breakdown-case check-power-breakdown-bad check-power-d check-power-d-bad check-power-bad

# --------------------------------------------------------------------
# Breakdown of whole sign-off runs
# --------------------------------------------------------------------
# power_breakdown(sign-off folder, table)
define power_breakdown
	@mkdir -p $(dir $(2))
	python3 scripts/power_breakdown.py $(1) -o $(2) $(if $(POWER_LABEL),--label '$(POWER_LABEL)')
endef

# The top's breakdown reads the partition report beside its own.
power-tables-c:
	$(call power_breakdown,$(POWER_SIGNOFF)/rxport_c,$(POWER_TABLES)/rxport_c.rst)
	$(call power_breakdown,$(POWER_SIGNOFF)/rtmr_c,$(POWER_TABLES)/rtmr_c.rst)

power-tables-d:
	$(call power_breakdown,$(POWER_SIGNOFF)/rxport_d,$(POWER_TABLES)/rxport_d.rst)
	$(call power_breakdown,$(POWER_SIGNOFF)/rtmr_d,$(POWER_TABLES)/rtmr_d.rst)

# Revision C's partition with the activity of u_rxport1, the port that
# the workload selects, on the layout of final-rxport-c. Only the power
# check runs, so the report is a partial one.
power-c-port1: final-rxport-c
	signoff run signoff/rxport_c_port1.toml --only power -j $(SIGNOFF_JOBS) --out $(BUILD)/power_c_port1
	$(call power_breakdown,$(BUILD)/power_c_port1,$(POWER_TABLES)/rxport_c_port1.rst)

# A small layout with one cell of each kind, whole and with its
# instance table cut short
POWER_CASE      := tests/cases/power_breakdown
POWER_CASE_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
                   asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
                   fakeregfile_32x46.lib)
POWER_CASE_ARGS  = --config $(POWER_CASE)/config.toml $(addprefix --liberty ,$(POWER_CASE_LIBS))

power-breakdown-case:
	@mkdir -p $(BUILD)/power
	python3 scripts/power_breakdown.py $(POWER_CASE) $(POWER_CASE_ARGS) -o $(BUILD)/power/case.rst

check-power-breakdown-bad: power-breakdown-case
	python3 scripts/power_breakdown.py $(POWER_CASE) $(POWER_CASE_ARGS) \
	    --instances $(POWER_CASE)/power/instances_truncated.tsv -o $(BUILD)/power/case_truncated.rst

# --------------------------------------------------------------------
# Own logic of revision D's top
# --------------------------------------------------------------------
POWER_OWN_PARTITION ?= $(BUILD)/signoff/rxport_d/report.json
POWER_OWN_TOP       ?= $(BUILD)/signoff/rtmr_d/report.json

# power_own(partition report, top report)
power_own = python3 scripts/power_own.py --partition $(1) --top $(2) \
	    --limits signoff/rtmr_d.limits.toml --partition-limits signoff/rxport_d.limits.toml

check-power-d:
	$(call power_own,$(POWER_OWN_PARTITION),$(POWER_OWN_TOP))

# A top report 1.9 mW over the bar
check-power-d-bad:
	$(call power_own,tests/cases/power_own_bad/rxport_report.json,tests/cases/power_own_bad/rtmr_report.json)

# --------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------
BAD_REASON_check-power-breakdown-bad := the table was cut short
BAD_REASON_check-power-d-bad         := FAIL check-power-d: own logic 27.00 mW, at most 25.10 mW

check-power-bad:
	$(call bad_cases,check-power-breakdown-bad check-power-d-bad,$(BUILD)/power/bad)
