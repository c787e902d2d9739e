# the 1 GHz grade (release 1.2)
# Its RTL and bench are those of release 1.1, the frozen files with the ECO's patches, with one patch of
# the grade's own on the RTL (grade/rtl.patch), in build/1ghz/src. Its design description takes clk_core
# at 1.0 ns, and every bench run gets +fab_ratio=1.1113, which keeps clk_fab at 3.334 ns as in the runs of
# the 900 MHz part, drifting against clk_core.
# At +fab_ratio=1.111 (clk_fab 3.333 ns) the bench's own count of clk_fab falls misses one under Verilator
# in test=registers, at 23,755 ns, with no error from the design; the project's simulator runs that case
# clean (bench-fab-3333 below). The fall is lost by Verilator, not by the bench: at 23,752.070 ns the clock
# process sets clk_fab to 0 and, later in the same pass, a test process starts to wait on @(posedge
# clk_fab); Verilator's trigger update for that wait overwrites the previous value that the
# @(negedge clk_fab) trigger also reads, so the bench's fall counter never wakes for that fall, which
# IEEE 1800 does not allow. simulator-lost-fall runs a stand-alone case of it.

GRADE_1GHZ_DIR = $(BUILD)/1ghz
GRADE_1GHZ_PATCHES = grade/rtl.patch $(FIX_PATCHES)
GRADE_1GHZ_DESIGN = $(GRADE_1GHZ_DIR)/design.json

.PHONY: grade-source

grade-source: $(GRADE_1GHZ_DESIGN)

# The copy is made again only when the content of release 1.1's sources, the grade's patches or scripts/split_tests.py
# changes.
$(GRADE_1GHZ_DESIGN): $(ECO_DIR)/design.json scripts/grade_design.py FORCE
	@set -e; \
	sum=$$(cat $(ECO_DIR)/src.sha256 $(GRADE_1GHZ_PATCHES) scripts/split_tests.py | sha256sum | cut -c1-64); \
	if [ -d $(GRADE_1GHZ_DIR)/src ] && [ "$$sum" = "$$(cat $(GRADE_1GHZ_DIR)/src.sha256 2>/dev/null)" ]; then \
		echo "grade: patched sources are up to date"; \
	else \
		rm -rf $(GRADE_1GHZ_DIR)/src; \
		mkdir -p $(GRADE_1GHZ_DIR); \
		cp -r $(ECO_DIR)/src $(GRADE_1GHZ_DIR)/src; \
		for patch in $(GRADE_1GHZ_PATCHES); do \
			patch -d $(GRADE_1GHZ_DIR)/src -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$patch; \
		done; \
		python3 scripts/split_tests.py $(GRADE_1GHZ_DIR)/src/tb/oaken_ha_tb.sv; \
		echo "$$sum" > $(GRADE_1GHZ_DIR)/src.sha256; \
		echo "grade: patched sources in $(GRADE_1GHZ_DIR)/src"; \
	fi
	@python3 scripts/grade_design.py $(ECO_DIR)/design.json $@ --sources $(ECO_DIR)/src=$(GRADE_1GHZ_DIR)/src \
		--period-ns 1.0 --fab-ratio 1.1113 --claimed-gbps 32.0

# test=registers with clk_fab at 3.333 ns, in the project's simulator, with the platform's models of the
# kit cells in the RTL. Its Verilator run, as the sign-off builds the bench, is a listed miss.
GRADE_FAB_3333_DIR = $(GRADE_1GHZ_DIR)/checks/fab_3333
GRADE_FAB_3333_RUN = +test=registers +fab_ratio=1.111 +period_ns=1.0

.PHONY: bench-fab-3333

bench-fab-3333: grade-source
	@mkdir -p $(GRADE_FAB_3333_DIR)
	@python3 scripts/gate_models.py $$(python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_1GHZ_DESIGN)"))["files"]))') \
		-o $(GRADE_FAB_3333_DIR)/cells.v
	@python3 -c 'import json; d = json.load(open("$(GRADE_1GHZ_DESIGN)")); \
		print("\n".join(["$(GRADE_FAB_3333_DIR)/cells.v"] + d["files"] + d["bench"]["files"]))' \
		> $(GRADE_FAB_3333_DIR)/files.f
	@$(subst {files},$(GRADE_FAB_3333_DIR)/files.f,$(subst {top},oaken_ha_tb,$(SIM_RUN))) \
		$(GRADE_FAB_3333_RUN) > $(GRADE_FAB_3333_DIR)/simulator.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(GRADE_FAB_3333_DIR)/simulator.log)" = "BENCH PASS" ]; then \
		echo "bench-fab-3333: PASS, test=registers with clk_fab at 3.333 ns"; \
	else \
		tail -n 5 $(GRADE_FAB_3333_DIR)/simulator.log; echo "bench-fab-3333: FAIL"; exit 1; \
	fi

# drop-in: the grade's LEF abstract has the outline and PIN sections of release 1.1's
GRADE_LEF_REFERENCE ?= views/1.1/oaken_ha.lef

.PHONY: check-lef-pins check-lef-pins-case

check-lef-pins:
	@python3 scripts/compare_lef_pins.py $(GRADE_LEF_REFERENCE) $(HANDOFF_DIR)/lef/oaken_ha.lef

# The check must fail on a copy of the abstract with ing_valid moved from the south edge to the north.
check-lef-pins-case:
	@mkdir -p $(CHECKS_DIR)/cases
	@sed -f tests/cases/lef_pin_moved.sed $(HANDOFF_DIR)/lef/oaken_ha.lef > $(CHECKS_DIR)/cases/pins_moved.lef
	@python3 scripts/compare_lef_pins.py $(GRADE_LEF_REFERENCE) $(CHECKS_DIR)/cases/pins_moved.lef \
		> $(CHECKS_DIR)/cases/pins_moved.txt; status=$$?; cat $(CHECKS_DIR)/cases/pins_moved.txt; \
	if [ $$status -eq 1 ] && grep -q 'pin ing_valid differs' $(CHECKS_DIR)/cases/pins_moved.txt; then \
		echo "check-lef-pins-case: PASS, the moved pin was caught"; \
	else \
		echo "check-lef-pins-case: FAIL, the moved pin was not caught"; exit 1; \
	fi

ifneq ($(filter 1ghz lp,$(GRADE)),)
GRADE_CHECKS = check-lef-pins
GRADE_CHECK_CASES = check-lef-pins-case
endif

# The grade's pins are those of the release layout, which is built first where it is missing.
ifeq ($(GRADE),1ghz)
$(FLOW_PIN_DEF):
	$(MAKE) final GRADE=
endif

# the lost clock fall in Verilator, stand-alone: tests/simulator/fall_lost.sv counts the falls of a clock
# while another process starts to wait on its rising edge in the time step of a fall, and its control
# waits on a delay instead. The target passes when the project's simulator counts every fall of the case
# and Verilator counts every fall of the control, and it reports whether Verilator loses one in the case.
SIM_FAULT_DIR = $(BUILD)/checks/simulator_lost_fall

.PHONY: simulator-lost-fall

simulator-lost-fall:
	@mkdir -p $(SIM_FAULT_DIR)
	@verilator --version
	@set -e; for top in fall_lost fall_lost_control; do \
		verilator --binary --timing -Wno-fatal --top-module $$top tests/simulator/$$top.sv \
			-Mdir $(SIM_FAULT_DIR)/obj_$$top -o $$top > $(SIM_FAULT_DIR)/$$top.build.log 2>&1; \
		$(SIM_FAULT_DIR)/obj_$$top/$$top > $(SIM_FAULT_DIR)/$$top.verilator.log; \
	done
	@$(subst {files},tests/simulator/fall_lost.sv,$(subst -f {files},{files},$(subst {top},fall_lost,$(SIM_RUN)))) \
		> $(SIM_FAULT_DIR)/fall_lost.simulator.log 2>&1
	@grep -h 'falls made' $(SIM_FAULT_DIR)/fall_lost.verilator.log | sed 's/^/verilator, case: /'
	@grep -h 'falls made' $(SIM_FAULT_DIR)/fall_lost_control.verilator.log | sed 's/^/verilator, control: /'
	@grep -h 'falls made' $(SIM_FAULT_DIR)/fall_lost.simulator.log | sed 's/^/simulator, case: /'
	@if grep -q 'REPRO PASS' $(SIM_FAULT_DIR)/fall_lost.simulator.log && \
	    grep -q 'REPRO PASS' $(SIM_FAULT_DIR)/fall_lost_control.verilator.log; then \
		if grep -q 'REPRO FAIL' $(SIM_FAULT_DIR)/fall_lost.verilator.log; then \
			echo "simulator-lost-fall: PASS, Verilator loses the fall of the case, as in the grade's bench"; \
		else \
			echo "simulator-lost-fall: PASS, this Verilator counts every fall of the case"; \
		fi; \
	else \
		echo "simulator-lost-fall: FAIL, the case or its control did not run as expected"; exit 1; \
	fi
