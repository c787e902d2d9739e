# hand-off views: committed copies, their checks and the macro map

HANDOFF_DIR ?= build/handoff
HANDOFF_CHECKS_DIR ?= $(CHECKS_DIR)/handoff
HANDOFF_CHECK_CPUS ?= $(or $(CHECK_CPUS),11-14)
HANDOFF_CHECK_CORNERS ?= SS TT FF
HANDOFF_KIT ?= build/kit
HANDOFF_STA ?= $(or $(STA_RUN),openroad -no_init -no_splash -exit)
VIEWS_DIR ?= views

# The LEF abstract and the timing models are committed. A view over 10 MB is refused.
VIEWS_COMMITTED ?= lef/oaken_ha.lef lib/oaken_ha_ss.lib lib/oaken_ha_tt.lib lib/oaken_ha_ff.lib
VIEWS_LIMIT_BYTES ?= 10000000

HANDOFF_VIEW_FILES = gds/oaken_ha.gds lef/oaken_ha.lef def/oaken_ha.def verilog/oaken_ha.v verilog/oaken_ha_physical.v \
	$(foreach corner,ss tt ff,lib/oaken_ha_$(corner).lib spef/oaken_ha_$(corner).spef) \
	$(foreach mode,func shift,sdc/source/$(mode).sdc $(foreach corner,ss tt ff,sdc/$(mode)_$(corner).sdc))

.PHONY: handoff-views handoff-checks handoff-checks-cases macro-map check-handoff-lef check-handoff-lef-case \
	check-handoff-top check-handoff-top-case check-handoff-liberty check-handoff-liberty-case check-withdrawn-handoff \
	check-withdrawn-handoff-case

# committed copies of the views
handoff-views:
	@mkdir -p $(VIEWS_DIR)
	@set -e; for view in $(VIEWS_COMMITTED); do \
	    size=$$(stat -c %s $(HANDOFF_DIR)/$$view); \
	    if [ $$size -gt $(VIEWS_LIMIT_BYTES) ]; then \
	        echo "handoff-views: $$view is $$size bytes, over $(VIEWS_LIMIT_BYTES), and is not committed"; exit 1; \
	    fi; \
	    cp $(HANDOFF_DIR)/$$view $(VIEWS_DIR)/$$(basename $$view); \
	    echo "handoff-views: $(VIEWS_DIR)/$$(basename $$view), $$size bytes"; \
	done

handoff-checks:
	@failed=""; \
	for check in check-handoff-lef check-handoff-top check-handoff-liberty check-withdrawn-handoff; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-checks: FAIL$$failed"; exit 1; fi; \
	echo "handoff-checks: PASS"

handoff-checks-cases:
	@failed=""; \
	for check in check-handoff-lef-case check-handoff-top-case check-handoff-liberty-case check-withdrawn-handoff-case; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-checks-cases: FAIL$$failed"; exit 1; fi; \
	echo "handoff-checks-cases: PASS"

# LEF abstract against the final DEF
HANDOFF_TECH_LEF = $(firstword $(wildcard $(HANDOFF_KIT)/lef/asap7_tech_*.lef))

check-handoff-lef:
	@python3 scripts/check_lef.py --lef $(HANDOFF_DIR)/lef/oaken_ha.lef --def $(HANDOFF_DIR)/def/oaken_ha.def \
	    --tech-lef $(HANDOFF_TECH_LEF)

# The check must fail on a copy of the abstract with ing_valid moved from the south edge to the north.
check-handoff-lef-case:
	@mkdir -p $(HANDOFF_CHECKS_DIR)
	@sed -f tests/cases/lef_pin_moved.sed $(HANDOFF_DIR)/lef/oaken_ha.lef > $(HANDOFF_CHECKS_DIR)/pin_moved.lef
	@if cmp -s $(HANDOFF_DIR)/lef/oaken_ha.lef $(HANDOFF_CHECKS_DIR)/pin_moved.lef; then \
	    echo "check-handoff-lef-case: FAIL, the case changed nothing"; exit 1; \
	fi
	@python3 scripts/check_lef.py --lef $(HANDOFF_CHECKS_DIR)/pin_moved.lef --def $(HANDOFF_DIR)/def/oaken_ha.def \
	    --tech-lef $(HANDOFF_TECH_LEF) > $(HANDOFF_CHECKS_DIR)/pin_moved.txt; status=$$?; cat $(HANDOFF_CHECKS_DIR)/pin_moved.txt; \
	if [ $$status -eq 1 ] && grep -q 'pin ing_valid: LEF M5 .* north; DEF M5 .* south' $(HANDOFF_CHECKS_DIR)/pin_moved.txt; then \
	    echo "check-handoff-lef-case: PASS, the moved pin was caught"; \
	else \
	    echo "check-handoff-lef-case: FAIL, the moved pin was not caught"; exit 1; \
	fi

# routed top of the abstract
# The top holds the block and a port facing each signal pin, joined to it by a net, and is routed on M2 to
# M7. HANDOFF_TOP_LEF may name the committed abstract, which needs no layout.
HANDOFF_TOP_LEF ?= $(HANDOFF_DIR)/lef/oaken_ha.lef
HANDOFF_TOP_CHECK = python3 scripts/check_top_route.py --tech-lef $(HANDOFF_TECH_LEF)

check-handoff-top: kit
	$(call route_top,$(HANDOFF_TOP_LEF),$(HANDOFF_CHECKS_DIR)/top)
	@$(HANDOFF_TOP_CHECK) --lef $(HANDOFF_TOP_LEF) --def $(HANDOFF_CHECKS_DIR)/top/oaken_ha_top.def \
	    --results $(HANDOFF_CHECKS_DIR)/top

# The check must fail on the abstract with M1 to M7 obstructed over the whole die, as release 1.0 wrote it.
check-handoff-top-case: kit
	@mkdir -p $(HANDOFF_CHECKS_DIR)/top_case
	@python3 tests/cases/lef_whole_die.py $(HANDOFF_TOP_LEF) $(HANDOFF_CHECKS_DIR)/top_case/whole_die.lef
	$(call route_top,$(HANDOFF_CHECKS_DIR)/top_case/whole_die.lef,$(HANDOFF_CHECKS_DIR)/top_case)
	@$(HANDOFF_TOP_CHECK) --lef $(HANDOFF_CHECKS_DIR)/top_case/whole_die.lef \
	    --def $(HANDOFF_CHECKS_DIR)/top_case/oaken_ha_top.def --results $(HANDOFF_CHECKS_DIR)/top_case \
	    > $(HANDOFF_CHECKS_DIR)/top_case.txt; status=$$?; head -n 4 $(HANDOFF_CHECKS_DIR)/top_case.txt; \
	tail -n 1 $(HANDOFF_CHECKS_DIR)/top_case.txt; \
	if [ $$status -eq 1 ] && grep -q "overlaps the block's obstruction\|comes within spacing of the block's obstruction" \
	    $(HANDOFF_CHECKS_DIR)/top_case.txt; then \
	    echo "check-handoff-top-case: PASS, the wires into the closed pins were caught"; \
	else \
	    echo "check-handoff-top-case: FAIL, the closed pins were not caught"; exit 1; \
	fi

# timing model against the flat routed block, one boundary path of each port group
# The limit of 5 ps is reasoned in views/README.rst.
HANDOFF_LIBERTY_CHECK = taskset -c $(HANDOFF_CHECK_CPUS) python3 scripts/check_liberty.py --lib-dir $(HANDOFF_DIR)/lib \
	--lef $(HANDOFF_DIR)/lef/oaken_ha.lef --spef-dir $(HANDOFF_DIR)/spef --netlist $(HANDOFF_DIR)/verilog/oaken_ha.v \
	--sdc constraints/func.sdc --kit $(HANDOFF_KIT) --sta '$(HANDOFF_STA)' --threads 4 --tolerance-ps 5

check-handoff-liberty:
	@$(HANDOFF_LIBERTY_CHECK) --corners $(HANDOFF_CHECK_CORNERS) --out $(HANDOFF_CHECKS_DIR)/liberty

# The check must fail on a copy of the SS model whose late clock-to-output arc of cpl_ready is 30 ps slower.
check-handoff-liberty-case:
	@mkdir -p $(HANDOFF_CHECKS_DIR)/liberty_case
	@python3 tests/cases/liberty_arc_late.py $(HANDOFF_DIR)/lib/oaken_ha_ss.lib $(HANDOFF_CHECKS_DIR)/liberty_case/oaken_ha_ss.lib
	@$(HANDOFF_LIBERTY_CHECK) --corners SS --lib SS=$(HANDOFF_CHECKS_DIR)/liberty_case/oaken_ha_ss.lib \
	    --out $(HANDOFF_CHECKS_DIR)/liberty_case > $(HANDOFF_CHECKS_DIR)/liberty_case.txt; status=$$?; \
	grep 'handoff_liberty' $(HANDOFF_CHECKS_DIR)/liberty_case.txt; \
	if [ $$status -eq 1 ] && grep -q 'SS completion out max at cpl_ready' $(HANDOFF_CHECKS_DIR)/liberty_case.txt; then \
	    echo "check-handoff-liberty-case: PASS, the slower arc was caught"; \
	else \
	    echo "check-handoff-liberty-case: FAIL, the slower arc was not caught"; exit 1; \
	fi

# withdrawn memory in every hand-off view and the library set
check-withdrawn-handoff:
	@python3 scripts/check_withdrawn.py $(HANDOFF_KIT) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEW_FILES)) \
	    $(wildcard $(VIEWS_DIR)/*.lef $(VIEWS_DIR)/*.lib)

# The check must fail on a copy of the physical netlist whose first buffer macro is the withdrawn one.
check-withdrawn-handoff-case:
	@mkdir -p $(HANDOFF_CHECKS_DIR)
	@sed -f tests/cases/withdrawn_handoff.sed $(HANDOFF_DIR)/verilog/oaken_ha_physical.v > $(HANDOFF_CHECKS_DIR)/withdrawn.v
	@python3 scripts/check_withdrawn.py $(HANDOFF_KIT) $(HANDOFF_CHECKS_DIR)/withdrawn.v > $(HANDOFF_CHECKS_DIR)/withdrawn.txt; \
	status=$$?; cat $(HANDOFF_CHECKS_DIR)/withdrawn.txt; \
	if [ $$status -eq 1 ] && grep -q 'withdrawn shape: .*fakeram_256x64' $(HANDOFF_CHECKS_DIR)/withdrawn.txt; then \
	    echo "check-withdrawn-handoff-case: PASS, the withdrawn macro was caught"; \
	else \
	    echo "check-withdrawn-handoff-case: FAIL, the withdrawn macro was not caught"; exit 1; \
	fi

# macro map of the final layout
MACRO_MAP_DEF ?= $(FLOW_DIR)/final/oaken_ha.def
MACRO_MAP_OUT ?= doc/macro_map.rst

macro-map:
	python3 scripts/macro_map.py --def $(MACRO_MAP_DEF) --lef $(wildcard $(HANDOFF_KIT)/lef/*.lef) --out $(MACRO_MAP_OUT)
