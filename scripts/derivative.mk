# the 128-list derivative (release 1.4)
# Its RTL and bench are those of the low-power part (release 1.3): release 1.1's sources with the one-cell
# reset bypass (grade/rtl.patch) and the gated memory clocks (lp/rtl.patch), then the derivative's own
# one-line patch (derivative/rtl.patch), which sets NUM_LISTS to 128 in the top. That patch is where the
# list count is stated: synthesis, the equivalence reference and every check take it from the patched top
# (tools/tools.mk), and the bench reads it from CONFIG. The part runs at the periods of the 900 MHz part,
# on an outline of its own. A test patch (derivative/tb.patch) adds directed cases to two bench runs: in
# test=fences one fence completion wakes all 128 lists, with 129 entries in use at the release, and in
# test=capacity bursts of held completions, split by each list bit, wake half the lists at a time, so that two
# merged lists are caught.
# It also adds two tests that run as extra bench runs of the sign-off: test=grant_order checks the exact
# round-robin order of 256 lines over the 128 lists, and test=reset_wake asserts either reset at the edge of
# such a fence release and in the cycles after it. Releases 1.5 and 1.5.1 take the same test patch.

DERIVATIVE_DIR = $(BUILD)/128
DERIVATIVE_PATCHES = grade/rtl.patch lp/rtl.patch derivative/rtl.patch derivative/tb.patch

.PHONY: derivative-source

derivative-source: $(DERIVATIVE_DIR)/design.json

$(DERIVATIVE_DIR)/design.json: $(ECO_DIR)/design.json scripts/grade_design.py FORCE
	$(call lp_copy,$(DERIVATIVE_DIR),$(DERIVATIVE_PATCHES),--add-file $(DERIVATIVE_DIR)/src/rtl/oaken_clock_buffer.sv $(DERIVATIVE_DIR)/src/rtl/oaken_clock_gate.sv)

# list count of the netlists
# The bench reads the list count from CONFIG in every run. On the derivative's netlists it must read 128,
# the count of the patched top, in the sign-off's runs on the synthesized and the final netlist. The case
# reads the low-power part's runs, whose netlists have 64 lists, and must fail.
.PHONY: check-bench-lists check-bench-lists-case

check-bench-lists:
	@python3 scripts/bench_lists.py $(SIGNOFF_OUT) --lists $(NUM_LISTS)

check-bench-lists-case:
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 scripts/bench_lists.py $(BUILD)/signoff/oaken_ha_lp --lists $(NUM_LISTS) > $(CHECKS_DIR)/cases/bench_lists.txt; \
	$(call expect_fault,bench list count on a 64-list netlist,$(CHECKS_DIR)/cases/bench_lists.txt,NUM_LISTS 64)

# grant order
# test=grant_order must fail with its own message on a copy of the derivative's sources whose scheduler always
# grants the lowest ready list. It runs in the project's simulator, with the platform's models of the kit cells.
GRANT_ORDER_CASE_DIR = $(CHECKS_DIR)/cases/grant_order
GRANT_ORDER_CASE_RUN = +test=grant_order +seed=11 +period_ns=1.111

.PHONY: check-grant-order-case

check-grant-order-case: $(DERIVATIVE_DIR)/design.json
	$(call need_simulator,grant_order_case)
	@rm -rf $(GRANT_ORDER_CASE_DIR)
	@mkdir -p $(GRANT_ORDER_CASE_DIR)
	@cp -r $(DERIVATIVE_DIR)/src $(GRANT_ORDER_CASE_DIR)/src
	@patch -d $(GRANT_ORDER_CASE_DIR)/src -p1 --quiet --no-backup-if-mismatch < tests/cases/scheduler_lowest_first.patch
	@python3 -c 'import json; d = json.load(open("$(DERIVATIVE_DIR)/design.json")); \
		print("\n".join(d["files"] + d["bench"]["files"]))' \
		| sed 's|^$(DERIVATIVE_DIR)/src/|$(GRANT_ORDER_CASE_DIR)/src/|' > $(GRANT_ORDER_CASE_DIR)/sources.f
	@python3 scripts/gate_models.py $$(grep '/rtl/' $(GRANT_ORDER_CASE_DIR)/sources.f) -o $(GRANT_ORDER_CASE_DIR)/cells.v
	@{ echo $(GRANT_ORDER_CASE_DIR)/cells.v; cat $(GRANT_ORDER_CASE_DIR)/sources.f; } > $(GRANT_ORDER_CASE_DIR)/files.f
	@$(CHECK_RUN) $(subst {files},$(GRANT_ORDER_CASE_DIR)/files.f,$(subst {top},oaken_ha_tb,$(SIM_RUN))) \
		$(GRANT_ORDER_CASE_RUN) > $(GRANT_ORDER_CASE_DIR)/simulator.log 2>&1; \
	$(call expect_fault,grant order with the lowest ready list first,$(GRANT_ORDER_CASE_DIR)/simulator.log,out of grant order)

ifeq ($(GRADE),128)
GRADE_CHECKS = check-placed check-bench-lists bench-random-start ir-east-core
GRADE_CHECK_CASES = check-placed-case check-bench-lists-case check-memory-gates-case check-bump-maps-case \
	check-grant-order-case
endif

# bump maps
# Each outline has the chip's bump map over its own die, generated into the part's sign-off configuration.
.PHONY: bump-map check-bump-map check-bump-maps check-bump-maps-case

bump-map check-bump-map:
	@python3 scripts/bump_map.py --die $(FLOW_DIE_UM) --out $(BUMP_MAP) $(if $(filter check-%,$@),--check)

check-bump-maps:
	@$(MAKE) --no-print-directory check-bump-map GRADE=
	@$(MAKE) --no-print-directory check-bump-map GRADE=128

# The check must fail on a copy of the derivative's map with one feed point moved.
check-bump-maps-case:
	@mkdir -p $(CHECKS_DIR)/cases
	@sed '0,/\["M9", 28.68, 12.1\]/s//["M9", 28.68, 12.5]/' signoff/oaken_ha_128.bumps.toml > $(CHECKS_DIR)/cases/bumps_moved.toml
	@python3 scripts/bump_map.py --die $$(sed -n 's/.*--die \([0-9.]*\) \([0-9.]*\);.*/\1 \2/p' signoff/oaken_ha_128.bumps.toml) \
		--out $(CHECKS_DIR)/cases/bumps_moved.toml --check \
		> $(CHECKS_DIR)/cases/bumps_moved.txt; \
	$(call expect_fault,bump map with a moved feed point,$(CHECKS_DIR)/cases/bumps_moved.txt,is not the map)

# worst static drop in the east core, where the list table and the scheduler sit, beside the die's worst
# The east core runs from 1 um east of the macro field's last column (x 122.88 um) to the core's east edge.
.PHONY: ir-east-core

ir-east-core:
	@python3 scripts/ir_region.py $(SIGNOFF_OUT) --name "east core" \
		--region 122.88 1.08 $$(echo $(FLOW_DIE_UM) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')

# the derivative's power over the whole workload run, for the comparison with the low-power part's figure
.PHONY: power-workload

power-workload:
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/oaken_ha_128_workload.toml --only power -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/oaken_ha_128-workload

# directed runs that the sign-off runs as extra bench runs, on the RTL of the part that GRADE names or on a
# netlist, for CI and the project checks
# $(1) folder, $(2) design description, $(3) runs as test:seed, $(4) netlist, empty for the RTL
define bench_extra
	$(call need_simulator,bench_extra)
	@mkdir -p $(1)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		print("\n".join((sys.argv[2:] or d["files"]) + d["bench"]["files"]))' $(2) $(4) > $(1)/sources.f
	@python3 scripts/gate_models.py $$(grep -E '/rtl/|$(if $(4),$(4),/rtl/)' $(1)/sources.f) -o $(1)/cells.v
	@{ echo $(1)/cells.v; cat $(1)/sources.f; } > $(1)/files.f
	@status=0; for run in $(3); do \
		test=$${run%%:*}; seed=$${run##*:}; \
		$(CHECK_RUN) $(subst {files},$(1)/files.f,$(subst {top},oaken_ha_tb,$(if $(4),$(SIM_RUN_GATES),$(SIM_RUN)))) \
			+test=$$test +seed=$$seed +period_ns=1.111 > $(1)/$$test.log 2>&1; \
		if [ "$$(tail -n 1 $(1)/$$test.log)" = "BENCH PASS" ]; then \
			echo "CHECK bench_extra: PASS test=$$test +seed=$$seed on $(if $(4),$(4),the RTL)"; \
		else tail -n 5 $(1)/$$test.log; echo "CHECK bench_extra: FAIL test=$$test +seed=$$seed on $(if $(4),$(4),the RTL)"; status=1; fi; \
	done; exit $$status
endef

.PHONY: bench-extra bench-extra-netlist

bench-extra: $(DESIGN_JSON)
	$(call bench_extra,$(CHECKS_DIR)/bench_extra,$(DESIGN_JSON),$(BENCH_EXTRA_RUNS),)

bench-extra-netlist: $(DESIGN_JSON)
	$(call bench_extra,$(CHECKS_DIR)/bench_extra_netlist,$(DESIGN_JSON),$(BENCH_EXTRA_NETLIST_RUNS),$(FINAL_NETLIST))

ifneq ($(filter 128 spares,$(GRADE)),)
BENCH_EXTRA_RUNS = strict:10 grant_order:11 reset_wake:12
endif
