# command lines
THREADS ?= 8
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads $(THREADS)
SIM := poppy
EQCHECK := eqcheck

# design
# the list count is the RTL's own default, read from the top module
NUM_LISTS ?= $(shell sed -n 's/^ *parameter int NUM_LISTS = \([0-9]*\).*/\1/p' rtl/oaken_ha.sv)
KIT_DIR ?= build/kit
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_NETLIST := build/synth/oaken_ha.v
PLACED_NETLIST := build/flow/place/oaken_ha.placed.v

.PHONY: synth equiv FORCE

# synthesis
# It runs again only when the content of its inputs changes, not their dates, so a build folder
# restored beside a fresh checkout is taken as it stands.
SYNTH_INPUTS = tools/synth.tcl constraints/func.sdc $(RTL_FILES) $(KIT_DIR)/files.txt

$(SYNTH_NETLIST): FORCE | $(KIT_DIR)/files.txt
	@test -n "$(RTL_FILES)" || { echo "synthesis: design.json names no sources"; exit 1; }
	@mkdir -p build/synth
	@sum=$$( { cat $(SYNTH_INPUTS); echo "NUM_LISTS=$(NUM_LISTS)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat build/synth/inputs.sha256 2>/dev/null)" ]; then \
	    echo "synthesis: up to date"; exit 0; \
	fi; \
	echo "synthesis: NUM_LISTS=$(NUM_LISTS)"; \
	rm -rf build/synth/stages build/synth/reports build/synth/inputs.sha256 $@; \
	$(SYNTH) tools/synth.tcl build/synth $(NUM_LISTS) constraints/func.sdc $(RTL_FILES) \
	    > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; rm -f $@; exit 1; }; \
	grep -E 'FLOW-04[0-2]|PROOF-001' build/synth/synth.log || true; \
	python3 scripts/count_cells.py $@ --max-slvt-pct 35 > build/synth/reports/counts.txt \
	    || { cat build/synth/reports/counts.txt; rm -f $@; exit 1; }; \
	tail -5 build/synth/reports/counts.txt; \
	echo "$(NUM_LISTS)" > build/synth/num_lists; \
	echo "$$sum" > build/synth/inputs.sha256

synth: $(SYNTH_NETLIST)

# equivalence of the last netlist of the flow with the RTL
# The checker refuses paths through a link and inputs in its own folder, so it runs in
# the real folder with its inputs in in/. The scan outputs are taken off both designs,
# and scan_en is held low, since scan is not in the RTL.
EQ_NETLIST = $(firstword $(wildcard $(PLACED_NETLIST)) $(SYNTH_NETLIST))
EQ_LIBS = $(shell sed -n "s|^  - '\.\./kit/lib/\(.*\)'|$(KIT_DIR)/lib/\1|p" tools/eqcheck.yaml)

equiv: $(SYNTH_NETLIST)
	rm -rf build/eqcheck
	mkdir -p build/eqcheck/in build/eqcheck/out
	$(SYNTH) ref --top oaken_ha -G NUM_LISTS=$$(cat build/synth/num_lists) $(addprefix --lib ,$(EQ_LIBS)) \
	    --remove-port scan_out --findings build/eqcheck/in/ref.findings -o build/eqcheck/in/ref.v $(RTL_FILES) \
	    > build/eqcheck/out/ref.log 2>&1 || { cat build/eqcheck/out/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(EQ_NETLIST) oaken_ha build/eqcheck/in/net.v scan_out
	cp -r build/synth/stages build/eqcheck/in/stages
	cp tools/eqcheck.yaml build/eqcheck/job.yaml
	@echo "eqcheck: $(EQ_NETLIST) against the RTL at NUM_LISTS=$$(cat build/synth/num_lists)"
	cd "$$(realpath build/eqcheck)" && $(EQCHECK) --config job.yaml > out/run.txt 2>&1; \
	    status=$$?; grep -E 'Verdict|error' out/run.txt; exit $$status

# simulation for the project checks, {files} a file list and {top} the top module
SIM_RUN := $(SIM) sim --timescale 1ns/1ps -f {files} --top {top}
# a netlist with the platform's cell models, timing blocks left out
SIM_RUN_GATES := $(SIM) sim --timescale 1ns/1ps -nospecify -f {files} --top {top}
# the RTL testbench from a random start state of the design, {start} the state's seed and {dut} its module
SIM_RUN_START := $(SIM) sim --timescale 1ns/1ps -f {files} --top {top} --two-state=random:{start} --two-state-module {dut}
