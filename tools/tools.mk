# command lines
THREADS ?= 8
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads $(THREADS)
SIM := poppy
EQCHECK := eqcheck

# design
# the list count is the default of the design's own top module, read from the top among its sources: the
# checkout's for the 900 MHz part, the patched copy for a part built from patched sources
NUM_LISTS ?= $(shell sed -n 's/^ *parameter int NUM_LISTS = \([0-9]*\).*/\1/p' $(filter %/oaken_ha.sv,$(RTL_FILES)))
KIT_DIR ?= build/kit
# The design description and the folders follow the grade (Makefile): design.json and build/ for the 900 MHz
# part. The grade's description is made by a rule of its own, so its sources are read when a recipe runs.
DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SYNTH_NETLIST := $(SYNTH_DIR)/oaken_ha.v
PLACED_NETLIST := $(FLOW_DIR)/place/oaken_ha.placed.v
# The equivalence job reads the kit one folder up, so every grade runs beside build/kit.
EQ_DIR ?= build/eqcheck

.PHONY: synth equiv FORCE

# synthesis
# It runs again only when the content of its inputs changes, not their dates, so a build folder
# restored beside a fresh checkout is taken as it stands.
SYNTH_INPUTS = tools/synth.tcl constraints/func.sdc $(RTL_FILES) $(KIT_DIR)/files.txt

$(SYNTH_NETLIST): $(DESIGN_JSON) FORCE | $(KIT_DIR)/files.txt
	@test -n "$(RTL_FILES)" || { echo "synthesis: design.json names no sources"; exit 1; }
	@test -n "$(NUM_LISTS)" || { echo "synthesis: no NUM_LISTS default in the top among the sources"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@sum=$$( { cat $(SYNTH_INPUTS); echo "NUM_LISTS=$(NUM_LISTS) CORE_PERIOD_PS=$(CORE_PERIOD_PS) SYNTH_RESET_PIN_EARLY=$(SYNTH_RESET_PIN_EARLY)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(SYNTH_DIR)/inputs.sha256 2>/dev/null)" ]; then \
	    echo "synthesis: up to date"; exit 0; \
	fi; \
	echo "synthesis: NUM_LISTS=$(NUM_LISTS), clk_core $(CORE_PERIOD_PS) ps"; \
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $(SYNTH_DIR)/inputs.sha256 $@; \
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(NUM_LISTS) constraints/func.sdc $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }; \
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true; \
	python3 scripts/count_cells.py $@ --max-slvt-pct 35 > $(SYNTH_DIR)/reports/counts.txt \
	    || { cat $(SYNTH_DIR)/reports/counts.txt; rm -f $@; exit 1; }; \
	tail -5 $(SYNTH_DIR)/reports/counts.txt; \
	echo "$(NUM_LISTS)" > $(SYNTH_DIR)/num_lists; \
	echo "$$sum" > $(SYNTH_DIR)/inputs.sha256

synth: $(SYNTH_NETLIST)

# equivalence of the last netlist of the flow with the RTL
# The checker refuses paths through a link and inputs in its own folder, so it runs in
# the real folder with its inputs in in/. The scan outputs are taken off both designs,
# and scan_en is held low, since scan is not in the RTL.
EQ_NETLIST = $(firstword $(wildcard $(PLACED_NETLIST)) $(SYNTH_NETLIST))
EQ_LIBS = $(shell sed -n "s|^  - '\.\./kit/lib/\(.*\)'|$(KIT_DIR)/lib/\1|p" tools/eqcheck.yaml)

equiv: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	$(SYNTH) ref --top oaken_ha -G NUM_LISTS=$$(cat $(SYNTH_DIR)/num_lists) $(addprefix --lib ,$(EQ_LIBS)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQ_DIR)/out/ref.log 2>&1 || { cat $(EQ_DIR)/out/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(EQ_NETLIST) oaken_ha $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cp tools/eqcheck.yaml $(EQ_DIR)/job.yaml
	@echo "eqcheck: $(EQ_NETLIST) against the RTL at NUM_LISTS=$$(cat $(SYNTH_DIR)/num_lists)"
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > out/run.txt 2>&1; \
	    status=$$?; grep -E 'Verdict|error' out/run.txt; exit $$status

# simulation for the project checks, {files} a file list and {top} the top module
SIM_RUN := $(SIM) sim --timescale 1ns/1ps -f {files} --top {top}
# a netlist with the platform's cell models, timing blocks left out
SIM_RUN_GATES := $(SIM) sim --timescale 1ns/1ps -nospecify -f {files} --top {top}
# the RTL testbench from a random start state of the design, {start} the state's seed and {dut} its module
SIM_RUN_START := $(SIM) sim --timescale 1ns/1ps -f {files} --top {top} --two-state=random:{start} --two-state-module {dut}
