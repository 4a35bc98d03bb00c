# DRC of the block against the fuse bank stand-in

FUSE_BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PDK_ROOT ?= /opt/pdk
FUSE_BANK_PYTHON ?= $(or $(PYTHON_EXE),python3)
FUSE_BANK_THREADS ?= 4
FUSE_BANK_SCRIPT = $(FUSE_BANK_ROOT)/scripts/fuse_bank_drc.py
FUSE_BANK_TABLE = $(FUSE_BANK_ROOT)/tests/cases/fuse_bank_standin.csv
FUSE_BANK_BUILD = $(FUSE_BANK_ROOT)/build/fuse_bank
FUSE_BANK_KEEPOUT := $(shell sed -n 's/^export FLOORPLAN_KEEPOUT_SIZE = //p' $(FUSE_BANK_ROOT)/flow/config.mk)
FUSE_BANK_RUN = set -o pipefail; $(FUSE_BANK_PYTHON) $(FUSE_BANK_SCRIPT) --standin $(FUSE_BANK_TABLE) \
    --keepout $(FUSE_BANK_KEEPOUT) --threads $(FUSE_BANK_THREADS)

# Fault runs pass options here, such as --grow-nbulay 0.5
FUSE_BANK_ARGS ?=

.PHONY: fuse-bank-standin fuse-bank-drc
fuse-bank-standin fuse-bank-drc: SHELL = /bin/bash

# Check the stand-in alone
fuse-bank-standin: $(FUSE_BANK_SCRIPT) $(FUSE_BANK_TABLE)
	@test -n "$(FUSE_BANK_KEEPOUT)" || { echo "fuse-bank-standin: no FLOORPLAN_KEEPOUT_SIZE in flow/config.mk"; exit 1; }
	mkdir -p $(FUSE_BANK_BUILD)/standin
	$(FUSE_BANK_RUN) --out $(FUSE_BANK_BUILD)/standin $(FUSE_BANK_ARGS) \
	    2>&1 | tee $(FUSE_BANK_BUILD)/standin/fuse_bank_drc.log

# Check a filled GDS with the stand-in merged in
fuse-bank-drc: $(FUSE_BANK_SCRIPT) $(FUSE_BANK_TABLE)
	@test -n "$(GDS)" || { echo "fuse-bank-drc: give the filled GDS as GDS=..."; exit 1; }
	@test -f "$(GDS)" || { echo "fuse-bank-drc: no GDS $(GDS)"; exit 1; }
	@test -n "$(LEVEL)" || { echo "fuse-bank-drc: give the level's name as LEVEL=..."; exit 1; }
	@test -n "$(FUSE_BANK_KEEPOUT)" || { echo "fuse-bank-drc: no FLOORPLAN_KEEPOUT_SIZE in flow/config.mk"; exit 1; }
	mkdir -p $(FUSE_BANK_BUILD)/$(LEVEL)
	$(FUSE_BANK_RUN) --gds $(GDS) --out $(FUSE_BANK_BUILD)/$(LEVEL) $(FUSE_BANK_ARGS) \
	    2>&1 | tee $(FUSE_BANK_BUILD)/$(LEVEL)/fuse_bank_drc.log
