# layout flow, from the synthesized netlist to a legal placement

THREADS ?= 8
PNR ?= laypnr -no_init -no_splash -threads $(THREADS)
OPENROAD ?= openroad
PYTHON ?= python3
# Runs are pinned to their cores and repeat exactly at a fixed thread count.
PNR_CPUS ?= 0-$(shell echo $$(($(THREADS) - 1)))

FLOW_DIR ?= build/flow
FLOW_KIT ?= build/kit
FLOW_NETLIST ?= build/synth/oaken_ha.v
FLOW_SDC ?= constraints/func.sdc

FLOW_KIT_FILES = $(sort $(wildcard $(FLOW_KIT)/lef/*.lef $(FLOW_KIT)/lib/*_SS_*.lib $(FLOW_KIT)/lib/fake*.lib))
FLOW_SETTINGS = threads=$(THREADS)

# A stage runs again only when the content of what it reads changes: its scripts, the netlist,
# constraints and kit, its settings, and the input record of the stage before it. Dates are not
# compared, so a build folder restored beside a fresh checkout is taken as it stands.
# $(1) stage, $(2) files read, $(3) script, $(4) database read
define flow_stage
	@set -e; \
	mkdir -p $(FLOW_DIR)/$(1); \
	sum=$$( { cat $(2); echo "$(FLOW_SETTINGS)"; } | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_DIR)/$(1)/oaken_ha.odb ] && [ "$$sum" = "$$(cat $(FLOW_DIR)/$(1)/inputs.sha256 2>/dev/null)" ]; then \
		echo "flow: $(1) is up to date"; \
	else \
		echo "flow: $(1)"; \
		rm -f $(FLOW_DIR)/$(1)/inputs.sha256; \
		if ! KIT_DIR=$(FLOW_KIT) NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) OUT_DIR=$(FLOW_DIR)/$(1) \
			$(if $(4),IN_DB=$(4)) taskset -c $(PNR_CPUS) $(PNR) -exit $(3) \
			>$(FLOW_DIR)/$(1)/$(1).log 2>&1; then \
			tail -n 20 $(FLOW_DIR)/$(1)/$(1).log; \
			echo "flow: $(1) failed, see $(FLOW_DIR)/$(1)/$(1).log"; \
			exit 1; \
		fi; \
		echo "$$sum" >$(FLOW_DIR)/$(1)/inputs.sha256; \
	fi
endef

.PHONY: place flow-floorplan flow-swap flow-global flow-stitch flow-place flow-picture check-placed check-placed-case FORCE

place: flow-place flow-picture

flow-floorplan: $(FLOW_DIR)/floorplan/oaken_ha.odb
flow-swap: $(FLOW_DIR)/swap/oaken_ha.odb
flow-global: $(FLOW_DIR)/global/oaken_ha.odb
flow-stitch: $(FLOW_DIR)/stitch/oaken_ha.odb
flow-place: $(FLOW_DIR)/place/oaken_ha.odb
flow-picture: $(FLOW_DIR)/place/oaken_ha.png

$(FLOW_DIR)/floorplan/oaken_ha.odb: FORCE | $(FLOW_NETLIST) $(FLOW_KIT)/files.txt
	$(call flow_stage,floorplan,flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl \
		$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_KIT_FILES),flow/floorplan.tcl,)

$(FLOW_DIR)/swap/oaken_ha.odb: $(FLOW_DIR)/floorplan/oaken_ha.odb FORCE
	$(call flow_stage,swap,flow/setup.tcl flow/scan_swap.tcl $(FLOW_DIR)/floorplan/inputs.sha256,flow/scan_swap.tcl,$<)

$(FLOW_DIR)/global/oaken_ha.odb: $(FLOW_DIR)/swap/oaken_ha.odb FORCE
	$(call flow_stage,global,flow/setup.tcl flow/place.tcl $(FLOW_DIR)/swap/inputs.sha256,flow/place.tcl,$<)

$(FLOW_DIR)/stitch/oaken_ha.odb: $(FLOW_DIR)/global/oaken_ha.odb FORCE
	$(call flow_stage,stitch,flow/setup.tcl flow/scan_stitch.tcl $(FLOW_DIR)/global/inputs.sha256,flow/scan_stitch.tcl,$<)

$(FLOW_DIR)/place/oaken_ha.odb: $(FLOW_DIR)/stitch/oaken_ha.odb FORCE
	$(call flow_stage,place,flow/setup.tcl flow/detail_place.tcl $(FLOW_DIR)/stitch/inputs.sha256,flow/detail_place.tcl,$<)

# layout picture, by OpenROAD's viewer, since the placer draws none
$(FLOW_DIR)/place/oaken_ha.png: $(FLOW_DIR)/place/oaken_ha.odb FORCE
	@set -e; \
	sum=$$(cat flow/picture.tcl $(FLOW_DIR)/place/inputs.sha256 | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(FLOW_DIR)/place/picture.sha256 2>/dev/null)" ]; then \
		echo "flow: picture is up to date"; \
	else \
		echo "flow: picture"; \
		KIT_DIR=$(FLOW_KIT) DEF_FILE=$(FLOW_DIR)/place/oaken_ha.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
			taskset -c $(PNR_CPUS) $(OPENROAD) -no_splash -exit flow/picture.tcl >$(FLOW_DIR)/place/picture.log 2>&1; \
		test -s $@; \
		echo "$$sum" >$(FLOW_DIR)/place/picture.sha256; \
	fi

# floorplan and scan targets on the placed layout
CHECK_PLACED = $(PYTHON) scripts/check_placed.py --lef $(wildcard $(FLOW_KIT)/lef/*.lef) --flow $(wildcard flow/*.tcl)

check-placed: $(FLOW_DIR)/place/oaken_ha.odb
	$(CHECK_PLACED) --def $(FLOW_DIR)/place/oaken_ha.def

# The check must fail on the placed layout with one bank 1 macro flipped.
check-placed-case: $(FLOW_DIR)/place/oaken_ha.odb
	@sed -f tests/cases/placed_bank1_flipped.sed $(FLOW_DIR)/place/oaken_ha.def >$(FLOW_DIR)/place/flipped.def
	@if cmp -s $(FLOW_DIR)/place/oaken_ha.def $(FLOW_DIR)/place/flipped.def; then \
		echo "check-placed-case: FAIL, the case changed nothing"; exit 1; \
	fi
	@if $(CHECK_PLACED) --def $(FLOW_DIR)/place/flipped.def | grep 'FAIL macros'; then \
		echo "check-placed-case: PASS, the flipped macro was caught"; \
	else \
		echo "check-placed-case: FAIL, the flipped macro passed"; exit 1; \
	fi

FORCE:
