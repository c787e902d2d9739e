# Oaken-HA build: synthesis, layout, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
CONFIG := signoff/oaken_ha.toml

-include tools/tools.mk
-include scripts/kit.mk
-include tools/flow.mk
-include model/murphi/model.mk

.PHONY: all test test-function test-layout early ci

all: place

# CI: the sign-off's function checks beside the flow through placement and its checks
test:
	$(MAKE) -j2 test-function test-layout
	@echo "test: PASS"

test-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Each step is its own make call, so that the equivalence check finds the placed netlist.
test-layout:
	$(MAKE) place
	$(MAKE) check-placed check-placed-case
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-withdrawn check-withdrawn-selftest

# constraints and taps of the placed layout
early: place
	signoff run $(CONFIG) --early $(BUILD)/flow/place/oaken_ha.def --out $(BUILD)/signoff/early

ci:
	bash .ci/run

# sign-off
# Every result is rebuilt to GDS first, and the sign-off command then judges the layout in both modes at
# every corner. The project's own checks of the layout are listed in SIGNOFF_CHECKS and run after it,
# whatever its verdict, and the target fails if any of them fails. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, which the record check holds later runs to.
SIGNOFF_CHECKS ?=
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= $(BUILD)/signoff/oaken_ha
SIGNOFF_CPUS ?= 8-14
SIGNOFF_JOBS ?= 7

.PHONY: signoff

signoff:
	$(MAKE) final
	@status=0; \
	taskset -c $(SIGNOFF_CPUS) signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=$$?; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

-include scripts/checks.mk
