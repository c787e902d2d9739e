# Oaken-HA build: synthesis, layout, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build

# grade
# GRADE is empty for the frozen 900 MHz layout of release 1.0.1, which holds the slot of the 64-list parts.
# GRADE=64, GRADE=1ghz and GRADE=lp build the 64-list parts that are delivered: the 900 MHz part (release
# 1.1.1), the 1 GHz grade (release 1.2.1) and the low-power part (release 1.3.1), each from the RTL of release
# 1.1 (the frozen RTL with the ECO's patch) with the one-cell reset bypass, patches of its own and the two fixes
# (fix/rtl.patch), into a folder of its own, and each signs it off by its own configuration. GRADE=rev builds the
# 128-list derivative's full-mask revision with the two fixes (release 1.6.1), synthesized from release 1.5.1's
# RTL and laid out with spare cells and three settings of the tree stage, which its control build
# (GRADE=rev-control, no release) leaves off. GRADE=128 builds the layout of release 1.4, which holds the
# derivative's slot. GRADE=lp-control builds the low-power part's sources without its memory clock gates, as a
# control, and is no release. GRADE=spares (release 1.5) and GRADE=metal (the metal-only change of release
# 1.5.1) rebuild those releases, which no delivered part needs. The constraints are the same files for all, with
# the clk_core period taken from CORE_PERIOD_PS. Synthesis of the parts that have the one-cell reset bypass
# times rst_core_n from the clock edge (SYNTH_RESET_PIN_EARLY). The derivative has its own outline (FLOW_DIE_UM)
# and bump map. In every build but release 1.0.1 and the low-power control, each functional input whose
# farthest load lies over 40 um from its pin drives that wire through a cell beside the pin
# (FLOW_PORT_WIRE_MAX_UM), so that the block's timing models see a cell input at the pin. The derivative's
# builds take a BUFx4; the 64-list parts take the HB1xp67 delay cell (FLOW_PORT_WIRE_BUFFER), since those
# inputs need hold delay from their pins anyway and the low-power part's area goal leaves no room for both.
GRADE ?=
ifeq ($(GRADE),)
GRADE_BUILD := $(BUILD)
CORE_PERIOD_PS := 1111
DESIGN_JSON := design.json
CONFIG := signoff/oaken_ha.toml
SIGNOFF_NAME := oaken_ha
else ifeq ($(GRADE),64)
GRADE_BUILD := $(BUILD)/64
CORE_PERIOD_PS := 1111
DESIGN_JSON := $(GRADE_BUILD)/design.json
EQ_DIR := $(BUILD)/eqcheck-64
SYNTH_RESET_PIN_EARLY := 1
CONFIG := signoff/oaken_ha_64.toml
SIGNOFF_NAME := oaken_ha_64
VIEWS_DIR := views/1.1.1
FLOW_PIN_DEF := $(BUILD)/flow/final/oaken_ha.def
FLOW_PORT_WIRE_MAX_UM := 40
FLOW_PORT_WIRE_BUFFER := HB1xp67_ASAP7_75t_L
else ifeq ($(GRADE),1ghz)
GRADE_BUILD := $(BUILD)/1ghz
CORE_PERIOD_PS := 1000
DESIGN_JSON := $(GRADE_BUILD)/design.json
EQ_DIR := $(BUILD)/eqcheck-1ghz
SYNTH_RESET_PIN_EARLY := 1
CONFIG := signoff/oaken_ha_1ghz.toml
SIGNOFF_NAME := oaken_ha_1ghz
VIEWS_DIR := views/1.2.1
FLOW_PIN_DEF := $(BUILD)/flow/final/oaken_ha.def
FLOW_ENABLE_SLEW_PS := 40
FLOW_PORT_WIRE_MAX_UM := 40
FLOW_PORT_WIRE_BUFFER := HB1xp67_ASAP7_75t_L
else ifeq ($(GRADE),lp)
GRADE_BUILD := $(BUILD)/lp
CORE_PERIOD_PS := 1111
DESIGN_JSON := $(GRADE_BUILD)/design.json
EQ_DIR := $(BUILD)/eqcheck-lp
SYNTH_RESET_PIN_EARLY := 1
CONFIG := signoff/oaken_ha_lp.toml
SIGNOFF_NAME := oaken_ha_lp
VIEWS_DIR := views/1.3.1
FLOW_PIN_DEF := $(BUILD)/flow/final/oaken_ha.def
FLOW_PORT_WIRE_MAX_UM := 40
FLOW_PORT_WIRE_BUFFER := HB1xp67_ASAP7_75t_L
else ifeq ($(GRADE),lp-control)
GRADE_BUILD := $(BUILD)/lp-control
CORE_PERIOD_PS := 1111
DESIGN_JSON := $(GRADE_BUILD)/design.json
EQ_DIR := $(BUILD)/eqcheck-lp-control
SYNTH_RESET_PIN_EARLY := 1
CONFIG := signoff/oaken_ha_lp_control.toml
SIGNOFF_NAME := oaken_ha_lp_control
FLOW_PIN_DEF := $(BUILD)/flow/final/oaken_ha.def
else ifeq ($(GRADE),128)
GRADE_BUILD := $(BUILD)/128
CORE_PERIOD_PS := 1111
DESIGN_JSON := $(GRADE_BUILD)/design.json
EQ_DIR := $(BUILD)/eqcheck-128
SYNTH_RESET_PIN_EARLY := 1
CONFIG := signoff/oaken_ha_128.toml
SIGNOFF_NAME := oaken_ha_128
VIEWS_DIR := views/1.4
FLOW_DIE_UM := 208.926 161.19
FLOW_PORT_WIRE_MAX_UM := 40
BUMP_MAP := signoff/oaken_ha_128.bumps.toml
MACRO_MAP_OUT := doc/macro_map_128.rst
else ifeq ($(GRADE),spares)
GRADE_BUILD := $(BUILD)/spares
CORE_PERIOD_PS := 1111
DESIGN_JSON := $(BUILD)/128/design.json
SYNTH_DIR := $(BUILD)/128/synth
EQ_DIR := $(BUILD)/eqcheck-spares
SYNTH_RESET_PIN_EARLY := 1
CONFIG := signoff/oaken_ha_128_spares.toml
SIGNOFF_NAME := oaken_ha_128_spares
VIEWS_DIR := views/1.5
FLOW_DIE_UM := 208.926 161.19
FLOW_PORT_WIRE_MAX_UM := 40
FLOW_PIN_DEF := $(BUILD)/128/flow/final/oaken_ha.def
FLOW_SPARES := 1
FLOW_READ_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
GRADE_LEF_REFERENCE := views/1.4/oaken_ha.lef
BUMP_MAP := signoff/oaken_ha_128.bumps.toml
MACRO_MAP_OUT := doc/macro_map_128.rst
else ifeq ($(GRADE),metal)
GRADE_BUILD := $(BUILD)/metal
CORE_PERIOD_PS := 1111
DESIGN_JSON := $(BUILD)/metal/design.json
SYNTH_DIR := $(BUILD)/metal/synth
FLOW_DIR := $(BUILD)/spares/flow
FLOW_NETLIST := $(BUILD)/128/synth/oaken_ha.v
EQ_DIR := $(BUILD)/eqcheck-metal
SYNTH_RESET_PIN_EARLY := 1
CONFIG := signoff/oaken_ha_128_metal.toml
SIGNOFF_NAME := oaken_ha_128-metal
VIEWS_DIR := views/1.5.1
FLOW_DIE_UM := 208.926 161.19
FLOW_PORT_WIRE_MAX_UM := 40
FLOW_PIN_DEF := $(BUILD)/128/flow/final/oaken_ha.def
FLOW_SPARES := 1
FLOW_READ_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
GRADE_LEF_REFERENCE := views/1.5/oaken_ha.lef
BUMP_MAP := signoff/oaken_ha_128.bumps.toml
else ifeq ($(GRADE),rev)
GRADE_BUILD := $(BUILD)/rev
CORE_PERIOD_PS := 1111
DESIGN_JSON := $(GRADE_BUILD)/design.json
EQ_DIR := $(BUILD)/eqcheck-rev
SYNTH_RESET_PIN_EARLY := 1
CONFIG := signoff/oaken_ha_128_rev.toml
SIGNOFF_NAME := oaken_ha_128_rev
VIEWS_DIR := views/1.6.1
FLOW_DIE_UM := 208.926 161.19
FLOW_PORT_WIRE_MAX_UM := 40
FLOW_PIN_DEF := $(BUILD)/128/flow/final/oaken_ha.def
FLOW_SPARES := 1
FLOW_READ_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
FLOW_ENABLE_SLEW_PS := 40
FLOW_SUCCESSOR_JOIN := 1
FLOW_PASSTHROUGH_BALANCE := 1
FLOW_PORT_REFERENCE_WIRES := 1
FLOW_PASSTHROUGH_LEAD := 1
GRADE_LEF_REFERENCE := views/1.4/oaken_ha.lef
BUMP_MAP := signoff/oaken_ha_128.bumps.toml
MACRO_MAP_OUT := doc/macro_map_128.rst
SPARE_MAP_OUT := doc/spare_map_rev.rst
else ifeq ($(GRADE),rev-control)
GRADE_BUILD := $(BUILD)/rev-control
CORE_PERIOD_PS := 1111
DESIGN_JSON := $(BUILD)/rev/design.json
SYNTH_DIR := $(BUILD)/rev/synth
EQ_DIR := $(BUILD)/eqcheck-rev-control
SYNTH_RESET_PIN_EARLY := 1
CONFIG := signoff/oaken_ha_128_rev_control.toml
SIGNOFF_NAME := oaken_ha_128_rev_control
FLOW_DIE_UM := 208.926 161.19
FLOW_PORT_WIRE_MAX_UM := 40
FLOW_PIN_DEF := $(BUILD)/128/flow/final/oaken_ha.def
FLOW_SPARES := 1
FLOW_READ_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
BUMP_MAP := signoff/oaken_ha_128.bumps.toml
else
$(error GRADE is empty for the 900 MHz part, 64, 1ghz, lp, lp-control, 128, spares, metal, rev or rev-control, not $(GRADE))
endif
export CORE_PERIOD_PS SYNTH_RESET_PIN_EARLY
# die of the layout, width and height in um: the outline of the 64-list parts unless the part has its own
FLOW_DIE_UM ?= 192.78 148.77
BUMP_MAP ?= signoff/oaken_ha.bumps.toml
SYNTH_DIR ?= $(GRADE_BUILD)/synth
FLOW_DIR ?= $(GRADE_BUILD)/flow
HANDOFF_DIR ?= $(GRADE_BUILD)/handoff
CHECKS_DIR ?= $(GRADE_BUILD)/checks

# cores
# The layout runs on the first cores at a fixed thread count, so that it repeats exactly on any
# machine, and the sign-off and the project checks take the last ones. Each set can be given on
# the command line (for example SIGNOFF_CPUS=0-3 SIGNOFF_JOBS=4).
CPU_COUNT := $(shell nproc)
first_cpus = $(shell n=$(CPU_COUNT); k=$$(( $(1) < n ? $(1) : n )); echo 0-$$((k - 1)))
last_cpus = $(shell n=$(CPU_COUNT); k=$$(( $(1) < n ? $(1) : n )); echo $$((n - k))-$$((n - 1)))

-include tools/tools.mk
-include scripts/kit.mk
-include tools/flow.mk
-include tools/handoff.mk
-include scripts/eco.mk
-include scripts/grade.mk
-include scripts/lowpower.mk
-include scripts/derivative.mk
-include scripts/spares.mk
-include scripts/metal.mk
-include scripts/revision.mk
-include scripts/revision_bench.mk
-include scripts/fixes.mk
-include scripts/fix_bench.mk
-include tools/eco.mk
-include tools/metal.mk
-include model/murphi/model.mk

.PHONY: all test test-function test-part64 test-grade test-lp test-derivative test-revision test-layout test-random-start early ci

all: place

# CI: the sign-off's function checks beside the flow through placement and its checks
test:
	$(MAKE) -j3 test-function test-layout test-random-start
	$(MAKE) test-part64 GRADE=64
	$(MAKE) test-grade GRADE=1ghz
	$(MAKE) test-lp GRADE=lp
	$(MAKE) test-derivative GRADE=128
	$(MAKE) test-revision GRADE=rev
	@echo "test: PASS"

test-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# the bench of the 64-list part at 900 MHz, also from random start states, the tests of the two fixes with their
# failing cases, and its committed abstract
test-part64:
	$(MAKE) part64-source
	signoff run $(CONFIG) --only design,bench --out $(GRADE_BUILD)/signoff/function
	$(MAKE) bench-random-start
	$(MAKE) check-fix-tests check-fix-tests-cases
	python3 scripts/compare_lef_pins.py views/1.1/oaken_ha.lef views/1.1.1/oaken_ha.lef
	$(MAKE) check-handoff-top HANDOFF_TOP_LEF=views/1.1.1/oaken_ha.lef HANDOFF_CHECKS_DIR=$(GRADE_BUILD)/checks/views

# the bench of the 1 GHz grade at its periods, also from random start states, the tests of the two fixes, and its
# committed abstract
test-grade:
	$(MAKE) grade-source
	signoff run $(CONFIG) --only design,bench --out $(GRADE_BUILD)/signoff/function
	$(MAKE) bench-random-start
	$(MAKE) check-fix-tests
	python3 scripts/compare_lef_pins.py views/1.1/oaken_ha.lef views/1.2.1/oaken_ha.lef
	$(MAKE) check-handoff-top HANDOFF_TOP_LEF=views/1.2.1/oaken_ha.lef HANDOFF_CHECKS_DIR=$(GRADE_BUILD)/checks/views

# the bench of the low-power part on its patched RTL, also from random start states, its gates' assertions
# on a bad input, the tests of the two fixes, and its committed abstract
test-lp:
	$(MAKE) lp-source
	signoff run $(CONFIG) --only design,bench --out $(GRADE_BUILD)/signoff/function
	$(MAKE) bench-random-start
	$(MAKE) check-memory-gates-case
	$(MAKE) check-fix-tests
	python3 scripts/compare_lef_pins.py views/1.1/oaken_ha.lef views/1.3.1/oaken_ha.lef
	$(MAKE) check-handoff-top HANDOFF_TOP_LEF=views/1.3.1/oaken_ha.lef HANDOFF_CHECKS_DIR=$(GRADE_BUILD)/checks/views

# the bench of the 128-list derivative on its patched RTL with its directed runs and the failing case of the
# grant order, the committed abstracts of releases 1.4 and 1.5, and the bump maps
test-derivative:
	$(MAKE) derivative-source
	signoff run $(CONFIG) --only design,bench --out $(GRADE_BUILD)/signoff/function
	$(MAKE) bench-extra
	$(MAKE) check-grant-order-case
	$(MAKE) check-bump-maps
	$(MAKE) check-handoff-top HANDOFF_TOP_LEF=views/1.4/oaken_ha.lef HANDOFF_CHECKS_DIR=$(GRADE_BUILD)/checks/views
	python3 scripts/compare_lef_pins.py views/1.4/oaken_ha.lef views/1.5/oaken_ha.lef
	$(MAKE) check-handoff-top HANDOFF_TOP_LEF=views/1.5/oaken_ha.lef HANDOFF_CHECKS_DIR=$(GRADE_BUILD)/checks/views-1.5

# the bench of the revision on its patched RTL with every directed run, its four tests of release 1.6 on the RTL
# of releases 1.1, 1.3, 1.5.1 and the revision with their failing cases, the tests of the two fixes with theirs,
# the FULL_SEEN proof on its sources with its failing case, and its committed abstract against release 1.4's pins
test-revision:
	$(MAKE) revision-source
	signoff run $(CONFIG) --only design,bench --out $(GRADE_BUILD)/signoff/function
	$(MAKE) bench-extra
	$(MAKE) bench-revision-parts check-revision-tests-cases
	$(MAKE) check-fix-tests check-fix-tests-cases
	$(MAKE) check-full-seen-proof check-full-seen-proof-case
	python3 scripts/compare_lef_pins.py views/1.4/oaken_ha.lef views/1.6.1/oaken_ha.lef
	$(MAKE) check-handoff-top HANDOFF_TOP_LEF=views/1.6.1/oaken_ha.lef HANDOFF_CHECKS_DIR=$(GRADE_BUILD)/checks/views

test-random-start:
	$(MAKE) bench-random-start
	$(MAKE) bench-random-start-case

# Each step is its own make call, so that the equivalence check finds the placed netlist.
test-layout:
	$(MAKE) place
	$(MAKE) check-placed check-placed-case
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-withdrawn check-withdrawn-selftest
	$(MAKE) check-handoff-top check-handoff-top-case HANDOFF_TOP_LEF=views/oaken_ha.lef HANDOFF_CHECKS_DIR=$(BUILD)/checks/views

# constraints and taps of the placed layout
early: place
	signoff run $(CONFIG) --early $(FLOW_DIR)/place/oaken_ha.def --out $(GRADE_BUILD)/signoff/early

ci:
	bash .ci/run

# sign-off
# The layouts of releases 1.0.1 and 1.4 are rebuilt first, since they hold the two slots whose outline and pins
# the later parts keep. The parts that are delivered (releases 1.1.1, 1.2.1, 1.3.1 and 1.6.1) are then each built
# from synthesis to GDS and the hand-off views, and the sign-off command judges each layout in both modes at every
# corner by the part's own configuration. Every final DEF and GDS is then compared with the SHA-256 recorded at its
# release. The project's own checks of each layout are listed in SIGNOFF_CHECKS and run after it, whatever its
# verdict, and the target fails if any of them fails. SIGNOFF_FLAGS=--record renews the rows of runs/signoff.csv,
# which the record check holds later runs to.
SIGNOFF_CHECKS ?=
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_JOBS ?= $(shell n=$(CPU_COUNT); echo $$(( n < 7 ? n : 7 )))
SIGNOFF_CPUS ?= $(call last_cpus,$(SIGNOFF_JOBS))

.PHONY: signoff signoff-layout

# the two slots, then each part that is delivered, signed off whatever the others give
signoff:
ifeq ($(GRADE),)
	@status=0; \
	$(MAKE) final || status=1; \
	$(MAKE) final GRADE=128 || status=1; \
	$(MAKE) signoff-layout GRADE=64 || status=1; \
	$(MAKE) signoff-layout GRADE=1ghz || status=1; \
	$(MAKE) signoff-layout GRADE=lp || status=1; \
	$(MAKE) signoff-layout GRADE=rev || status=1; \
	$(MAKE) check-fingerprints || status=1; \
	exit $$status
else
	$(MAKE) signoff-layout
endif

signoff-layout:
	$(MAKE) final
	$(MAKE) handoff
	@status=0; \
	taskset -c $(SIGNOFF_CPUS) signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=$$?; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

-include scripts/checks.mk
-include scripts/handoff.mk
