# layout flow, from the synthesized netlist to a legal placement

THREADS ?= 8
PNR ?= laypnr -no_init -no_splash -threads $(THREADS)
OPENROAD ?= openroad
PYTHON ?= python3
# Runs are pinned to their cores and repeat exactly at a fixed thread count, also on fewer cores.
PNR_CPUS ?= $(call first_cpus,$(THREADS))

FLOW_DIR ?= build/flow
FLOW_KIT ?= build/kit
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
# signal pins taken from a released layout's DEF, for a grade that takes its slot; empty for the 900 MHz part
FLOW_PIN_DEF ?=

FLOW_KIT_FILES = $(sort $(wildcard $(FLOW_KIT)/lef/*.lef $(FLOW_KIT)/lib/*_SS_*.lib $(FLOW_KIT)/lib/fake*.lib))
FLOW_FAST_FILES = $(sort $(wildcard $(FLOW_KIT)/lib/*_FF_*.lib))
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_RCX ?= $(FLOW_PLATFORM)/rcx_patterns.rules
# die width and height in um, set by the build for each part (Makefile)
ifeq ($(strip $(FLOW_DIE_UM)),)
$(error FLOW_DIE_UM, the die's width and height, is not set)
endif
# longest wire in um that a functional input may drive before it takes a buffer beside its pin; empty for none
FLOW_PORT_WIRE_MAX_UM ?=
FLOW_SETTINGS = threads=$(THREADS) clk_core=$(CORE_PERIOD_PS) die=$(FLOW_DIE_UM) port_wire=$(FLOW_PORT_WIRE_MAX_UM)
# cell of those buffers; empty for BUFx4_ASAP7_75t_L
FLOW_PORT_WIRE_BUFFER ?=
ifneq ($(FLOW_PORT_WIRE_BUFFER),)
FLOW_SETTINGS += port_wire_buffer=$(FLOW_PORT_WIRE_BUFFER)
endif
# spare cells after global placement, for a part that has them; empty for none
FLOW_SPARES ?=
ifneq ($(FLOW_SPARES),)
FLOW_SETTINGS += spares=$(FLOW_SPARES)
endif
FLOW_BEFORE_STITCH = $(if $(FLOW_SPARES),spares,global)
# buffer cell that clocks the buffers' read registers after the tree, for a part that has one; empty for none
FLOW_READ_CLOCK_BUFFER ?=
ifneq ($(FLOW_READ_CLOCK_BUFFER),)
FLOW_SETTINGS += read_clock=$(FLOW_READ_CLOCK_BUFFER)
endif
# the tree stage's fixes of the derivative's revision, each empty for off: the slew limit on the clock-gate
# enables in ps, the successor gates joined to their head gates' clock nets, the memory gates' lead read
# against the registers that launch into their macros (launch), and the second pass-through stage balanced
# to the output budget's reference
FLOW_ENABLE_SLEW_PS ?=
FLOW_SUCCESSOR_JOIN ?=
FLOW_MEMORY_LEAD_FROM ?=
FLOW_PASSTHROUGH_BALANCE ?=
ifneq ($(FLOW_ENABLE_SLEW_PS),)
FLOW_SETTINGS += enable_slew=$(FLOW_ENABLE_SLEW_PS)
endif
ifneq ($(FLOW_SUCCESSOR_JOIN),)
FLOW_SETTINGS += successor_join=$(FLOW_SUCCESSOR_JOIN)
endif
ifneq ($(FLOW_MEMORY_LEAD_FROM),)
FLOW_SETTINGS += memory_lead=$(FLOW_MEMORY_LEAD_FROM)
endif
ifneq ($(FLOW_PASSTHROUGH_BALANCE),)
FLOW_SETTINGS += passthrough_balance=$(FLOW_PASSTHROUGH_BALANCE)
endif
# the port budgets read again on the wires before each repair of the tree and route stages, and the first
# pass-through stage clocked one buffer earlier, each empty for off
FLOW_PORT_REFERENCE_WIRES ?=
FLOW_PASSTHROUGH_LEAD ?=
ifneq ($(FLOW_PORT_REFERENCE_WIRES),)
FLOW_SETTINGS += port_reference_wires=$(FLOW_PORT_REFERENCE_WIRES)
endif
ifneq ($(FLOW_PASSTHROUGH_LEAD),)
FLOW_SETTINGS += passthrough_lead=$(FLOW_PASSTHROUGH_LEAD)
endif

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
		if ! KIT_DIR=$(FLOW_KIT) NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) OUT_DIR=$(FLOW_DIR)/$(1) RCX_RULES=$(FLOW_RCX) \
			PIN_DEF=$(FLOW_PIN_DEF) DIE_UM="$(FLOW_DIE_UM)" PORT_WIRE_MAX_UM=$(FLOW_PORT_WIRE_MAX_UM) \
			PORT_WIRE_BUFFER=$(FLOW_PORT_WIRE_BUFFER) \
			READ_CLOCK_BUFFER=$(FLOW_READ_CLOCK_BUFFER) ENABLE_SLEW_PS=$(FLOW_ENABLE_SLEW_PS) \
			SUCCESSOR_JOIN=$(FLOW_SUCCESSOR_JOIN) MEMORY_LEAD_FROM=$(FLOW_MEMORY_LEAD_FROM) \
			PASSTHROUGH_BALANCE=$(FLOW_PASSTHROUGH_BALANCE) PORT_REFERENCE_WIRES=$(FLOW_PORT_REFERENCE_WIRES) \
			PASSTHROUGH_LEAD=$(FLOW_PASSTHROUGH_LEAD) \
			$(if $(4),IN_DB=$(4)) taskset -c $(PNR_CPUS) $(PNR) -exit $(3) \
			>$(FLOW_DIR)/$(1)/$(1).log 2>&1; then \
			tail -n 20 $(FLOW_DIR)/$(1)/$(1).log; \
			echo "flow: $(1) failed, see $(FLOW_DIR)/$(1)/$(1).log"; \
			exit 1; \
		fi; \
		echo "$$sum" >$(FLOW_DIR)/$(1)/inputs.sha256; \
	fi
endef

.PHONY: place cts route final gds flow-cts flow-route flow-final flow-final-picture flow-floorplan flow-swap flow-global flow-stitch flow-place flow-picture check-placed check-placed-case FORCE

place: flow-place flow-picture

flow-floorplan: $(FLOW_DIR)/floorplan/oaken_ha.odb
flow-swap: $(FLOW_DIR)/swap/oaken_ha.odb
flow-global: $(FLOW_DIR)/global/oaken_ha.odb
flow-stitch: $(FLOW_DIR)/stitch/oaken_ha.odb
flow-place: $(FLOW_DIR)/place/oaken_ha.odb
flow-picture: $(FLOW_DIR)/place/oaken_ha.png

$(FLOW_DIR)/floorplan/oaken_ha.odb: FORCE | $(FLOW_NETLIST) $(FLOW_KIT)/files.txt $(FLOW_PIN_DEF)
	$(call flow_stage,floorplan,flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl \
		$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_KIT_FILES) $(FLOW_PIN_DEF),flow/floorplan.tcl,)

$(FLOW_DIR)/swap/oaken_ha.odb: $(FLOW_DIR)/floorplan/oaken_ha.odb FORCE
	$(call flow_stage,swap,flow/setup.tcl flow/scan_swap.tcl $(FLOW_DIR)/floorplan/inputs.sha256,flow/scan_swap.tcl,$<)

$(FLOW_DIR)/global/oaken_ha.odb: $(FLOW_DIR)/swap/oaken_ha.odb FORCE
	$(call flow_stage,global,flow/setup.tcl flow/place.tcl flow/memory_clocks.tcl $(FLOW_DIR)/swap/inputs.sha256,flow/place.tcl,$<)

$(FLOW_DIR)/spares/oaken_ha.odb: $(FLOW_DIR)/global/oaken_ha.odb FORCE
	$(call flow_stage,spares,flow/setup.tcl flow/spares.tcl $(FLOW_DIR)/global/inputs.sha256,flow/spares.tcl,$<)

$(FLOW_DIR)/stitch/oaken_ha.odb: $(FLOW_DIR)/$(FLOW_BEFORE_STITCH)/oaken_ha.odb FORCE
	$(call flow_stage,stitch,flow/setup.tcl flow/scan_stitch.tcl $(FLOW_DIR)/$(FLOW_BEFORE_STITCH)/inputs.sha256,flow/scan_stitch.tcl,$<)

$(FLOW_DIR)/place/oaken_ha.odb: $(FLOW_DIR)/stitch/oaken_ha.odb FORCE
	$(call flow_stage,place,flow/setup.tcl flow/detail_place.tcl $(FLOW_DIR)/stitch/inputs.sha256,flow/detail_place.tcl,$<)

# layout picture, by OpenROAD's viewer, since the placer draws none
# $(1) stage, $(2) ROUTED_VIEW=1 for a routed layout
define flow_picture
	@set -e; \
	sum=$$(cat flow/picture.tcl $(FLOW_DIR)/$(1)/inputs.sha256 | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(FLOW_DIR)/$(1)/picture.sha256 2>/dev/null)" ]; then \
		echo "flow: $(1) picture is up to date"; \
	else \
		echo "flow: $(1) picture"; \
		$(2) KIT_DIR=$(FLOW_KIT) DEF_FILE=$(FLOW_DIR)/$(1)/oaken_ha.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
			taskset -c $(PNR_CPUS) $(OPENROAD) -no_splash -exit flow/picture.tcl >$(FLOW_DIR)/$(1)/picture.log 2>&1; \
		test -s $@; \
		echo "$$sum" >$(FLOW_DIR)/$(1)/picture.sha256; \
	fi
endef

$(FLOW_DIR)/place/oaken_ha.png: $(FLOW_DIR)/place/oaken_ha.odb FORCE
	$(call flow_picture,place)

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

# clock tree, routing and the final layout

cts: flow-cts
route: flow-route
final: flow-final gds flow-final-picture

flow-cts: $(FLOW_DIR)/cts/oaken_ha.odb
flow-route: $(FLOW_DIR)/route/oaken_ha.odb
flow-final: $(FLOW_DIR)/final/oaken_ha.odb
gds: $(FLOW_DIR)/final/oaken_ha.gds
flow-final-picture: $(FLOW_DIR)/final/oaken_ha.png

FLOW_LATE = flow/setup.tcl flow/timing.tcl $(FLOW_RCX) $(FLOW_FAST_FILES)

$(FLOW_DIR)/cts/oaken_ha.odb: $(FLOW_DIR)/place/oaken_ha.odb FORCE
	$(call flow_stage,cts,$(FLOW_LATE) flow/cts.tcl flow/scan_reorder.tcl flow/memory_clocks.tcl $(FLOW_DIR)/place/inputs.sha256,flow/cts.tcl,$<)

$(FLOW_DIR)/route/oaken_ha.odb: $(FLOW_DIR)/cts/oaken_ha.odb FORCE
	$(call flow_stage,route,$(FLOW_LATE) flow/route.tcl $(FLOW_DIR)/cts/inputs.sha256,flow/route.tcl,$<)

$(FLOW_DIR)/final/oaken_ha.odb: $(FLOW_DIR)/route/oaken_ha.odb FORCE
	$(call flow_stage,final,$(FLOW_LATE) flow/final.tcl $(FLOW_DIR)/route/inputs.sha256,flow/final.tcl,$<)

# GDS, by KLayout with the platform's layer map and the kit's cell layouts
# The memories have no layout in the kit and stay empty outlines.
FLOW_GDS_LEF = $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(filter-out %/asap7_tech_1x_201209.lef,$(sort $(wildcard $(FLOW_KIT)/lef/*.lef)))
FLOW_GDS_CELLS = $(sort $(wildcard $(FLOW_KIT)/gds/*.gds))
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

$(FLOW_DIR)/final/oaken_ha.gds: $(FLOW_DIR)/final/oaken_ha.odb FORCE
	@set -e; \
	sum=$$(cat scripts/gds_merge.py $(FLOW_PLATFORM)/KLayout/asap7.lyt $(FLOW_GDS_CELLS) $(FLOW_DIR)/final/inputs.sha256 | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(FLOW_DIR)/final/gds.sha256 2>/dev/null)" ]; then \
		echo "flow: gds is up to date"; \
	else \
		echo "flow: gds"; \
		rm -f $@ $(FLOW_DIR)/final/gds.sha256; \
		$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(FLOW_DIR)/final/oaken_ha.def --top oaken_ha \
			--tech $(FLOW_PLATFORM)/KLayout/asap7.lyt --lef $(FLOW_GDS_LEF) --gds $(FLOW_GDS_CELLS) \
			--allow-empty 'fake.*' --out $@ >$(FLOW_DIR)/final/gds.log 2>&1 || { cat $(FLOW_DIR)/final/gds.log; exit 1; }; \
		tail -n 1 $(FLOW_DIR)/final/gds.log; \
		echo "$$sum" >$(FLOW_DIR)/final/gds.sha256; \
	fi

$(FLOW_DIR)/final/oaken_ha.png: $(FLOW_DIR)/final/oaken_ha.odb FORCE
	$(call flow_picture,final,ROUTED_VIEW=1)
