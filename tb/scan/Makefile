# Scan flush test of the laid-out seabed_hz netlist (tb/scan).
#
#   make -f tb/scan/Makefile scan_flush            flush test of NETLIST
#   make -f tb/scan/Makefile scan_flush_selftest   the test must fail on damaged copies
#   make -f tb/scan/Makefile scan_models           the cell models alone
#
# NETLIST defaults to the final netlist. When it is missing, the netlist is
# written from ODB (NETLIST with .odb for .v) into the build folder, e.g.
#   make -f tb/scan/Makefile scan_flush NETLIST=build/flow/results/asap7/seabed_hz/base/3_3_place_gp.v
# Outputs go to build/scan_flush: models/, and one folder per netlist.
# SIM = verilator (default) or icarus.

SHELL := /bin/bash
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_DIR = $(PROJECT_DIR)/tb/scan
RESULTS = $(PROJECT_DIR)/build/flow/results/asap7/seabed_hz/base
NETLIST ?= $(RESULTS)/6_final.v
ODB ?= $(NETLIST:.v=.odb)
# relative paths are taken from the folder make runs in
NETLIST_PATH = $(abspath $(NETLIST))
ODB_PATH = $(abspath $(ODB))
SCAN_OUT ?= $(PROJECT_DIR)/build/scan_flush
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

export PYTHON ?= python3
# no __pycache__ in the source folder
export PYTHONDONTWRITEBYTECODE = 1
export SIM ?= verilator
export SIM_TIMEOUT ?= 3600
export SCAN_MODELS = $(SCAN_OUT)/models
export SRAM_MODELS = $(PROJECT_DIR)/tb/models/fakeram_256x64.v $(PROJECT_DIR)/tb/models/fakeram_256x128.v
export SELFTEST_CHAIN ?= 7
export SELFTEST_DONOR ?= 3
# OpenROAD writes the netlist with two threads
OPENROAD_THREADS = 2

STEM = $(basename $(notdir $(NETLIST_PATH)))
RUN_DIR = $(SCAN_OUT)/$(STEM)
SELFTEST_DIR = $(SCAN_OUT)/$(STEM)_selftest
WRITTEN_NETLIST = $(SCAN_OUT)/netlists/$(STEM).v

.PHONY: help scan_models scan_netlist scan_flush scan_flush_selftest scan_clean

help:
	@sed -n '/^#/p;/^$$/q' $(lastword $(MAKEFILE_LIST))

# cell models from Liberty; written again when the generator changes
MODELS_STAMP = $(SCAN_MODELS)/asap7_cells.v
scan_models: $(MODELS_STAMP)
$(MODELS_STAMP): $(SCAN_DIR)/make_cell_models.py
	$(PYTHON) $(SCAN_DIR)/make_cell_models.py --platform $(PLATFORM_DIR) --out $(SCAN_MODELS)

# the netlist under test: NETLIST when it exists, else written from ODB
# (again whenever the database is newer than the written netlist)
scan_netlist:
	@if [ -f "$(NETLIST_PATH)" ]; then \
		echo "scan netlist: $(NETLIST_PATH)"; \
	elif [ -f "$(ODB_PATH)" ]; then \
		mkdir -p $(SCAN_OUT)/netlists; \
		if [ ! -f "$(WRITTEN_NETLIST)" ] || [ "$(ODB_PATH)" -nt "$(WRITTEN_NETLIST)" ]; then \
			SCAN_ODB=$(ODB_PATH) SCAN_NETLIST=$(WRITTEN_NETLIST).tmp \
				openroad -no_init -threads $(OPENROAD_THREADS) -exit $(SCAN_DIR)/write_netlist.tcl \
				> $(SCAN_OUT)/netlists/$(STEM).log 2>&1 \
				|| { tail -5 $(SCAN_OUT)/netlists/$(STEM).log; echo "scan netlist: openroad failed on $(ODB_PATH)"; exit 1; }; \
			mv $(WRITTEN_NETLIST).tmp $(WRITTEN_NETLIST); \
		fi; \
		echo "scan netlist: $(WRITTEN_NETLIST), written from $(ODB_PATH)"; \
	else \
		echo "scan netlist: neither $(NETLIST_PATH) nor $(ODB_PATH) exists"; exit 1; \
	fi

# the netlist that scan_netlist settled on
NETLIST_USED = $(if $(wildcard $(NETLIST_PATH)),$(NETLIST_PATH),$(WRITTEN_NETLIST))

scan_flush: scan_models scan_netlist
	mkdir -p $(RUN_DIR)
	$(SCAN_DIR)/flush.sh $(NETLIST_USED) $(RUN_DIR) 2>&1 | tee $(RUN_DIR).log; exit $${PIPESTATUS[0]}

scan_flush_selftest: scan_models scan_netlist
	mkdir -p $(SELFTEST_DIR)
	$(SCAN_DIR)/selftest.sh $(NETLIST_USED) $(SELFTEST_DIR) 2>&1 | tee $(SELFTEST_DIR).log; exit $${PIPESTATUS[0]}

# removes this test's build folder only
scan_clean:
	rm -rf $(SCAN_OUT)
