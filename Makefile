# Oaken-HA build: synthesis, layout, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
CONFIG := signoff/oaken_ha.toml

-include tools/tools.mk
-include scripts/kit.mk
-include tools/flow.mk
-include model/murphi/model.mk

.PHONY: all function ci

all: place

# function checks of the sign-off (the test command of CI)
function:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function

ci:
	bash .ci/run
