# synthesis and layout of the ECO

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)
ECO_NETLIST = $(ECO_DIR)/synth/oaken_ha.v
ECO_LAYOUT = $(ECO_DIR)/layout

.PHONY: eco-synth eco-layout eco-gds eco-picture

# The patched RTL is synthesized as the frozen RTL was, for the equivalence of the ECO's netlist. The
# layout does not use this netlist.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DIR)/design.json FORCE | $(KIT_DIR)/files.txt
	@set -e; \
	sum=$$( { cat tools/synth.tcl constraints/func.sdc $(ECO_RTL_FILES) $(KIT_DIR)/files.txt; echo "NUM_LISTS=$(NUM_LISTS)"; } \
		| sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(ECO_DIR)/synth/inputs.sha256 2>/dev/null)" ]; then \
		echo "eco: synthesis is up to date"; \
	else \
		echo "eco: synthesis of the patched RTL"; \
		rm -rf $(ECO_DIR)/synth; \
		mkdir -p $(ECO_DIR)/synth; \
		$(SYNTH) tools/synth.tcl $(ECO_DIR)/synth $(NUM_LISTS) constraints/func.sdc $(ECO_RTL_FILES) \
			> $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; rm -f $@; exit 1; }; \
		echo "$$sum" > $(ECO_DIR)/synth/inputs.sha256; \
	fi

# The ECO stage opens the frozen layout's final database and writes its own.
eco-layout: $(ECO_LAYOUT)/oaken_ha.odb

$(ECO_LAYOUT)/oaken_ha.odb: $(FLOW_DIR)/final/oaken_ha.odb FORCE
	@set -e; \
	mkdir -p $(ECO_LAYOUT); \
	sum=$$( { cat $(FLOW_LATE) flow/eco_strict.tcl $(FLOW_DIR)/final/inputs.sha256 $(FLOW_DIR)/cts/scan_chains.tsv; \
		echo "$(FLOW_SETTINGS)"; } | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(ECO_LAYOUT)/inputs.sha256 2>/dev/null)" ]; then \
		echo "eco: layout is up to date"; \
	else \
		echo "eco: layout"; \
		rm -f $(ECO_LAYOUT)/inputs.sha256; \
		if ! KIT_DIR=$(FLOW_KIT) SDC_FILE=$(FLOW_SDC) OUT_DIR=$(ECO_LAYOUT) RCX_RULES=$(FLOW_RCX) \
			IN_DB=$(FLOW_DIR)/final/oaken_ha.odb SCAN_CHAINS=$(FLOW_DIR)/cts/scan_chains.tsv \
			taskset -c $(PNR_CPUS) $(PNR) -exit flow/eco_strict.tcl >$(ECO_LAYOUT)/eco.log 2>&1; then \
			tail -n 20 $(ECO_LAYOUT)/eco.log; \
			echo "eco: layout failed, see $(ECO_LAYOUT)/eco.log"; \
			exit 1; \
		fi; \
		cat $(ECO_LAYOUT)/reports/eco.txt; \
		echo "$$sum" >$(ECO_LAYOUT)/inputs.sha256; \
	fi

eco-gds: $(ECO_LAYOUT)/oaken_ha.gds

$(ECO_LAYOUT)/oaken_ha.gds: $(ECO_LAYOUT)/oaken_ha.odb FORCE
	@set -e; \
	sum=$$(cat scripts/gds_merge.py $(FLOW_PLATFORM)/KLayout/asap7.lyt $(FLOW_GDS_CELLS) $(ECO_LAYOUT)/inputs.sha256 | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(ECO_LAYOUT)/gds.sha256 2>/dev/null)" ]; then \
		echo "eco: gds is up to date"; \
	else \
		echo "eco: gds"; \
		rm -f $@ $(ECO_LAYOUT)/gds.sha256; \
		$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(ECO_LAYOUT)/oaken_ha.def --top oaken_ha \
			--tech $(FLOW_PLATFORM)/KLayout/asap7.lyt --lef $(FLOW_GDS_LEF) --gds $(FLOW_GDS_CELLS) \
			--allow-empty 'fake.*' --out $@ >$(ECO_LAYOUT)/gds.log 2>&1 || { cat $(ECO_LAYOUT)/gds.log; exit 1; }; \
		tail -n 1 $(ECO_LAYOUT)/gds.log; \
		echo "$$sum" >$(ECO_LAYOUT)/gds.sha256; \
	fi
