# synthesis and layout of the metal-only change of release 1.5.1

.PHONY: metal-layout metal-gds

# The stage stops unless the base is release 1.5 as released. The nets that the change joins are found by
# their function in the base's netlist, and the mapping and routing run in one session.
metal-layout: $(METAL_LAYOUT)/oaken_ha.odb

$(METAL_LAYOUT)/oaken_ha.odb: FORCE
	$(call check_fingerprint,$(METAL_BASE))
	@set -e; \
	mkdir -p $(METAL_LAYOUT); \
	sum=$$( { cat $(FLOW_LATE) flow/metal_full_seen.tcl scripts/eco_nets.py metal/nets.toml $(SPARES_FINGERPRINT); \
		echo "$(FLOW_SETTINGS)"; } | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(METAL_LAYOUT)/inputs.sha256 2>/dev/null)" ]; then \
		echo "metal: layout is up to date"; \
	else \
		echo "metal: layout"; \
		rm -f $(METAL_LAYOUT)/inputs.sha256; \
		python3 scripts/eco_nets.py --netlist $(METAL_BASE)/oaken_ha.v --def $(METAL_BASE)/oaken_ha.def \
			--liberty $(wildcard $(FLOW_KIT)/lib/*_SS_nldm_*.lib) --signals metal/nets.toml \
			--near u_control.u_register_file.cpl_drop_q --out $(METAL_LAYOUT)/nets.tsv; \
		if ! KIT_DIR=$(FLOW_KIT) SDC_FILE=$(FLOW_SDC) OUT_DIR=$(METAL_LAYOUT) RCX_RULES=$(FLOW_RCX) \
			IN_DB=$(METAL_BASE)/oaken_ha.odb NETS_FILE=$(METAL_LAYOUT)/nets.tsv \
			taskset -c $(PNR_CPUS) $(PNR) -exit flow/metal_full_seen.tcl >$(METAL_LAYOUT)/metal.log 2>&1; then \
			tail -n 20 $(METAL_LAYOUT)/metal.log; \
			echo "metal: layout failed, see $(METAL_LAYOUT)/metal.log"; \
			exit 1; \
		fi; \
		grep -E '^cluster|^cells used|^nets changed|^routing' $(METAL_LAYOUT)/mapping.txt; \
		echo "$$sum" >$(METAL_LAYOUT)/inputs.sha256; \
	fi

metal-gds: $(METAL_LAYOUT)/oaken_ha.gds

$(METAL_LAYOUT)/oaken_ha.gds: $(METAL_LAYOUT)/oaken_ha.odb FORCE
	@set -e; \
	sum=$$(cat scripts/gds_merge.py $(FLOW_PLATFORM)/KLayout/asap7.lyt $(FLOW_GDS_CELLS) $(METAL_LAYOUT)/inputs.sha256 | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(METAL_LAYOUT)/gds.sha256 2>/dev/null)" ]; then \
		echo "metal: gds is up to date"; \
	else \
		echo "metal: gds"; \
		rm -f $@ $(METAL_LAYOUT)/gds.sha256; \
		$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(METAL_LAYOUT)/oaken_ha.def --top oaken_ha \
			--tech $(FLOW_PLATFORM)/KLayout/asap7.lyt --lef $(FLOW_GDS_LEF) --gds $(FLOW_GDS_CELLS) \
			--allow-empty 'fake.*' --out $@ >$(METAL_LAYOUT)/gds.log 2>&1 || { cat $(METAL_LAYOUT)/gds.log; exit 1; }; \
		tail -n 1 $(METAL_LAYOUT)/gds.log; \
		echo "$$sum" >$(METAL_LAYOUT)/gds.sha256; \
	fi
