# the derivative with spare cells in its base (release 1.5)
# Its RTL, bench and synthesized netlist are release 1.4's, from the same patched copy and the same
# synthesis folder. The layout is built again in release 1.4's outline and pins, with clusters of spare cells
# added after global placement (flow/spares.tcl) and the buffers' read registers clocked behind a buffer of
# their own.

# The drop-in's pins are release 1.4's, which is built first where it is missing.
ifeq ($(GRADE),spares)
$(FLOW_PIN_DEF):
	$(MAKE) final GRADE=128

GRADE_CHECKS = check-placed check-bench-lists bench-random-start ir-east-core check-lef-pins check-spare-map
GRADE_CHECK_CASES = check-placed-case check-bench-lists-case check-lef-pins-case check-spare-map-case
endif

# spare map
# The clusters, their cells and each flip-flop's clock and chain, from the final DEF, into the plan.
SPARE_MAP = $(PYTHON) scripts/spare_map.py --def $(FLOW_DIR)/final/oaken_ha.def --chains $(FLOW_DIR)/cts/scan_chains.tsv

.PHONY: spare-map check-spare-map check-spare-map-case

spare-map:
	$(SPARE_MAP) --out doc/spare_map.rst

check-spare-map:
	@$(SPARE_MAP) --check doc/spare_map.rst

# The check must fail on a DEF whose first cluster's flip-flop has lost its clock.
check-spare-map-case:
	@mkdir -p $(CHECKS_DIR)/cases
	@sed 's/( spare_00_flop CLK )//' $(FLOW_DIR)/final/oaken_ha.def > $(CHECKS_DIR)/cases/spare_clock_lost.def
	@$(PYTHON) scripts/spare_map.py --def $(CHECKS_DIR)/cases/spare_clock_lost.def --chains $(FLOW_DIR)/cts/scan_chains.tsv \
		--check doc/spare_map.rst > $(CHECKS_DIR)/cases/spare_clock_lost.txt; \
	$(call expect_fault,spare map with a flip-flop off its clock,$(CHECKS_DIR)/cases/spare_clock_lost.txt,spare_00)
