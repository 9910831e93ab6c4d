# release 1.1: the hierarchical-Z disable, as a functional ECO on release
# 1.0's database. It runs at commit a2be7e8, where rtl/ and tb/ are release
# 1.0's; release 1.1 is now built whole from rtl/, and nothing here is part
# of the build or CI
# make -f eco/Makefile source | synth | patch | eco | all
# the release 1.0 RTL and bench stay as they are; source copies them into
# build/eco/src and applies eco/hz_disable_bench.patch and
# eco/hz_disable_rtl.patch there

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(PROJECT_DIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
REFIT_LANES ?= 4

FLOW = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/Makefile
RESULTS = $(WORK_HOME)/results/asap7/seabed_hz/$(FLOW_VARIANT)
ECO_BUILD = $(PROJECT_DIR)/build/eco
SOURCE = $(ECO_BUILD)/src
STAMP = $(PROJECT_DIR)/flow/stamp.sh $(PROJECT_DIR)
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# the patched RTL is synthesized as its own flow variant, with release
# 1.0's scripts and settings
SYNTH_VARIANT = hz_disable
SYNTH_NETLIST = $(WORK_HOME)/results/asap7/seabed_hz/$(SYNTH_VARIANT)/1_2_yosys.v

# the start database, the ECO's database and sign-off's parasitics of the
# start
ECO_IN ?= 8_eco
ECO_OUT ?= 9_hz_disable
ECO_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/full/parasitics

DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) REFIT_LANES=$(REFIT_LANES) RTL_DIR=$(SOURCE)/rtl \
	DONT_USE_CELLS='$(DONT_USE)'
export OMP_NUM_THREADS = $(NUM_CORES)

.PHONY: all source synth patch eco
all: eco

# patched copy of the RTL and the bench
source:
	rm -rf $(SOURCE).new
	mkdir -p $(SOURCE).new
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(SOURCE).new/
	for part in bench rtl; do \
		patch --quiet --batch --forward -p1 -d $(SOURCE).new < $(PROJECT_DIR)/eco/hz_disable_$$part.patch \
			|| exit 1; \
	done
	rm -rf $(SOURCE)
	mv $(SOURCE).new $(SOURCE)

synth: source
	$(FLOW) synth FLOW_VARIANT=$(SYNTH_VARIANT) RTL_DIR=$(SOURCE)/rtl

# the edits, from the start's netlist and the patched RTL's synthesis
patch: synth
	test -f $(RESULTS)/$(ECO_IN).v
	mkdir -p $(ECO_BUILD)
	python3 $(PROJECT_DIR)/eco/patch.py $(RESULTS)/$(ECO_IN).v $(SYNTH_NETLIST) \
		$(ECO_BUILD)/patch.tcl $(ECO_BUILD)/patch.txt

$(STAMPS)/$(ECO_OUT).sha: FORCE
	@$(STAMP) $@ $(PROJECT_DIR)/eco/hz_disable.tcl $(PROJECT_DIR)/eco/route_held.tcl \
		$(PROJECT_DIR)/flow/eco_load.tcl $(ECO_BUILD)/patch.tcl

$(RESULTS)/$(ECO_OUT).odb: $(RESULTS)/$(ECO_IN).odb $(STAMPS)/$(ECO_OUT).sha
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/hz_disable.tcl ECO_IN=$(ECO_IN) ECO_OUT=$(ECO_OUT) \
		ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_PATCH=$(ECO_BUILD)/patch.tcl ECO_DIR=$(PROJECT_DIR)/eco \
		RUN_LOG_NAME_STEM=eco_$(ECO_OUT)
	$(FLOW) eco_gds FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=$(WORK_HOME) ECO_OUT=$(ECO_OUT)

eco: patch
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/eco/Makefile $(RESULTS)/$(ECO_OUT).odb

.PHONY: FORCE
FORCE:
