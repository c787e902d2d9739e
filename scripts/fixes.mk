# the two fixes of the parts that are delivered (releases 1.1.1, 1.2.1, 1.3.1 and 1.6.1)
# fix/rtl.patch holds ing_ready low for beat 0 while the current CTRL.ACCEPT_EN is 0, and clears the clk_fab half
# of the register bridge from the registered rst_fab_n that also clears the clk_core half. Each part applies it
# after its own patches and is laid out again from synthesis. Release 1.1.1 is release 1.1's function at 64 lists
# and 900 MHz, built from release 1.1's sources with the one-cell reset bypass of release 1.2, in the slot of
# release 1.0.1.
FIX_PATCHES = fix/rtl.patch fix/tb.patch
FIX_PATCHES_128 = fix/rtl.patch fix/tb.patch

PART64_DIR = $(BUILD)/64
PART64_PATCHES = grade/rtl.patch $(FIX_PATCHES)

.PHONY: part64-source

part64-source: $(PART64_DIR)/design.json

$(PART64_DIR)/design.json: $(ECO_DIR)/design.json scripts/grade_design.py FORCE
	$(call lp_copy,$(PART64_DIR),$(PART64_PATCHES),,split)

# The part's pins are those of release 1.0.1, which is built first where it is missing.
ifeq ($(GRADE),64)
$(FLOW_PIN_DEF):
	$(MAKE) final GRADE=
GRADE_CHECKS = check-lef-pins
GRADE_CHECK_CASES = check-lef-pins-case
endif

# the tests of the two fixes on each part that is delivered, after its sign-off and in CI
ifneq ($(filter 64 1ghz lp rev,$(GRADE)),)
FIX_DESIGN := $(DESIGN_JSON)
GRADE_CHECKS += check-fix-tests
GRADE_CHECK_CASES += check-fix-tests-cases
endif
