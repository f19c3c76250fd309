# ====================================================================
# masks.mk  layers that revision C1 changes against revision C
# ====================================================================

MASKS      := $(BUILD)/checks_c1/masks
MASKS_C    := $(BUILD)/rtmr_c/6_final.gds
MASKS_C1   := $(BUILD)/rtmr_c1/6_final.gds
PYTHON_EXE ?= python3

.PHONY: check-masks-c1 check-masks-c1-bad check-masks-moved-bad check-masks-metal

# The layouts are named as arguments, not as prerequisites, so that the
# check never starts a layout run. A missing GDS fails the check.
# masks_compare(layout A, layout B, report, check)
define masks_compare
	@mkdir -p $(dir $(3))
	@timeout $(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/gds_layers.py $(1) $(2) --platform $(PLATFORM_DIR) > $(3) 2>&1; \
	status=$$?; cat $(3); \
	if [ $$status -eq 0 ] && tail -1 $(3) | grep -q '^PASS'; then echo "PASS $(4) ($(3))"; \
	else echo "FAIL $(4) ($(3))"; exit 1; fi
endef

# --------------------------------------------------------------------
# Revision C1 against revision C
# --------------------------------------------------------------------
check-masks-c1:
	$(call masks_compare,$(MASKS_C),$(MASKS_C1),$(MASKS)/c1.rpt,check-masks-c1)

# --------------------------------------------------------------------
# Edited copies of revision C
# --------------------------------------------------------------------
# One logic cell of the top moved by a site
check-masks-moved-bad:
	@mkdir -p $(MASKS)/bad
	$(PYTHON_EXE) tests/cases/gds_edit.py move-cell $(MASKS_C) $(MASKS)/bad/moved.gds
	$(call masks_compare,$(MASKS_C),$(MASKS)/bad/moved.gds,$(MASKS)/bad/moved.rpt,check-masks-c1)

BAD_REASON_check-masks-moved-bad := FAIL base layers differ

check-masks-c1-bad:
	$(call bad_cases,check-masks-moved-bad,$(MASKS)/bad)

# One M3 wire of the top lengthened, which must pass with M3 alone
check-masks-metal:
	@mkdir -p $(MASKS)/metal
	$(PYTHON_EXE) tests/cases/gds_edit.py change-metal $(MASKS_C) $(MASKS)/metal/metal.gds --layer 30/0
	$(call masks_compare,$(MASKS_C),$(MASKS)/metal/metal.gds,$(MASKS)/metal/metal.rpt,check-masks-metal)
	@layers=$$(grep -c '^ *[0-9]*/[0-9]' $(MASKS)/metal/metal.rpt); \
	if [ $$layers -eq 1 ] && grep -q '^ *30/0 ' $(MASKS)/metal/metal.rpt; then echo "PASS check-masks-metal: M3 alone differs"; \
	else echo "FAIL check-masks-metal: $$layers layers differ, M3 alone expected"; exit 1; fi
