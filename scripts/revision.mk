# the derivative's full-mask revision (release 1.6)
# Its RTL and bench are release 1.5.1's: the derivative's patches, then STATUS.FULL_SEEN (metal/rtl.patch) and
# its test (metal/tb.patch), now synthesized and laid out on all layers, with four more tests of its own
# (revision/tb.patch). The layout is built in release 1.4's
# outline and pins with release 1.5's spare clusters. Four settings of the tree stage answer the causes traced
# on release 1.5 (FLOW_ENABLE_SLEW_PS, FLOW_SUCCESSOR_JOIN, FLOW_MEMORY_LEAD_FROM, FLOW_PASSTHROUGH_BALANCE), and
# the revision keeps all but the memory lead. The control build (GRADE=rev-control) takes the revision's netlist through
# the same flow with all four off, so that each fix is told from the spread of a rebuild. It is no release.

REVISION_DIR = $(BUILD)/rev
REVISION_PATCHES = $(METAL_PATCHES) revision/tb.patch $(FIX_PATCHES_128)

.PHONY: revision-source

revision-source: $(REVISION_DIR)/design.json

$(REVISION_DIR)/design.json: $(ECO_DIR)/design.json scripts/grade_design.py FORCE
	$(call lp_copy,$(REVISION_DIR),$(REVISION_PATCHES),--add-file $(REVISION_DIR)/src/rtl/oaken_clock_buffer.sv $(REVISION_DIR)/src/rtl/oaken_clock_gate.sv,split)

# The drop-in's pins are release 1.4's, which is built first where it is missing. The control's netlist is
# the revision's.
ifneq ($(filter rev rev-control,$(GRADE)),)
$(FLOW_PIN_DEF):
	$(MAKE) final GRADE=128
endif

ifeq ($(GRADE),rev-control)
$(FLOW_NETLIST):
	$(MAKE) synth GRADE=rev
endif

# checks of the revision's layout, and the STATUS.FULL_SEEN proof on its own sources
ifeq ($(GRADE),rev)
FULL_SEEN_DIR = $(REVISION_DIR)
GRADE_CHECKS = check-placed check-bench-lists bench-random-start ir-east-core check-lef-pins check-spare-map \
	check-macro-map bench-extra-netlist check-full-seen-proof bench-revision-parts
GRADE_CHECK_CASES = check-placed-case check-bench-lists-case check-lef-pins-case check-spare-map-case \
	check-macro-map-case check-full-seen-proof-case check-revision-tests-cases
BENCH_EXTRA_NETLIST_RUNS = full_seen:13
endif

# macro map
# The revision keeps release 1.4's macro field, so its final DEF must give the committed map of release 1.4.
# The case moves one macro by one placement site.
.PHONY: check-macro-map check-macro-map-case

check-macro-map:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/macro_map.py --def $(FLOW_DIR)/final/oaken_ha.def --lef $(wildcard $(HANDOFF_KIT)/lef/*.lef) \
		--out $(CHECKS_DIR)/macro_map.rst > /dev/null
	@if cmp -s $(CHECKS_DIR)/macro_map.rst $(MACRO_MAP_OUT); then \
		echo "CHECK macro_map: PASS $(FLOW_DIR)/final/oaken_ha.def gives $(MACRO_MAP_OUT)"; \
	else \
		diff $(MACRO_MAP_OUT) $(CHECKS_DIR)/macro_map.rst | head -n 6; \
		echo "CHECK macro_map: FAIL $(FLOW_DIR)/final/oaken_ha.def does not give $(MACRO_MAP_OUT)"; exit 1; \
	fi

check-macro-map-case:
	@mkdir -p $(CHECKS_DIR)/cases/macro_moved/final
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		match = re.search(r"(fakeram7_128x64 \+ (?:FIXED|PLACED) \( )(\d+)", text); \
		open(sys.argv[2], "w").write(text[:match.start(2)] + str(int(match.group(2)) + 54) + text[match.end(2):])' \
		$(FLOW_DIR)/final/oaken_ha.def $(CHECKS_DIR)/cases/macro_moved/final/oaken_ha.def
	@$(MAKE) --no-print-directory check-macro-map FLOW_DIR=$(CHECKS_DIR)/cases/macro_moved CHECKS_DIR=$(CHECKS_DIR)/cases \
		> $(CHECKS_DIR)/cases/macro_moved.txt 2>&1 || (exit 1); \
	$(call expect_fault,macro map with a moved macro,$(CHECKS_DIR)/cases/macro_moved.txt,CHECK macro_map: FAIL)
