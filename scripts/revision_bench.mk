# directed tests of the derivative's revision (release 1.6)
# The revision's test patch (revision/tb.patch) adds four tests to release 1.5.1's bench: test=cpl_reissue,
# test=strict_cut, test=window_move and test=strict_rates. They run as extra bench runs after those of
# release 1.5.1.
REVISION_TESTS = cpl_reissue:14 strict_cut:15 window_move:16 strict_rates:17
REVISION_TEST_NAMES = $(foreach run,$(REVISION_TESTS),$(firstword $(subst :, ,$(run))))

# test=strict_cut is a listed miss of every part (below), so it runs in bench-revision-parts and not among the
# revision's extra runs, which must pass
ifeq ($(GRADE),rev)
BENCH_EXTRA_RUNS = strict:10 grant_order:11 reset_wake:12 full_seen:13 cpl_reissue:14 window_move:16 strict_rates:17
endif

# failing cases
# Each test must fail with its own message on a copy of the revision's sources with one RTL fault: the issued
# bits kept through a core reset (cpl_reissue), the bridge's write data cleared by rst_fab_n (strict_cut), window
# bounds that take effect only at a WIN_CTRL write (window_move), and a strong write let go with one write of
# its list outstanding (strict_rates).
REVISION_CASES_DIR = $(CHECKS_DIR)/cases/revision

# $(1) test, $(2) seed, $(3) case, $(4) fault, $(5) message
define revision_case
	@rm -rf $(REVISION_CASES_DIR)/$(1)
	@mkdir -p $(REVISION_CASES_DIR)/$(1)
	@cp -r $(REVISION_DIR)/src $(REVISION_CASES_DIR)/$(1)/src
	@patch -d $(REVISION_CASES_DIR)/$(1)/src -p1 --quiet --no-backup-if-mismatch < $(3)
	@python3 -c 'import json; d = json.load(open("$(REVISION_DIR)/design.json")); \
		print("\n".join(d["files"] + d["bench"]["files"]))' \
		| sed 's|^$(REVISION_DIR)/src/|$(REVISION_CASES_DIR)/$(1)/src/|' > $(REVISION_CASES_DIR)/$(1)/sources.f
	@python3 scripts/gate_models.py $$(grep '/rtl/' $(REVISION_CASES_DIR)/$(1)/sources.f) -o $(REVISION_CASES_DIR)/$(1)/cells.v
	@{ echo $(REVISION_CASES_DIR)/$(1)/cells.v; cat $(REVISION_CASES_DIR)/$(1)/sources.f; } > $(REVISION_CASES_DIR)/$(1)/files.f
	@{ $(CHECK_RUN) $(subst {files},$(REVISION_CASES_DIR)/$(1)/files.f,$(subst {top},oaken_ha_tb,$(SIM_RUN))) \
		+test=$(1) +seed=$(2) +period_ns=1.111 > $(REVISION_CASES_DIR)/$(1)/simulator.log 2>&1; \
		test "$$(tail -n 1 $(REVISION_CASES_DIR)/$(1)/simulator.log)" = "BENCH PASS"; } || (exit 1); \
	$(call expect_fault,$(4),$(REVISION_CASES_DIR)/$(1)/simulator.log,$(5))
endef

.PHONY: check-revision-tests-cases

check-revision-tests-cases: $(REVISION_DIR)/design.json
	$(call need_simulator,revision_tests_cases)
	$(call revision_case,cpl_reissue,14,tests/cases/issued_kept_at_reset.patch,issued bits kept through a core reset,cpl_reissue: DROPPED reads 0 after stale completions of tags 130 and 2)
	$(call revision_case,strict_cut,15,tests/cases/write_data_reset.patch,bridge write data cleared by rst_fab_n,neither the old 00000003 nor the new value)
	$(call revision_case,window_move,16,tests/cases/window_bounds_at_enable.patch,window bounds taken at the WIN_CTRL write,held behind the write before it)
	$(call revision_case,strict_rates,17,tests/cases/strong_one_outstanding.patch,strong write let go with one write outstanding,of its writes issued and not completed)

# the four tests on each part's RTL
# The revision's bench runs on the RTL of releases 1.1 and 1.3.1 (64 lists), 1.5.1 and 1.6.1 (128 lists).
# A listed miss must fail with its message, and every other run must pass.
REVISION_PART_DESIGNS = 1.1=$(ECO_DIR)/design.json 1.3.1=$(LP_DIR)/design.json 1.5.1=$(METAL_DIR)/design.json \
	1.6.1=$(REVISION_DIR)/design.json
REVISION_PARTS_DIR = $(CHECKS_DIR)/revision_parts

# known misses, as release/test
# A CTRL write whose request leaves clk_fab at the edge before rst_fab_n falls, and is taken by no clk_core
# edge before the fall, still lands at the fifth clk_core edge after it, where the reset behaviour table allows
# four. rst_fab_n is registered on clk_fab before it crosses, which holds the core half of the bridge out of
# reset for up to one more clk_fab period. Taking the pin into clk_core directly passes the test, but then the
# pin's AHB input budget of 1.67 ns lies on a crossing that the limits bound to one core period, so the
# revision keeps the register and the miss.
REVISION_PART_MISSES = 1.1/strict_cut 1.3.1/strict_cut 1.5.1/strict_cut 1.6.1/strict_cut
REVISION_MISS_strict_cut = accepted 5 clk_core edges after rst_fab_n fell, left as relaxed with CTRL at 00000007

.PHONY: bench-revision-parts

bench-revision-parts: $(ECO_DIR)/design.json $(LP_DIR)/design.json $(METAL_DIR)/design.json $(REVISION_DIR)/design.json
	$(call need_simulator,bench_revision_parts)
	@status=0; \
	miss_message() { $(foreach test,$(REVISION_TEST_NAMES),[ "$$1" = $(test) ] && echo '$(REVISION_MISS_$(test))';) true; }; \
	for part in $(REVISION_PART_DESIGNS); do \
		release=$${part%%=*}; design=$${part#*=}; dir=$(REVISION_PARTS_DIR)/$$release; \
		mkdir -p $$dir; \
		python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $$design > $$dir/rtl.f; \
		python3 scripts/gate_models.py $$(cat $$dir/rtl.f) -o $$dir/cells.v > /dev/null || exit 1; \
		{ echo $$dir/cells.v; cat $$dir/rtl.f; python3 -c 'import json, sys; \
			print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(REVISION_DIR)/design.json; } > $$dir/files.f; \
		for run in $(REVISION_TESTS); do \
			test=$${run%%:*}; seed=$${run##*:}; log=$$dir/$$test.log; expected=""; \
			$(CHECK_RUN) $(subst {files},$$dir/files.f,$(subst {top},oaken_ha_tb,$(SIM_RUN))) \
				+test=$$test +seed=$$seed +period_ns=1.111 > $$log 2>&1; \
			last=$$(tail -n 1 $$log); \
			case " $(REVISION_PART_MISSES) " in *" $$release/$$test "*) expected=$$(miss_message $$test);; esac; \
			if [ -z "$$expected" ] && [ "$$last" = "BENCH PASS" ]; then \
				echo "bench-revision-parts: PASS release $$release test=$$test +seed=$$seed"; \
			elif [ -z "$$expected" ]; then \
				grep -m 3 'ns ERROR' $$log; \
				echo "bench-revision-parts: FAIL release $$release test=$$test +seed=$$seed, not a listed miss ($$log)"; status=1; \
			elif [ "$$last" != "BENCH PASS" ] && grep -q "$$expected" $$log; then \
				echo "bench-revision-parts: MISS release $$release test=$$test +seed=$$seed, as listed: $$expected"; \
			else \
				echo "bench-revision-parts: FAIL release $$release test=$$test +seed=$$seed, the listed miss was not seen ($$log)"; \
				status=1; \
			fi; \
		done; \
	done; \
	exit $$status
