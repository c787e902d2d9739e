# project checks, for what the sign-off command does not measure

CHECKS_DIR ?= build/checks
# at most four cores, the machine's last
CHECK_CPUS ?= $(call last_cpus,4)
CHECK_JOBS ?= 3
CHECK_RUN = taskset -c $(CHECK_CPUS)

FINAL_DIR ?= $(FLOW_DIR)/final
FINAL_NETLIST ?= $(FINAL_DIR)/oaken_ha.v
FINAL_DEF ?= $(FINAL_DIR)/oaken_ha.def
FINAL_GDS ?= $(FINAL_DIR)/oaken_ha.gds
CHECK_KIT ?= build/kit
SIGNOFF_CONFIG ?= $(CONFIG)
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
MACRO_MODELS := tb/macros/fakeram7_128x64.sv tb/macros/fakeregfile_64x64.sv

SCAN_NETLIST ?= $(FINAL_NETLIST)
# chains as the clock tree stage reordered them by leaf
SCAN_CHAINS ?= $(FLOW_DIR)/cts/scan_chains.tsv
RESET_NETLIST ?= $(FINAL_NETLIST)
RESET_DESIGN ?= $(DESIGN_JSON)
# the routed layout once it is written, else the clock tree's
CLOCK_DEF ?= $(firstword $(wildcard $(FINAL_DEF) $(FLOW_DIR)/cts/oaken_ha.def) $(FINAL_DEF))
UTILIZATION_DEF ?= $(FINAL_DEF)
FLOORPLAN_LOG ?= $(FLOW_DIR)/floorplan/floorplan.log
SLVT_NETLIST ?= $(FINAL_NETLIST)
STA_RUN ?= $(or $(OPENROAD),openroad) -no_init -no_splash -exit

# The simulator's command lines come from the tool layer, with {files} for a file list and
# {top} for the top module. SIM_RUN runs RTL, SIM_RUN_GATES a netlist with cell models.
need_simulator = @test -n '$(SIM_RUN)' -a -n '$(SIM_RUN_GATES)' || \
	{ echo "CHECK $(1): FAIL cannot run: SIM_RUN and SIM_RUN_GATES are not set"; exit 1; }

SIGNOFF_CHECKS := check-scan-flush check-reset-rtl check-reset-netlist check-clock-tree \
	check-utilization check-slvt check-withdrawn-final check-bench-latency \
	check-handoff-lef check-handoff-top check-handoff-liberty check-withdrawn-handoff $(GRADE_CHECKS)
CHECK_SELFTESTS := check-scan-flush-selftest check-reset-selftest check-clock-tree-selftest \
	check-utilization-selftest check-slvt-selftest check-withdrawn-selftest check-bench-latency-selftest \
	check-handoff-lef-case check-handoff-top-case check-handoff-liberty-case check-withdrawn-handoff-case \
	bench-random-start-case $(GRADE_CHECK_CASES)

.PHONY: project-checks project-checks-selftest $(SIGNOFF_CHECKS) $(CHECK_SELFTESTS)

# every check, whatever fails on the way
project-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project-checks: FAIL$$failed"; exit 1; fi; \
	echo "project-checks: PASS"

project-checks-selftest:
	@failed=""; \
	for check in $(CHECK_SELFTESTS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project-checks-selftest: FAIL$$failed"; exit 1; fi; \
	echo "project-checks-selftest: PASS"

# scan shift through every chain
check-scan-flush:
	$(call need_simulator,scan_flush)
	@$(CHECK_RUN) python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --macros $(MACRO_MODELS) --simulator '$(SIM_RUN_GATES)' --out $(CHECKS_DIR)/scan_flush

# four-state reset
check-reset-rtl:
	$(call need_simulator,reset_unknowns_rtl)
	@$(CHECK_RUN) python3 scripts/reset_unknowns.py --rtl $(RESET_DESIGN) --macros $(MACRO_MODELS) \
	    --simulator '$(SIM_RUN)' --out $(CHECKS_DIR)/reset_rtl --name reset_unknowns_rtl

check-reset-netlist:
	$(call need_simulator,reset_unknowns_netlist)
	@$(CHECK_RUN) python3 scripts/reset_unknowns.py --netlist $(RESET_NETLIST) --macros $(MACRO_MODELS) \
	    --simulator '$(SIM_RUN_GATES)' --out $(CHECKS_DIR)/reset_netlist --name reset_unknowns_netlist

# clock arrival at every register, insertion delay, every mode and corner
check-clock-tree:
	@$(CHECK_RUN) python3 scripts/clock_tree.py --def $(CLOCK_DEF) --config $(SIGNOFF_CONFIG) --kit $(CHECK_KIT) \
	    --sta '$(STA_RUN)' --jobs $(CHECK_JOBS) --out $(CHECKS_DIR)/clock_tree

# utilization, threshold voltage, withdrawn memory and latency
check-utilization:
	@python3 scripts/utilization.py --def $(UTILIZATION_DEF) --lef $(wildcard $(CHECK_KIT)/lef/*.lef) \
	    --floorplan-log $(FLOORPLAN_LOG)

check-slvt:
	@python3 scripts/slvt_share.py $(SLVT_NETLIST)

check-withdrawn-final:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_withdrawn.py $(CHECK_KIT) $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_GDS) \
	    > $(CHECKS_DIR)/withdrawn.txt 2>&1; status=$$?; tail -n 5 $(CHECKS_DIR)/withdrawn.txt; \
	result=$$(tail -n 1 $(CHECKS_DIR)/withdrawn.txt); result=$${result#check_withdrawn: }; \
	if [ $$status -eq 0 ]; then echo "CHECK withdrawn_final: PASS $${result#PASS, }"; \
	else echo "CHECK withdrawn_final: FAIL $${result#FAIL, }"; exit 1; fi

check-bench-latency:
	@python3 scripts/bench_latency.py $(SIGNOFF_REPORT) \
	    --gate-logs $(wildcard $(dir $(SIGNOFF_REPORT))gatesim/final/run.test=latency[.,]*.log)

# the RTL testbench from random start states, assertions on
# The case takes the reset guard off the RTL's assertions, in a copy, and must see them fire.
RANDOM_START_RUN = $(CHECK_RUN) python3 scripts/bench_random_start.py --design $(DESIGN_JSON) --simulator '$(SIM_RUN_START)' \
	--starts 4 --jobs $(CHECK_JOBS)

.PHONY: bench-random-start bench-random-start-case

bench-random-start:
	@test -n '$(SIM_RUN_START)' || { echo "CHECK bench_random_start: FAIL cannot run: SIM_RUN_START is not set"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@$(RANDOM_START_RUN) --out $(CHECKS_DIR)/random_start > $(CHECKS_DIR)/random_start.txt; \
	status=$$?; grep -v ' pass$$' $(CHECKS_DIR)/random_start.txt; exit $$status

bench-random-start-case:
	@test -n '$(SIM_RUN_START)' || { echo "CHECK bench_random_start: FAIL cannot run: SIM_RUN_START is not set"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/cases
	@$(RANDOM_START_RUN) --rtl-sed tests/cases/assertions_unguarded.sed --out $(CHECKS_DIR)/cases/random_start \
	    > $(CHECKS_DIR)/cases/random_start.txt; \
	$(call expect_fault,assertions without the reset guard,$(CHECKS_DIR)/cases/random_start.txt,assertion failures)

# Each check must fail on a bad input built from its real one. A selftest passes when the check
# fails with the expected fault, and fails when the check passes or cannot run.
expect_fault = status=$$?; grep '^CHECK\|FAIL' $(2); \
	if [ $$status -ne 1 ] || ! grep -q '$(3)' $(2); then \
	    echo "$(1): FAIL, the fault was not caught"; exit 1; \
	fi; \
	echo "$(1): PASS, the fault was caught"

check-scan-flush-selftest:
	$(call need_simulator,scan_flush)
	@mkdir -p $(CHECKS_DIR)/cases
	@set -e; for fault in broken swapped clock; do \
	    python3 tests/cases/scan_faults.py $$fault $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/cases/scan_$$fault.v; \
	done
	@$(CHECK_RUN) python3 scripts/scan_flush.py --netlist $(CHECKS_DIR)/cases/scan_broken.v --chains $(SCAN_CHAINS) \
	    --macros $(MACRO_MODELS) --simulator '$(SIM_RUN_GATES)' --out $(CHECKS_DIR)/cases/scan_broken \
	    > $(CHECKS_DIR)/cases/scan_broken.txt; \
	$(call expect_fault,scan broken chain,$(CHECKS_DIR)/cases/scan_broken.txt,SCAN chain 5: FAIL)
	@$(CHECK_RUN) python3 scripts/scan_flush.py --netlist $(CHECKS_DIR)/cases/scan_swapped.v --chains $(SCAN_CHAINS) \
	    --macros $(MACRO_MODELS) --simulator '$(SIM_RUN_GATES)' --out $(CHECKS_DIR)/cases/scan_swapped \
	    > $(CHECKS_DIR)/cases/scan_swapped.txt; \
	$(call expect_fault,scan swapped flops,$(CHECKS_DIR)/cases/scan_swapped.txt,SCAN chain 3: FAIL.*position 100)
	@$(CHECK_RUN) python3 scripts/scan_flush.py --netlist $(CHECKS_DIR)/cases/scan_clock.v --chains $(SCAN_CHAINS) \
	    --macros $(MACRO_MODELS) --simulator '$(SIM_RUN_GATES)' --out $(CHECKS_DIR)/cases/scan_clock \
	    > $(CHECKS_DIR)/cases/scan_clock.txt; \
	$(call expect_fault,scan flop on the other clock,$(CHECKS_DIR)/cases/scan_clock.txt,SCAN chain 14: FAIL)

check-reset-selftest:
	$(call need_simulator,reset_unknowns_rtl)
	@mkdir -p $(CHECKS_DIR)/cases
	@sed -f tests/cases/reset_egress_last.sed rtl/oaken_egress.sv > $(CHECKS_DIR)/cases/oaken_egress.sv
	@if cmp -s rtl/oaken_egress.sv $(CHECKS_DIR)/cases/oaken_egress.sv; then \
	    echo "reset selftest: FAIL, the case changed nothing"; exit 1; \
	fi
	@$(CHECK_RUN) python3 scripts/reset_unknowns.py --rtl design.json \
	    --replace rtl/oaken_egress.sv=$(CHECKS_DIR)/cases/oaken_egress.sv --macros $(MACRO_MODELS) \
	    --simulator '$(SIM_RUN)' --out $(CHECKS_DIR)/cases/reset_rtl --name reset_unknowns_rtl \
	    > $(CHECKS_DIR)/cases/reset_rtl.txt; \
	$(call expect_fault,reset without egr_last reset,$(CHECKS_DIR)/cases/reset_rtl.txt,FAIL.*(egr_last))

check-clock-tree-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 tests/cases/clock_detached.py $(CLOCK_DEF) $(CHECKS_DIR)/cases/clock_detached.def
	@$(CHECK_RUN) python3 scripts/clock_tree.py --def $(CHECKS_DIR)/cases/clock_detached.def --kit $(CHECK_KIT) \
	    --mode func=constraints/func.sdc --corners SS --sta '$(STA_RUN)' --jobs 1 \
	    --out $(CHECKS_DIR)/cases/clock_detached > $(CHECKS_DIR)/cases/clock_detached.txt; \
	$(call expect_fault,port register without a clock,$(CHECKS_DIR)/cases/clock_detached.txt,FAIL.*ready_q)
	@sed -f tests/cases/clock_slew_limit.sed constraints/func.sdc > $(CHECKS_DIR)/cases/func_clock_slew.sdc
	@$(CHECK_RUN) python3 scripts/clock_tree.py --def $(CLOCK_DEF) --kit $(CHECK_KIT) \
	    --mode func=$(CHECKS_DIR)/cases/func_clock_slew.sdc --corners SS --sta '$(STA_RUN)' --jobs 1 \
	    --out $(CHECKS_DIR)/cases/clock_slew > $(CHECKS_DIR)/cases/clock_slew.txt; \
	$(call expect_fault,clock slew limit,$(CHECKS_DIR)/cases/clock_slew.txt,clock-tree pins over 20 ps)

check-utilization-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	@sed -f tests/cases/floorplan_sparse.sed $(FLOORPLAN_LOG) > $(CHECKS_DIR)/cases/floorplan.log
	@python3 scripts/utilization.py --def $(UTILIZATION_DEF) --lef $(wildcard $(CHECK_KIT)/lef/*.lef) \
	    --floorplan-log $(CHECKS_DIR)/cases/floorplan.log > $(CHECKS_DIR)/cases/utilization.txt; \
	$(call expect_fault,sparse floorplan,$(CHECKS_DIR)/cases/utilization.txt,not at the starting utilization)

check-slvt-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	@sed -f tests/cases/slvt_everywhere.sed $(SLVT_NETLIST) > $(CHECKS_DIR)/cases/slvt.v
	@python3 scripts/slvt_share.py $(CHECKS_DIR)/cases/slvt.v > $(CHECKS_DIR)/cases/slvt.txt; \
	$(call expect_fault,SLVT everywhere,$(CHECKS_DIR)/cases/slvt.txt,FAIL SLVT)

check-bench-latency-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 scripts/bench_latency.py tests/cases/latency_over.json > $(CHECKS_DIR)/cases/latency.txt; \
	$(call expect_fault,latency over the bound,$(CHECKS_DIR)/cases/latency.txt,11 cycles.*over 10)

# released layouts
# Every release's final DEF and GDS must equal the SHA-256 recorded at its sign-off. The case changes one
# recorded value.
FINGERPRINTS ?= views/fingerprints.txt

.PHONY: check-fingerprints check-fingerprints-case

check-fingerprints:
	@python3 scripts/check_fingerprints.py $(FINGERPRINTS)

check-fingerprints-case:
	@mkdir -p $(BUILD)/checks/cases
	@sed '0,/ fd00b11c/s// fd00b11d/' $(FINGERPRINTS) > $(BUILD)/checks/cases/fingerprints.txt
	@python3 scripts/check_fingerprints.py $(BUILD)/checks/cases/fingerprints.txt > $(BUILD)/checks/cases/fingerprints.log; \
	$(call expect_fault,a release signed off with another DEF,$(BUILD)/checks/cases/fingerprints.log,FAIL release 1.0.1)
