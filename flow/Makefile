# make synth | floorplan | global_place | place | place_repair | cts | route | finish
# make report | early | early_gp | floorplan_check | floorplan_check_selftest | picture
# make eco | eco_only | eco_selftest
# each stage saves its database under build/flow; a stage runs again when its
# input database or the content of one of its scripts changes (stamp.sh).

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(PROJECT_DIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
REFIT_LANES ?= 4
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

.PHONY: synth floorplan global_place place place_repair cts route finish report early eco clean \
	early_gp check_place floorplan_check floorplan_check_selftest picture eco_only eco_selftest

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
place_repair: $(RESULTS)/3_6_place_repair_timing.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb

# synthesis, floorplan and global placement with the scan stitch, then the
# checks of the placed database (check_place.tcl)
global_place: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(TCL)/check_place.tcl CHECK_DB=$(RESULTS)/3_3_place_gp.odb \
		RUN_LOG_NAME_STEM=check_place

# the same checks on any database, without building it
CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb
check_place:
	$(ORFS) run RUN_SCRIPT=$(TCL)/check_place.tcl CHECK_DB=$(CHECK_DB) \
		RUN_LOG_NAME_STEM=check_place_$(basename $(notdir $(CHECK_DB)))

# content stamps of each stage's inputs (stamp.sh): they change date only
# when the content changes, so a fresh checkout redoes nothing by itself
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
STAMP = $(TCL)/stamp.sh $(PROJECT_DIR)
.PHONY: FORCE
$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(RTL) $(SDC) $(CONFIG) $(TCL)/synth.tcl
$(STAMPS)/floorplan.sha: FORCE
	@$(STAMP) $@ $(SDC) $(CONFIG) $(TCL)/setup.tcl $(TCL)/core_size.tcl $(TCL)/floorplan.tcl \
		$(TCL)/pins.tcl $(TCL)/scan.tcl $(TCL)/pdn.tcl
$(STAMPS)/global_place.sha: FORCE
	@$(STAMP) $@ $(TCL)/scan_stitch.tcl $(TCL)/scan.tcl
$(STAMPS)/cts.sha: FORCE
	@$(STAMP) $@ $(TCL)/cts.tcl $(TCL)/clock.tcl $(TCL)/clock_repair.tcl $(TCL)/port_flops.tcl \
		$(TCL)/scan_restitch.tcl $(TCL)/scan.tcl
$(STAMPS)/route.sha: FORCE
	@$(STAMP) $@ $(TCL)/global_route_pre.tcl $(TCL)/global_route_post.tcl
$(STAMPS)/finish.sha: FORCE
	@$(STAMP) $@ $(TCL)/final_report.tcl

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# global placement ends with the scan stitch (POST_GLOBAL_PLACE_TCL)
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-3_6_place_repair_timing

# the tree starts from the repaired placement (cts.tcl); a trial on an
# existing database: make cts FLOW_VARIANT=NAME -o $(RESULTS)/3_6_place_repair_timing.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_6_place_repair_timing.odb $(STAMPS)/cts.sha
	$(ORFS) run RUN_SCRIPT=$(TCL)/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) do-4_cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) do-route

# the final database, its reports and the GDS (do-finish writes no GDS)
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/finish.sha
	$(ORFS) do-finish
	$(ORFS) do-gds

# reports on a stage's database: make report STAGE=3_6_place_repair_timing
STAGE ?= 3_6_place_repair_timing
report:
	$(ORFS) run RUN_SCRIPT=$(TCL)/report.tcl REPORT_STAGE=$(STAGE) RUN_LOG_NAME_STEM=report_$(STAGE)

# floorplan and scan targets on the global placement database
# the checks read the databases as they stand and build nothing: a stale
# database would otherwise start synthesis again
PLACED_DB ?= $(RESULTS)/3_3_place_gp.odb
FLOORPLAN_DB ?= $(RESULTS)/2_floorplan.odb
floorplan_check:
	test -f $(PLACED_DB) && test -f $(FLOORPLAN_DB)
	$(ORFS) run RUN_SCRIPT=$(TCL)/check_floorplan.tcl PLACED_DB=$(PLACED_DB) \
		FLOORPLAN_DB=$(FLOORPLAN_DB) RUN_LOG_NAME_STEM=check_floorplan

# the floorplan check must fail on a damaged copy of the database: one data
# bank off the north edge, one q_ pin on the west edge
SELFTEST_DIR = $(PROJECT_DIR)/build/floorplan_selftest
floorplan_check_selftest:
	test -f $(PLACED_DB) && test -f $(FLOORPLAN_DB)
	mkdir -p $(SELFTEST_DIR)
	$(ORFS) run RUN_SCRIPT=$(TCL)/floorplan_damage.tcl PLACED_DB=$(PLACED_DB) \
		DAMAGED_DB=$(SELFTEST_DIR)/damaged.odb RUN_LOG_NAME_STEM=floorplan_damage
	if $(ORFS) run RUN_SCRIPT=$(TCL)/check_floorplan.tcl PLACED_DB=$(SELFTEST_DIR)/damaged.odb \
			FLOORPLAN_DB=$(FLOORPLAN_DB) RUN_LOG_NAME_STEM=check_floorplan_damaged \
			> $(SELFTEST_DIR)/check.log 2>&1; then \
		echo "selftest: FAIL: the check passed a damaged database"; exit 1; \
	fi
	grep -q "FAIL: macros flush north" $(SELFTEST_DIR)/check.log
	grep -q "FAIL: q_\* pins" $(SELFTEST_DIR)/check.log
	grep "check_floorplan: \(pass\|FAIL\)" $(SELFTEST_DIR)/check.log
	@echo "selftest: pass: the check fails on the damaged database"

# layout picture of a database, offscreen
PICTURE_DB ?= $(RESULTS)/3_6_place_repair_timing.odb
PICTURE_KIND ?= placement
PICTURE_PNG ?= $(PROJECT_DIR)/build/picture/$(FLOW_VARIANT)_$(basename $(notdir $(PICTURE_DB)))_$(PICTURE_KIND).png
picture:
	test -f $(PICTURE_DB)
	$(ORFS) run RUN_SCRIPT=$(TCL)/picture.tcl PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(PICTURE_PNG) PICTURE_KIND=$(PICTURE_KIND) \
		QT_QPA_PLATFORM=offscreen RUN_LOG_NAME_STEM=picture

# sign-off's early check of the constraints on the global placement database
early_gp:
	test -f $(RESULTS)/3_3_place_gp.odb
	cd $(PROJECT_DIR) && signoff run signoff/seabed_hz.toml --early $(RESULTS)/3_3_place_gp.odb --out $(EARLY_OUT)

# sign-off's early check of the constraints on the placed database
EARLY_OUT ?= $(PROJECT_DIR)/build/signoff_early
early: $(RESULTS)/3_place.odb
	cd $(PROJECT_DIR) && signoff run signoff/seabed_hz.toml --early $(RESULTS)/3_place.odb --out $(EARLY_OUT)

clean:
	rm -rf $(WORK_HOME)/results/asap7/seabed_hz/$(FLOW_VARIANT) \
		$(WORK_HOME)/logs/asap7/seabed_hz/$(FLOW_VARIANT) \
		$(WORK_HOME)/reports/asap7/seabed_hz/$(FLOW_VARIANT) \
		$(WORK_HOME)/objects/asap7/seabed_hz/$(FLOW_VARIANT)

# ECO round on the routed database, into a new database and its GDS
# make eco runs after finish (6_final into 7_eco); sign-off judges the result
# with -D final=7_eco. make eco_only runs on a database as it stands and
# builds nothing, for trials on a copy (WORK_HOME, FLOW_VARIANT).
# ECO_SPEF_DIR names sign-off's parasitics folder of this very database;
# left empty, the round extracts its own.
ECO_IN ?= 6_final
ECO_OUT ?= 7_eco
ECO_SPEF_DIR ?=
ECO_DRC_REPORT ?= $(REPORTS)/5_route_drc.rpt
ECO_ROUND = $(ORFS) run RUN_SCRIPT=$(TCL)/eco.tcl ECO_IN=$(ECO_IN) ECO_OUT=$(ECO_OUT) \
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_DRC_REPORT=$(ECO_DRC_REPORT) RUN_LOG_NAME_STEM=eco_$(ECO_OUT)

# the GDS as do-gds streams 6_final, from the round's own DEF
ECO_STREAM = $(ORFS) do-klayout_tech do-klayout do-klayout_wrap && \
	$(ORFS) --eval='eco_stream: ; mkdir -p $$(LOG_DIR) && $$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$$(DESIGN_NAME) \
		-rd in_def=$$(RESULTS_DIR)/$(ECO_OUT).def -rd in_files="$$(GDSOAS_FILES) $$(WRAPPED_GDSOAS)" \
		-rd seal_file="$$(SEAL_GDSOAS)" -rd out_file=$$(RESULTS_DIR)/$(ECO_OUT).gds \
		-rd tech_file=$$(OBJECTS_DIR)/klayout.lyt -rd layer_map=$$(GDS_LAYER_MAP) \
		-r $$(UTILS_DIR)/def2stream.py 2>&1 | tee $$(LOG_DIR)/eco_$(ECO_OUT)_stream.log' eco_stream

$(STAMPS)/eco.sha: FORCE
	@$(STAMP) $@ $(TCL)/eco.tcl $(TCL)/eco_load.tcl

$(RESULTS)/$(ECO_OUT).odb: $(RESULTS)/$(ECO_IN).odb $(STAMPS)/eco.sha
	$(ECO_ROUND)
	$(ECO_STREAM)

eco: $(RESULTS)/$(ECO_OUT).odb

eco_only:
	test -f $(RESULTS)/$(ECO_IN).odb
	$(ECO_ROUND)
	$(ECO_STREAM)

# useful skew by flavour after the round (eco_skew.tcl): make eco_skew reads
# the round's database (SKEW_IN) and writes SKEW_OUT and its GDS; it routes
# nothing. ECO_SPEF_DIR names sign-off's parasitics of SKEW_IN.
# ECO_SKEW_DATA_PASSES bounds its flavour passes on data paths.
SKEW_IN ?= 7_eco
SKEW_OUT ?= 8_eco
ECO_SKEW_DATA_PASSES ?= 20
.PHONY: eco_skew
eco_skew:
	test -f $(RESULTS)/$(SKEW_IN).odb
	$(ORFS) run RUN_SCRIPT=$(TCL)/eco_skew.tcl ECO_IN=$(SKEW_IN) ECO_OUT=$(SKEW_OUT) \
		ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_SKEW_DATA_PASSES=$(ECO_SKEW_DATA_PASSES) \
		RUN_LOG_NAME_STEM=eco_skew_$(SKEW_OUT)
	$(MAKE) --no-print-directory -f $(TCL)/Makefile eco_gds ECO_OUT=$(SKEW_OUT)

# the GDS of a stage's DEF alone
.PHONY: eco_gds
eco_gds:
	$(ECO_STREAM)

# the round must stop on parasitics that leave loaded nets bare: the
# self-test hands it the first 50,000 nets of sign-off's SPEF
ECO_SELFTEST_DIR = $(WORK_HOME)/eco_selftest
eco_selftest:
	test -f $(RESULTS)/$(ECO_IN).odb && test -f $(ECO_SPEF_DIR)/SS.spef && test -f $(ECO_SPEF_DIR)/FF.spef
	mkdir -p $(ECO_SELFTEST_DIR)
	for corner in SS FF; do \
		awk '/^\*D_NET/ { nets++ } nets > 50000 { exit } { print }' $(ECO_SPEF_DIR)/$$corner.spef \
			> $(ECO_SELFTEST_DIR)/$$corner.spef || exit 1; \
	done
	if $(ORFS) run RUN_SCRIPT=$(TCL)/eco.tcl ECO_IN=$(ECO_IN) ECO_OUT=eco_selftest \
			ECO_SPEF_DIR=$(ECO_SELFTEST_DIR) ECO_DRC_REPORT= RUN_LOG_NAME_STEM=eco_selftest \
			> $(ECO_SELFTEST_DIR)/eco.log 2>&1; then \
		echo "selftest: FAIL: the round went on with nets bare of parasitics"; exit 1; \
	fi
	grep "eco: the parasitics are not of" $(ECO_SELFTEST_DIR)/eco.log
	@echo "selftest: pass: the round stops on parasitics that leave loaded nets bare"

# handoff
# views of the final database (8_eco, else 7_eco, else 6_final) for the
# level above, into build/handoff:
# GDS, abstract LEF, netlists, SPEF, Liberty at SS and FF in mode func and
# the SDC of each mode. make handoff HANDOFF_DB=... for another database;
# its GDS must sit beside it, no older than it.
HANDOFF_DB ?= $(firstword $(wildcard $(RESULTS)/8_eco.odb $(RESULTS)/7_eco.odb) $(RESULTS)/6_final.odb)
HANDOFF_GDS ?= $(basename $(HANDOFF_DB)).gds
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/full
HANDOFF_CORES ?= 4
HANDOFF_TIMEOUT ?= 3600
HANDOFF_ORFS = OMP_NUM_THREADS=$(HANDOFF_CORES) timeout $(HANDOFF_TIMEOUT) $(ORFS) run \
	NUM_CORES=$(HANDOFF_CORES) WORK_HOME=$(HANDOFF_DIR)/orfs
HANDOFF_RUN = $(HANDOFF_ORFS) HANDOFF_SDC=$(SDC) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)
HANDOFF_FILES = gds/seabed_hz.gds lef/seabed_hz.lef verilog/seabed_hz.v verilog/seabed_hz.pg.v \
	spef/seabed_hz_SS.spef spef/seabed_hz_TT.spef spef/seabed_hz_FF.spef \
	lib/seabed_hz_SS.lib lib/seabed_hz_FF.lib sdc/seabed_hz_func.sdc sdc/seabed_hz_shift.sdc

.PHONY: handoff pin_order pin_order_check pin_order_selftest summary_loop summary_loop_selftest

handoff:
	test -f $(HANDOFF_DB) || { echo "handoff: FAIL: no database $(HANDOFF_DB)"; exit 1; }
	test -f $(HANDOFF_GDS) && test ! $(HANDOFF_GDS) -ot $(HANDOFF_DB) \
		|| { echo "handoff: FAIL: no GDS $(HANDOFF_GDS) as new as the database"; exit 1; }
	rm -rf $(addprefix $(HANDOFF_DIR)/,gds lef verilog spef lib sdc work MANIFEST.txt)
	mkdir -p $(HANDOFF_DIR)/gds
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/gds/seabed_hz.gds
	$(HANDOFF_RUN) RUN_SCRIPT=$(TCL)/handoff.tcl RUN_LOG_NAME_STEM=handoff_views
	for mode in func shift; do \
		$(HANDOFF_RUN) RUN_SCRIPT=$(TCL)/handoff_sdc.tcl HANDOFF_MODE=$$mode \
			RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	done
	for corner in SS FF; do \
		$(HANDOFF_RUN) RUN_SCRIPT=$(TCL)/handoff_timing.tcl HANDOFF_CORNER=$$corner \
			RUN_LOG_NAME_STEM=handoff_timing_$$corner || exit 1; \
	done
	cd $(HANDOFF_DIR) && for file in $(HANDOFF_FILES); do \
		test -s $$file || { echo "handoff: FAIL: $$file missing or empty"; exit 1; }; \
	done
	grep -q '^MACRO seabed_hz' $(HANDOFF_DIR)/lef/seabed_hz.lef
	for corner in SS FF; do \
		grep -q 'cell *( *"*seabed_hz"* *)' $(HANDOFF_DIR)/lib/seabed_hz_$$corner.lib || exit 1; \
	done
	{ echo "hand-off views of $(HANDOFF_DB:$(PROJECT_DIR)/%=%), written by make handoff (flow/Makefile)"; \
	  echo "gds/seabed_hz.gds: copy of $(HANDOFF_GDS:$(PROJECT_DIR)/%=%)"; \
	  sed 's|^|spef/|; s|$(PROJECT_DIR)/||g' $(HANDOFF_DIR)/spef/origin.txt; \
	  echo "lib: write_timing_model in mode func, one corner a session, constraints without set_driving_cell"; \
	  echo "sdc: $(SDC:$(PROJECT_DIR)/%=%) in each mode after the tree, written by write_sdc with SS and FF loaded"; \
	  cd $(HANDOFF_DIR) && ls -l $(HANDOFF_FILES); } > $(HANDOFF_DIR)/MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt

# the pin order page from flow/pins.tcl, and a check that it is current
PIN_ORDER = python3 $(TCL)/pin_order.py --flow-home $(FLOW_HOME)
pin_order:
	mkdir -p $(HANDOFF_DIR)
	$(PIN_ORDER) > $(HANDOFF_DIR)/pin_order.rst.tmp || { rm -f $(HANDOFF_DIR)/pin_order.rst.tmp; exit 1; }
	mv $(HANDOFF_DIR)/pin_order.rst.tmp $(PROJECT_DIR)/doc/pin_order.rst

pin_order_check:
	mkdir -p $(HANDOFF_DIR)
	$(PIN_ORDER) > $(HANDOFF_DIR)/pin_order.rst
	diff $(PROJECT_DIR)/doc/pin_order.rst $(HANDOFF_DIR)/pin_order.rst \
		|| { echo "pin_order_check: FAIL: doc/pin_order.rst differs from what flow/pin_order.py writes"; exit 1; }
	@echo "pin_order_check: pass: doc/pin_order.rst is current"

# the floorplan check on a placed database with q_valid and q_ready swapped:
# only the rule on the written pin order may fail
PIN_SELFTEST_DIR = $(HANDOFF_DIR)/pin_order_selftest
pin_order_selftest:
	test -f $(PLACED_DB) && test -f $(FLOORPLAN_DB)
	mkdir -p $(PIN_SELFTEST_DIR)
	$(HANDOFF_ORFS) RUN_SCRIPT=$(TCL)/handoff_pin_damage.tcl PLACED_DB=$(PLACED_DB) \
		DAMAGED_DB=$(PIN_SELFTEST_DIR)/swapped.odb RUN_LOG_NAME_STEM=pin_order_damage
	if $(HANDOFF_ORFS) RUN_SCRIPT=$(TCL)/check_floorplan.tcl PLACED_DB=$(PIN_SELFTEST_DIR)/swapped.odb \
			FLOORPLAN_DB=$(FLOORPLAN_DB) RUN_LOG_NAME_STEM=check_floorplan_swapped \
			> $(PIN_SELFTEST_DIR)/check.log 2>&1; then \
		echo "selftest: FAIL: the floorplan check passed swapped q_ pins"; exit 1; \
	fi
	grep "FAIL: pins as in the written pin order" $(PIN_SELFTEST_DIR)/check.log
	test $$(grep -c "check_floorplan: FAIL" $(PIN_SELFTEST_DIR)/check.log) -eq 1
	@echo "selftest: pass: only the pin order rule fails on swapped q_valid and q_ready"

# setup slack of the summary loop registers in hz_sum at SS, mode func, on a
# signed-off database; SUMMARY_NOTE adds a line to the report
SUMMARY_DB ?= $(HANDOFF_DB)
SUMMARY_INSTANCE ?= u_sum
SUMMARY_DIR ?= $(HANDOFF_DIR)/summary_loop
SUMMARY_NOTE ?=
SUMMARY_REPORT = python3 $(TCL)/summary_loop.py
summary_loop:
	test -f $(SUMMARY_DB)
	mkdir -p $(SUMMARY_DIR)
	rm -f $(SUMMARY_DIR)/endpoints.tsv $(SUMMARY_DIR)/summary_loop.txt
	$(HANDOFF_ORFS) RUN_SCRIPT=$(TCL)/summary_loop.tcl SUMMARY_DB=$(SUMMARY_DB) \
		SUMMARY_SIGNOFF=$(HANDOFF_SIGNOFF) SUMMARY_INSTANCE=$(SUMMARY_INSTANCE) SUMMARY_SDC=$(SDC) \
		SUMMARY_OUT=$(SUMMARY_DIR)/endpoints.tsv RUN_LOG_NAME_STEM=summary_loop
	$(SUMMARY_REPORT) $(SUMMARY_DIR)/endpoints.tsv $(RTL_DIR)/hz_sum.v --note "$(SUMMARY_NOTE)" \
		> $(SUMMARY_DIR)/summary_loop.tmp || { rm -f $(SUMMARY_DIR)/summary_loop.tmp; exit 1; }
	mv $(SUMMARY_DIR)/summary_loop.tmp $(SUMMARY_DIR)/summary_loop.txt
	cat $(SUMMARY_DIR)/summary_loop.txt

# the report on the endpoints of the last run with the wb_rec registers gone,
# and with one line cut short
SUMMARY_SELFTEST_DIR = $(SUMMARY_DIR)/selftest
summary_loop_selftest:
	test -f $(SUMMARY_DIR)/endpoints.tsv
	mkdir -p $(SUMMARY_SELFTEST_DIR)
	awk -F '\t' -v OFS='\t' -v group="$(SUMMARY_INSTANCE)/wb_rec[" \
		'$$1 == "register" && index($$2, group) == 1 { next } $$1 == "register" { count++ } $$1 == "end" { $$2 = count } { print }' \
		$(SUMMARY_DIR)/endpoints.tsv > $(SUMMARY_SELFTEST_DIR)/no_wb_rec.tsv
	if $(SUMMARY_REPORT) $(SUMMARY_SELFTEST_DIR)/no_wb_rec.tsv $(RTL_DIR)/hz_sum.v \
			> $(SUMMARY_SELFTEST_DIR)/no_wb_rec.log 2>&1; then \
		echo "selftest: FAIL: the report passed endpoints without wb_rec"; exit 1; \
	fi
	grep "summary_loop: FAIL: register group wb_rec is missing" $(SUMMARY_SELFTEST_DIR)/no_wb_rec.log
	awk -F '\t' -v OFS='\t' '$$1 == "register" && !cut { NF = 5; cut = 1 } { print }' \
		$(SUMMARY_DIR)/endpoints.tsv > $(SUMMARY_SELFTEST_DIR)/cut_line.tsv
	if $(SUMMARY_REPORT) $(SUMMARY_SELFTEST_DIR)/cut_line.tsv $(RTL_DIR)/hz_sum.v \
			> $(SUMMARY_SELFTEST_DIR)/cut_line.log 2>&1; then \
		echo "selftest: FAIL: the report passed a line cut short"; exit 1; \
	fi
	grep "summary_loop: FAIL: .* line [0-9]* unread" $(SUMMARY_SELFTEST_DIR)/cut_line.log
	@echo "selftest: pass: the summary loop report fails without wb_rec and on a line cut short"

# unit synthesis at SS with ideal clocks and the logic delay of every stage:
# make -f flow/Makefile -j8 unit_stages [UNIT_RTL_DIR=...] [UNIT_RECORD=...]
# every unit is its own top, one single-threaded yosys and sta run each
UNIT_RTL_DIR ?= rtl
UNIT_OUT = $(PROJECT_DIR)/build/unit_stages
UNITS = hz_in hz_sum hz_mq hz_merge hz_rebuild hz_l2 hz_apb hz_out
UNIT_BLOCKS = hz_refit hz_refit_point hz_refit_fit hz_refit_ahead hz_refit_lanes hz_refit_check \
	hz_refit_range hz_xbuf hz_merge_point hz_merge_difference hz_merge_corner hz_merge_tightening \
	hz_merge_address hz_merge_xbuf_head hz_merge_bank_port
UNIT_CLOCK_PERIOD = 889
UNIT_STAGE_LIMIT = 520
UNIT_TIME_LIMIT = 2400
unit_path = $(if $(filter /%,$(1)),$(1),$(PROJECT_DIR)/$(1))
UNIT_RTL_PATH = $(call unit_path,$(UNIT_RTL_DIR))
UNIT_RTL = $(sort $(wildcard $(UNIT_RTL_PATH)/*.v))
UNIT_NETLISTS = $(foreach unit,$(UNITS),$(UNIT_OUT)/$(unit)/netlist.v)
UNIT_REPORTS = $(foreach unit,$(UNITS),$(UNIT_OUT)/$(unit)/stages.txt)
UNIT_ENV = UNIT_FLOW_VARS=$(UNIT_OUT)/flow_vars.tcl UNIT_RTL_DIR=$(UNIT_RTL_PATH) \
	UNIT_CLOCK_PERIOD=$(UNIT_CLOCK_PERIOD) UNIT_TOP=$* UNIT_WORK=$(@D)

# run record: the short copy of the summary, and the commit whose rtl/ the
# RTL folder must equal
UNIT_RECORD ?=
UNIT_RECORD_UNITS = hz_merge hz_refit hz_xbuf hz_mq hz_l2 hz_rebuild
UNIT_RECORD_COMMIT ?=
UNIT_SUMMARY = python3 $(TCL)/unit_stages.py --limit $(UNIT_STAGE_LIMIT) --blocks $(UNIT_BLOCKS)

.PHONY: unit_stages unit_stages_selftest

unit_stages: $(UNIT_REPORTS)
	$(UNIT_SUMMARY) --rtl $(UNIT_RTL_PATH) --out $(UNIT_OUT)/summary.txt \
		$(if $(UNIT_RECORD),--record $(call unit_path,$(UNIT_RECORD)) --record-units $(UNIT_RECORD_UNITS) \
		$(if $(UNIT_RECORD_COMMIT),--record-commit $(UNIT_RECORD_COMMIT)) \
		--command "make -f flow/Makefile unit_stages UNIT_RTL_DIR=$(UNIT_RTL_DIR) UNIT_RECORD=$(UNIT_RECORD)$(if $(UNIT_RECORD_COMMIT), UNIT_RECORD_COMMIT=$(UNIT_RECORD_COMMIT))") \
		$(UNIT_OUT) $(UNITS)

# the settings of flow/config.mk as the flow evaluates them; the file is
# written again only when a setting changes
UNIT_SETTINGS = LIB_FILES DONT_USE_CELLS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_GUT \
	SYNTH_MOCK_LARGE_MEMORIES ABC_AREA SYNTH_WRAPPED_OPERATORS SWAP_ARITH_OPERATORS \
	SYNTH_OPERATIONS_ARGS SYNTH_OPT_HIER SYNTH_KEEP_MODULES SYNTH_RETIME_MODULES SYNTH_BLACKBOXES \
	DFF_LIB_FILE DFF_MAP_FILE VERILOG_INCLUDE_DIRS VERILOG_TOP_PARAMS SYNTH_HDL_FRONTEND \
	VERILOG_DEFINES SYNTH_SLANG_ARGS CLKGATE_MAP_FILE SYNTH_ARGS FLOW_HOME SYNTH_HIER_SEPARATOR \
	SCRIPTS_DIR SYNTH_MEMORY_MAX_BITS ADDER_MAP_FILE LATCH_MAP_FILE CLOCK_GATE_CELL \
	CLOCK_GATE_MIN_FLOPS ABC_DRIVER_CELL ABC_LOAD_IN_FF ABC_CLOCK_PERIOD_IN_PS \
	TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SYNTH_INSBUF MIN_BUF_CELL_AND_PORTS
$(UNIT_OUT)/flow_vars.tcl: FORCE
	@mkdir -p $(@D)
	@$(ORFS) $(addprefix print-,$(UNIT_SETTINGS)) \
		| sed -n 's/^\([A-Z0-9_]*\): *\(.*\)$$/set flow(\1) {\2}/p' > $@.new
	@test "$$(wc -l < $@.new)" -eq $(words $(UNIT_SETTINGS)) \
		|| { echo "unit_stages: the flow settings could not be read"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "unit_stages: flow settings written"; fi

# the stamp names the RTL folder, so moving between folders synthesizes again
$(UNIT_OUT)/rtl.sha: FORCE
	@$(STAMP) $@ $(UNIT_RTL) $(TCL)/unit_synth.tcl

$(UNIT_NETLISTS): $(UNIT_OUT)/%/netlist.v: $(UNIT_OUT)/rtl.sha $(UNIT_OUT)/flow_vars.tcl
	@mkdir -p $(@D)
	rm -f $@ $(@D)/stages.txt
	$(UNIT_ENV) timeout $(UNIT_TIME_LIMIT) yosys -c $(TCL)/unit_synth.tcl > $(@D)/synth.log 2>&1 \
		|| { rm -f $@; tail -20 $(@D)/synth.log; echo "unit_stages: synthesis of $* failed"; exit 1; }

$(UNIT_REPORTS): $(UNIT_OUT)/%/stages.txt: $(UNIT_OUT)/%/netlist.v $(TCL)/unit_timing.tcl
	rm -f $@
	$(UNIT_ENV) timeout $(UNIT_TIME_LIMIT) sta -no_splash -exit -threads 1 $(TCL)/unit_timing.tcl \
		> $(@D)/timing.log 2>&1 \
		|| { rm -f $@; tail -20 $(@D)/timing.log; echo "unit_stages: timing of $* failed"; exit 1; }

# the summary must reject a truncated report and one with a stage over the
# limit, and pass the intact report they are made from
UNIT_SELFTEST = $(UNIT_OUT)/selftest
unit_stages_selftest: $(UNIT_OUT)/hz_out/stages.txt
	rm -rf $(UNIT_SELFTEST)
	mkdir -p $(UNIT_SELFTEST)/intact/hz_out $(UNIT_SELFTEST)/truncated/hz_out $(UNIT_SELFTEST)/slow/hz_out
	cp $< $(UNIT_SELFTEST)/intact/hz_out/stages.txt
	head -n $$(( $$(wc -l < $<) / 2 )) $< > $(UNIT_SELFTEST)/truncated/hz_out/stages.txt
	awk -F '\t' -v OFS='\t' '!done && $$1 == "path" && $$2 == "reg-reg" { $$7 = "600.0"; done = 1 } { print }' \
		$< > $(UNIT_SELFTEST)/slow/hz_out/stages.txt
	grep -qP '\t600\.0\t' $(UNIT_SELFTEST)/slow/hz_out/stages.txt
	$(UNIT_SUMMARY) --rtl $(UNIT_RTL_PATH) --out $(UNIT_SELFTEST)/intact.txt $(UNIT_SELFTEST)/intact hz_out \
		> $(UNIT_SELFTEST)/intact.log 2>&1 \
		|| { cat $(UNIT_SELFTEST)/intact.log; echo "selftest: FAIL: the intact report was rejected"; exit 1; }
	for damage in truncated slow; do \
		if $(UNIT_SUMMARY) --rtl $(UNIT_RTL_PATH) --out $(UNIT_SELFTEST)/$$damage.txt \
				$(UNIT_SELFTEST)/$$damage hz_out > $(UNIT_SELFTEST)/$$damage.log 2>&1; then \
			echo "selftest: FAIL: the $$damage report passed"; exit 1; \
		fi; \
	done
	grep -q "no end line" $(UNIT_SELFTEST)/truncated.log
	grep -q "stage of 600.0 ps over $(UNIT_STAGE_LIMIT) ps" $(UNIT_SELFTEST)/slow.log
	cat $(UNIT_SELFTEST)/truncated.log $(UNIT_SELFTEST)/slow.log
	@echo "selftest: pass: the summary rejects both damaged reports"
