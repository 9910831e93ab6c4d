# make synth | floorplan | place | place_repair | cts | route | finish | report | early | eco
# each stage saves its database under build/flow; a stage runs again when its
# input database or one of its scripts changes.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(PROJECT_DIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
REFIT_LANES ?= 8
RTL_DIR ?= $(PROJECT_DIR)/rtl

RESULTS = $(WORK_HOME)/results/asap7/seabed_hz/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/seabed_hz/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/asap7/seabed_hz/$(FLOW_VARIANT)

# the platform overwrites DONT_USE_CELLS, so it is given on the command line;
# DFFHQx4 has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) REFIT_LANES=$(REFIT_LANES) RTL_DIR=$(RTL_DIR) \
	DONT_USE_CELLS='$(DONT_USE)'

# one OpenROAD run uses NUM_CORES threads; yosys and ABC stay single-threaded
export OMP_NUM_THREADS = $(NUM_CORES)

RTL = $(sort $(wildcard $(RTL_DIR)/*.v))
CONFIG = $(PROJECT_DIR)/flow/config.mk
SDC = $(PROJECT_DIR)/constraints/seabed_hz.sdc
TCL = $(PROJECT_DIR)/flow

.PHONY: synth floorplan place place_repair cts route finish report early eco clean

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
place_repair: $(RESULTS)/3_6_place_repair_timing.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb

$(RESULTS)/1_synth.odb: $(RTL) $(SDC) $(TCL)/synth.tcl
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(SDC) $(CONFIG) \
		$(TCL)/setup.tcl $(TCL)/core_size.tcl $(TCL)/floorplan.tcl $(TCL)/pins.tcl $(TCL)/scan.tcl $(TCL)/pdn.tcl
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(TCL)/scan_stitch.tcl
	$(ORFS) do-place

$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-3_6_place_repair_timing

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(TCL)/clock.tcl $(TCL)/clock_repair.tcl
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(TCL)/final_report.tcl
	$(ORFS) do-finish

# reports on a stage's database: make report STAGE=3_6_place_repair_timing
STAGE ?= 3_6_place_repair_timing
report:
	$(ORFS) run RUN_SCRIPT=$(TCL)/report.tcl REPORT_STAGE=$(STAGE) RUN_LOG_NAME_STEM=report_$(STAGE)

# sign-off's early check of the constraints on the placed database
EARLY_OUT ?= $(PROJECT_DIR)/build/signoff_early
early: $(RESULTS)/3_place.odb
	cd $(PROJECT_DIR) && signoff run signoff/seabed_hz.toml --early $(RESULTS)/3_place.odb --out $(EARLY_OUT)

clean:
	rm -rf $(WORK_HOME)/results/asap7/seabed_hz/$(FLOW_VARIANT) \
		$(WORK_HOME)/logs/asap7/seabed_hz/$(FLOW_VARIANT) \
		$(WORK_HOME)/reports/asap7/seabed_hz/$(FLOW_VARIANT) \
		$(WORK_HOME)/objects/asap7/seabed_hz/$(FLOW_VARIANT)

# timing ECO round on a routed database, into a new database
ECO_IN ?= 6_final
ECO_OUT ?= 7_eco
ECO_SPEF_DIR ?=
eco: $(RESULTS)/$(ECO_IN).odb
	$(ORFS) run RUN_SCRIPT=$(TCL)/eco.tcl ECO_IN=$(ECO_IN) ECO_OUT=$(ECO_OUT) \
		ECO_SPEF_DIR=$(ECO_SPEF_DIR) RUN_LOG_NAME_STEM=eco_$(ECO_OUT)
