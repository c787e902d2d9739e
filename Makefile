# Oaken-HA build: synthesis, layout, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build

# grade
# GRADE is empty for the 900 MHz part. GRADE=1ghz builds the 1 GHz grade, GRADE=lp the low-power part and
# GRADE=128 the 128-list derivative, each from the RTL of release 1.1 (the frozen RTL with the ECO's patch)
# with patches of its own, into a folder of its own, and signs it off by its own configuration.
# GRADE=lp-control builds the low-power part's sources without its memory clock gates, as a control, and is
# no release. The constraints are the same files for all, with the clk_core period taken from
# CORE_PERIOD_PS. Synthesis of the parts that have the one-cell reset bypass times rst_core_n from the clock
# edge (SYNTH_RESET_PIN_EARLY). The derivative has its own outline (FLOW_DIE_UM) and bump map. GRADE=spares
# lays out the derivative's netlist again with spare cells (release 1.5), and GRADE=metal is the metal-only
# change on that layout (release 1.5.1), whose own synthesis serves the equivalence check alone, while its flow
# targets stay those of release 1.5. GRADE=rev is the derivative's full-mask revision (release 1.6), synthesized
# from release 1.5.1's RTL and laid out with spare cells and four settings of the tree stage, which its control
# build (GRADE=rev-control, no release) leaves off.
GRADE ?=
ifeq ($(GRADE),)
GRADE_BUILD := $(BUILD)
CORE_PERIOD_PS := 1111
DESIGN_JSON := design.json
CONFIG := signoff/oaken_ha.toml
SIGNOFF_NAME := oaken_ha
else ifeq ($(GRADE),1ghz)
GRADE_BUILD := $(BUILD)/1ghz
CORE_PERIOD_PS := 1000
DESIGN_JSON := $(GRADE_BUILD)/design.json
EQ_DIR := $(BUILD)/eqcheck-1ghz
SYNTH_RESET_PIN_EARLY := 1
CONFIG := signoff/oaken_ha_1ghz.toml
SIGNOFF_NAME := oaken_ha_1ghz
VIEWS_DIR := views/1.2
FLOW_PIN_DEF := $(BUILD)/flow/final/oaken_ha.def
else ifeq ($(GRADE),lp)
GRADE_BUILD := $(BUILD)/lp
CORE_PERIOD_PS := 1111
DESIGN_JSON := $(GRADE_BUILD)/design.json
EQ_DIR := $(BUILD)/eqcheck-lp
SYNTH_RESET_PIN_EARLY := 1
CONFIG := signoff/oaken_ha_lp.toml
SIGNOFF_NAME := oaken_ha_lp
VIEWS_DIR := views/1.3
FLOW_PIN_DEF := $(BUILD)/flow/final/oaken_ha.def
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
VIEWS_DIR := views/1.6
FLOW_DIE_UM := 208.926 161.19
FLOW_PORT_WIRE_MAX_UM := 40
FLOW_PIN_DEF := $(BUILD)/128/flow/final/oaken_ha.def
FLOW_SPARES := 1
FLOW_READ_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
FLOW_ENABLE_SLEW_PS := 40
FLOW_SUCCESSOR_JOIN := 1
FLOW_PASSTHROUGH_BALANCE := 1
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
$(error GRADE is empty for the 900 MHz part, 1ghz, lp, lp-control, 128, spares, metal, rev or rev-control, not $(GRADE))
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
-include tools/eco.mk
-include tools/metal.mk
-include model/murphi/model.mk

.PHONY: all test test-function test-grade test-lp test-derivative test-metal test-revision test-layout test-random-start early ci

all: place

# CI: the sign-off's function checks beside the flow through placement and its checks
test:
	$(MAKE) -j3 test-function test-layout test-random-start
	$(MAKE) test-grade GRADE=1ghz
	$(MAKE) test-lp GRADE=lp
	$(MAKE) test-derivative GRADE=128
	$(MAKE) test-metal GRADE=metal
	$(MAKE) test-revision GRADE=rev
	@echo "test: PASS"

test-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# the bench of the 1 GHz grade at its periods, also from random start states, and its committed abstract
test-grade:
	$(MAKE) grade-source
	signoff run $(CONFIG) --only design,bench --out $(GRADE_BUILD)/signoff/function
	$(MAKE) bench-random-start
	python3 scripts/compare_lef_pins.py views/1.1/oaken_ha.lef views/1.2/oaken_ha.lef
	$(MAKE) check-handoff-top HANDOFF_TOP_LEF=views/1.2/oaken_ha.lef HANDOFF_CHECKS_DIR=$(GRADE_BUILD)/checks/views

# the bench of the low-power part on its patched RTL, also from random start states, its gates' assertions
# on a bad input, and its committed abstract
test-lp:
	$(MAKE) lp-source
	signoff run $(CONFIG) --only design,bench --out $(GRADE_BUILD)/signoff/function
	$(MAKE) bench-random-start
	$(MAKE) check-memory-gates-case
	python3 scripts/compare_lef_pins.py views/1.1/oaken_ha.lef views/1.3/oaken_ha.lef
	$(MAKE) check-handoff-top HANDOFF_TOP_LEF=views/1.3/oaken_ha.lef HANDOFF_CHECKS_DIR=$(GRADE_BUILD)/checks/views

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

# the bench of the metal-only change of release 1.5.1 on its patched RTL, with its directed runs, and the
# committed abstract of release 1.5.1 routed at a top
test-metal:
	$(MAKE) metal-source
	signoff run $(CONFIG) --only design,bench --out $(GRADE_BUILD)/signoff/function
	$(MAKE) bench-extra
	$(MAKE) check-full-seen-proof check-full-seen-proof-case
	python3 scripts/compare_lef_pins.py views/1.5/oaken_ha.lef views/1.5.1/oaken_ha.lef
	$(MAKE) check-handoff-top HANDOFF_TOP_LEF=views/1.5.1/oaken_ha.lef HANDOFF_CHECKS_DIR=$(GRADE_BUILD)/checks/views

# the bench of the revision on its patched RTL with every directed run, its four new tests on the RTL of
# releases 1.1, 1.3, 1.5.1 and the revision with their failing cases, the FULL_SEEN proof on its sources, and
# its committed abstract against release 1.4's pins
test-revision:
	$(MAKE) revision-source
	signoff run $(CONFIG) --only design,bench --out $(GRADE_BUILD)/signoff/function
	$(MAKE) bench-extra
	$(MAKE) bench-revision-parts check-revision-tests-cases
	$(MAKE) check-full-seen-proof
	python3 scripts/compare_lef_pins.py views/1.4/oaken_ha.lef views/1.6/oaken_ha.lef
	$(MAKE) check-handoff-top HANDOFF_TOP_LEF=views/1.6/oaken_ha.lef HANDOFF_CHECKS_DIR=$(GRADE_BUILD)/checks/views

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
# Every result is rebuilt to GDS and the hand-off views first, and the sign-off command then judges the
# layout in both modes at every corner. The ECO of release 1.1 is then built on that layout and signed
# off by its own configuration, and the 1 GHz grade, the low-power part, the 128-list derivative and the
# derivative with spare cells are each built from synthesis and signed off by their own. The metal-only
# change of release 1.5.1 is drawn on the layout with spare cells once it matches its fingerprint, and the
# derivative's full-mask revision is built from synthesis and signed off last. Every release's final DEF and
# GDS are then compared with the SHA-256 recorded at its sign-off. The project's own checks of each layout are listed in SIGNOFF_CHECKS and run after it, whatever its
# verdict, and the target fails if any of them fails. SIGNOFF_FLAGS=--record renews the rows of
# runs/signoff.csv, which the record check holds later runs to.
SIGNOFF_CHECKS ?=
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_JOBS ?= $(shell n=$(CPU_COUNT); echo $$(( n < 7 ? n : 7 )))
SIGNOFF_CPUS ?= $(call last_cpus,$(SIGNOFF_JOBS))

.PHONY: signoff signoff-layout

# the release layout, its ECO, the 1 GHz grade, the low-power part, the 128-list derivative, the derivative with
# spare cells, the metal-only change on it and the revision, each signed off whatever the others give
signoff:
ifeq ($(GRADE),)
	@status=0; \
	$(MAKE) signoff-layout || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) signoff-layout GRADE=1ghz || status=1; \
	$(MAKE) signoff-layout GRADE=lp || status=1; \
	$(MAKE) signoff-layout GRADE=128 || status=1; \
	$(MAKE) signoff-layout GRADE=spares || status=1; \
	$(MAKE) metal-signoff GRADE=metal || status=1; \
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
