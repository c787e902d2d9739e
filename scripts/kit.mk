KIT_DIR ?= build/kit
WITHDRAWN_CHECKED ?= $(KIT_DIR) $(SYNTH_NETLIST)
WITHDRAWN_LAYOUT ?= $(FLOW_DIR)/final/oaken_ha.def $(FLOW_DIR)/final/oaken_ha.gds

.PHONY: kit check-withdrawn check-withdrawn-layout check-withdrawn-selftest

# run-time library set, without the withdrawn 256x64
$(KIT_DIR)/files.txt: scripts/kit_copy.sh scripts/check_withdrawn.py
	scripts/kit_copy.sh $(KIT_DIR)
	python3 scripts/check_withdrawn.py $(KIT_DIR)

kit: $(KIT_DIR)/files.txt

# withdrawn shape
check-withdrawn: $(WITHDRAWN_CHECKED)
	python3 scripts/check_withdrawn.py $(WITHDRAWN_CHECKED)

check-withdrawn-layout:
	python3 scripts/check_withdrawn.py $(KIT_DIR) $(WITHDRAWN_LAYOUT)

# The check must fail on a netlist and a GDS that place the withdrawn macro, and on a missing file.
check-withdrawn-selftest:
	@scratch=$$(mktemp -d) && trap 'rm -rf "$$scratch"' EXIT && \
	python3 tests/cases/withdrawn_gds.py $$scratch/withdrawn.gds && \
	for case in tests/cases/withdrawn_macro.v $$scratch/withdrawn.gds; do \
	    python3 scripts/check_withdrawn.py $$case > $$scratch/out.txt; status=$$?; cat $$scratch/out.txt; \
	    if [ $$status -ne 1 ] || ! grep -q 'withdrawn shape: .*fakeram_256x64' $$scratch/out.txt; then \
	        echo "check-withdrawn-selftest: FAIL, $$case was not caught"; exit 1; \
	    fi; \
	done; \
	python3 scripts/check_withdrawn.py tests/cases/missing.v; status=$$?; \
	if [ $$status -ne 2 ]; then echo "check-withdrawn-selftest: FAIL, a missing file passed"; exit 1; fi; \
	echo "check-withdrawn-selftest: PASS, both cases caught and the missing file refused"
