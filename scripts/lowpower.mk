# the low-power part (release 1.3)
# Its RTL and bench are those of release 1.1, the frozen files with the ECO's patches, in build/lp/src with
# two patches on the RTL: the one-cell reset bypass of release 1.2 (grade/rtl.patch), without which a fresh
# synthesis puts rst_core_n into the paths to cpl_ready, egr_valid and ing_ready, and the part's own
# (lp/rtl.patch), which gates each memory clock by its access enable. It runs at the periods of the 900 MHz
# part. The control build (GRADE=lp-control) takes the same sources without the part's own patch through
# the same flow, so that the effect of the gates is told from the spread of a rebuild.

LP_DIR = $(BUILD)/lp
LP_PATCHES = grade/rtl.patch lp/rtl.patch $(FIX_PATCHES)
LP_CONTROL_DIR = $(BUILD)/lp-control
LP_CONTROL_PATCHES = grade/rtl.patch

.PHONY: lp-source lp-control-source

lp-source: $(LP_DIR)/design.json
lp-control-source: $(LP_CONTROL_DIR)/design.json

# a patched copy of release 1.1's sources and its design description at the 900 MHz periods
# $(1) folder, $(2) patches, $(3) files that the patches add, each with the file it follows, $(4) anything for a
# part whose bench gets a process for each test (scripts/split_tests.py)
# The copy is made again only when the content of release 1.1's sources, the patches or that script changes.
define lp_copy
	@set -e; \
	sum=$$(cat $(ECO_DIR)/src.sha256 $(2) $(if $(4),scripts/split_tests.py) | sha256sum | cut -c1-64); \
	if [ -d $(1)/src ] && [ "$$sum" = "$$(cat $(1)/src.sha256 2>/dev/null)" ]; then \
		echo "lp: patched sources in $(1) are up to date"; \
	else \
		rm -rf $(1)/src; \
		mkdir -p $(1); \
		cp -r $(ECO_DIR)/src $(1)/src; \
		for patch in $(2); do \
			patch -d $(1)/src -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$patch; \
		done; \
		$(if $(4),python3 scripts/split_tests.py $(1)/src/tb/oaken_ha_tb.sv;) \
		echo "$$sum" > $(1)/src.sha256; \
		echo "lp: patched sources in $(1)/src"; \
	fi
	@python3 scripts/grade_design.py $(ECO_DIR)/design.json $(1)/design.json --sources $(ECO_DIR)/src=$(1)/src \
		--period-ns 1.111 --claimed-gbps 28.8 $(3)
endef

$(LP_DIR)/design.json: $(ECO_DIR)/design.json scripts/grade_design.py FORCE
	$(call lp_copy,$(LP_DIR),$(LP_PATCHES),--add-file $(LP_DIR)/src/rtl/oaken_clock_buffer.sv $(LP_DIR)/src/rtl/oaken_clock_gate.sv,split)

$(LP_CONTROL_DIR)/design.json: $(ECO_DIR)/design.json scripts/grade_design.py FORCE
	$(call lp_copy,$(LP_CONTROL_DIR),$(LP_CONTROL_PATCHES),)

# The memory clock gates' assertions must fire in the bench on RTL whose gates miss the held read after a
# stall and whose next-pointer read gate never opens, one random start state for each bench run. It runs on
# the sources of the part that GRADE names (lp or 128).
LP_GATES_CASE_DIR = $(CHECKS_DIR)/cases/memory_gates

.PHONY: check-memory-gates-case

check-memory-gates-case: $(DESIGN_JSON)
	@mkdir -p $(LP_GATES_CASE_DIR)
	@$(CHECK_RUN) python3 scripts/bench_random_start.py --design $(DESIGN_JSON) --simulator '$(SIM_RUN_START)' \
		--starts 1 --jobs $(CHECK_JOBS) --rtl-sed tests/cases/memory_gates_inexact.sed --out $(LP_GATES_CASE_DIR) \
		> $(LP_GATES_CASE_DIR).txt; status=$$?; \
	banks=$$(grep -l 'accessed with its clock gated' $(LP_GATES_CASE_DIR)/*.log | wc -l); \
	reads=$$(grep -l 'read with the read clock gated' $(LP_GATES_CASE_DIR)/*.log | wc -l); \
	echo "check-memory-gates-case: bank assertion in $$banks runs, next-pointer read assertion in $$reads runs"; \
	if [ $$status -eq 1 ] && [ $$banks -gt 0 ] && [ $$reads -gt 0 ]; then \
		echo "check-memory-gates-case: PASS, both inexact gates were caught"; \
	else \
		echo "check-memory-gates-case: FAIL, an inexact gate was not caught"; exit 1; \
	fi

# layout picture with the memory clock gates and their buffers marked, and their list
.PHONY: lp-picture

lp-picture:
	python3 scripts/memory_gates.py $(FLOW_DIR)/final/oaken_ha.def > $(FLOW_DIR)/final/memory_gates.txt
	python3 scripts/mark_picture.py --picture $(FLOW_DIR)/final/oaken_ha.png --report $(FLOW_DIR)/final/memory_gates.txt \
		--die $(FLOW_DIE_UM) --out $(FLOW_DIR)/final/oaken_ha_gates.png

# The part's pins are those of the release layout, which is built first where it is missing.
ifneq ($(filter lp lp-control,$(GRADE)),)
$(FLOW_PIN_DEF):
	$(MAKE) final GRADE=
endif

# release 1.1's power over the bench's rate window, the baseline of the part's figure over that window
.PHONY: power-window-baseline

power-window-baseline:
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/oaken_ha_eco1_window.toml --only power -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/oaken_ha-eco1-window
