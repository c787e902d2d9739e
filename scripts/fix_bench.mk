# tests of the two fixes
# FIX_DESIGN is the design description of a part whose sources have fix/rtl.patch and fix/tb.patch applied. Each
# run is made on a copy of those sources, with fix/rtl.patch or its register bridge half reversed, or the late
# fabric reset case applied, where named.
FIX_DESIGN ?=
FIX_TESTS_DIR = $(CHECKS_DIR)/fix_tests
FIX_LATE_CASE = tests/cases/fab_reset_late.patch
FIX_BRIDGE_HALF = $(FIX_TESTS_DIR)/rtl_bridge.patch

need_fix_design = @test -n '$(FIX_DESIGN)' -a -f '$(FIX_DESIGN)' || \
	{ echo "CHECK $(1): FAIL cannot run: FIX_DESIGN '$(FIX_DESIGN)' is not a design description"; exit 1; }

# $(1) folder, $(2) patches reversed on the copy, $(3) patches applied after them, $(4) test, $(5) seed
define fix_run
	@rm -rf $(FIX_TESTS_DIR)/$(1)
	@mkdir -p $(FIX_TESTS_DIR)/$(1)
	@set -e; dir=$(FIX_TESTS_DIR)/$(1); \
	source=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["files"][0])' $(FIX_DESIGN) \
		| sed 's|/rtl/[^/]*$$||'); \
	cp -r $$source $$dir/src; \
	for patch in $(2); do patch -d $$dir/src -p1 -R -f --quiet --no-backup-if-mismatch < $$patch; done; \
	for patch in $(3); do patch -d $$dir/src -p1 -f --quiet --no-backup-if-mismatch < $$patch; done; \
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
		$(FIX_DESIGN) | sed "s|^$$source/|$$dir/src/|" > $$dir/sources.f; \
	python3 scripts/gate_models.py $$(grep '/rtl/' $$dir/sources.f) -o $$dir/cells.v > /dev/null; \
	{ echo $$dir/cells.v; cat $$dir/sources.f; } > $$dir/files.f
	@$(CHECK_RUN) $(subst {files},$(FIX_TESTS_DIR)/$(1)/files.f,$(subst {top},oaken_ha_tb,$(SIM_RUN))) \
		+test=$(4) +seed=$(5) +period_ns=1.111 > $(FIX_TESTS_DIR)/$(1)/simulator.log 2>&1 || true
endef

# $(1) folder, $(2) what ran
define fix_pass
	@log=$(FIX_TESTS_DIR)/$(1)/simulator.log; \
	if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
		echo "check-fix-tests: PASS $(2)"; \
	else \
		grep -m 3 'ns ERROR' $$log; tail -n 1 $$log; \
		echo "check-fix-tests: FAIL $(2) ($$log)"; exit 1; \
	fi
endef

# $(1) folder, $(2) fault, $(3) message
define fix_fault
	@log=$(FIX_TESTS_DIR)/$(1)/simulator.log; \
	test "$$(tail -n 1 $$log)" = "BENCH PASS" && status=0 || status=1; \
	(exit $$status); $(call expect_fault,$(2),$$log,$(3))
endef

.PHONY: check-fix-tests check-fix-tests-cases

check-fix-tests:
	$(call need_simulator,fix_tests)
	$(call need_fix_design,fix_tests)
	$(call fix_run,mended/accept_stop,,,accept_stop,18)
	$(call fix_pass,mended/accept_stop,test=accept_stop +seed=18 on the mended sources)
	$(call fix_run,mended/fab_reset_replay,,,fab_reset_replay,19)
	$(call fix_pass,mended/fab_reset_replay,test=fab_reset_replay +seed=19 on the mended sources)
	$(call fix_run,late/fab_reset_replay,,$(FIX_LATE_CASE),fab_reset_replay,19)
	$(call fix_pass,late/fab_reset_replay,test=fab_reset_replay +seed=19 with fab_reset_q late)

# each test must fail with its own message once fix/rtl.patch is reversed, and test=fab_reset_replay also once its
# register bridge half alone is
check-fix-tests-cases:
	$(call need_simulator,fix_tests_cases)
	$(call need_fix_design,fix_tests_cases)
	$(call fix_run,unmended/accept_stop,fix/rtl.patch,,accept_stop,18)
	$(call fix_fault,unmended/accept_stop,beat 0 taken one edge after ACCEPT_EN fell,accept_stop: .*so it was classified)
	$(call fix_run,unmended_late/fab_reset_replay,fix/rtl.patch,$(FIX_LATE_CASE),fab_reset_replay,19)
	$(call fix_fault,unmended_late/fab_reset_replay,request toggle cleared one clk_fab edge before fab_reset_q,fab_reset_replay: STATUS.CPL_DROP reads 0)
	@mkdir -p $(FIX_TESTS_DIR)
	@grep -q '^+++ b/rtl/oaken_ingress.sv' fix/rtl.patch && grep -q '^+++ b/rtl/oaken_control.sv' fix/rtl.patch || \
		{ echo "CHECK fix_tests_cases: FAIL cannot run: fix/rtl.patch does not change both rtl/oaken_ingress.sv and rtl/oaken_control.sv"; exit 1; }
	@awk '/^diff /{next} /^--- /{keep = ($$2 ~ /\/rtl\/oaken_control\.sv$$/)} keep' fix/rtl.patch > $(FIX_BRIDGE_HALF)
	$(call fix_run,ingress_late/fab_reset_replay,$(FIX_BRIDGE_HALF),$(FIX_LATE_CASE),fab_reset_replay,19)
	$(call fix_fault,ingress_late/fab_reset_replay,register bridge half of the fix reversed,fab_reset_replay: STATUS.CPL_DROP reads 0)
