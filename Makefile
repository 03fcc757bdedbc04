# ilkn_rx build: synthesis, layout stages, checks and sign-off
SHELL := /bin/bash
BUILD := build
TOP := ilkn_rx
FIFO_DEPTH ?= 64
THREADS ?= 4
STAMP := python3 scripts/stamp.py
SIGNOFF_CONFIG := signoff/$(TOP).toml

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MODEL_FILES := $(wildcard models/*.v)

.PHONY: all model bench early check-floorplan ci ci-flow signoff clean FORCE
all: ci-flow

include tools/tools.mk
include flow/flow.mk

# protocol models, outside CI
model:
	bash model/murphi/run.sh $(BUILD)/model

# bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# constraints and taps on the placed design
early: $(BUILD)/layout/4_global_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/4_global_place.def

check-floorplan: $(BUILD)/layout/4_global_place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/layout/4_global_place.def --config flow/floorplan.cfg

FORCE:
