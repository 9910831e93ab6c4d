# seabed_hz
# make lint | bench | function | synth | floorplan | place | cts | route | finish | early | ci | signoff
# make eco | eco_signoff | release_scripts | handoff

CONFIG = signoff/seabed_hz.toml
OUT = build/signoff
FLOW = $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: checks checks_selftest scan_flush scan_flush_selftest xcheck xcheck_selftest lint bench function synth floorplan place place_repair cts route finish early ci signoff lock

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module seabed_hz flow/lint.vlt rtl/*.v tb/models/*.v

lock:
	signoff lock

# testbench on the RTL, with the design checks
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(OUT)/bench

# bench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/function

synth floorplan place place_repair cts route finish:
	$(FLOW) $@

# constraints and taps on the placed database
early:
	$(FLOW) early EARLY_OUT=$(CURDIR)/$(OUT)/early

# four-state simulation of the RTL after reset (Icarus), and its self-test
xcheck xcheck_selftest:
	$(MAKE) --no-print-directory -f tb/xcheck/Makefile -j3 $@

# scan chain flush on the final netlist (NETLIST=... for another), and its
# self-test on a broken chain
scan_flush scan_flush_selftest:
	$(MAKE) --no-print-directory -f tb/scan/Makefile $@

# own checks of the layout: utilization, clock, SLVT share, cells by unit
checks:
	$(MAKE) --no-print-directory -f flow/checks/Makefile all summary
checks_selftest:
	$(MAKE) --no-print-directory -f flow/checks/Makefile selftest

# what CI runs on every landing
ci:
	bash .ci/checks

# the whole sign-off from a clean checkout, release by release
# release 1.0: the flow to the final database, the ECO round on it (7_eco)
# with sign-off's own extraction of that database, the skew stage on the
# round's database (8_eco) with sign-off's extraction of 7_eco, and sign-off
# on 8_eco. release 1.1: the hierarchical-Z disable as a functional ECO on
# 8_eco (eco/Makefile) and sign-off of 9_hz_disable with its own
# configuration. each release then runs the project's own scripts.
RESULTS = build/flow/results/asap7/seabed_hz/base
ECO_CONFIG = signoff/seabed_hz_eco.toml
signoff: finish
	signoff run $(CONFIG) --only parasitics -D final=6_final --out $(OUT)/final_6
	$(FLOW) eco ECO_SPEF_DIR=$(CURDIR)/$(OUT)/final_6/parasitics
	signoff run $(CONFIG) --only parasitics -D final=7_eco --out $(OUT)/eco_7
	$(FLOW) eco_skew ECO_SPEF_DIR=$(CURDIR)/$(OUT)/eco_7/parasitics
	signoff run $(CONFIG) -D final=8_eco --out $(OUT)/full
	$(MAKE) --no-print-directory release_scripts RELEASE=1.0 RELEASE_DB=$(RESULTS)/8_eco.odb \
		RELEASE_SPEF=$(RESULTS)/7_eco.spef RELEASE_SIGNOFF=$(OUT)/full RELEASE_RTL=rtl
	$(MAKE) --no-print-directory -f eco/Makefile eco ECO_SPEF_DIR=$(CURDIR)/$(OUT)/full/parasitics
	signoff run $(ECO_CONFIG) --out $(OUT)/eco
	$(MAKE) --no-print-directory release_scripts RELEASE=1.1 RELEASE_DB=$(RESULTS)/9_hz_disable.odb \
		RELEASE_SPEF=$(RESULTS)/9_hz_disable.spef RELEASE_SIGNOFF=$(OUT)/eco RELEASE_RTL=build/eco/src/rtl

# the project's own scripts beside sign-off, on one release: the scan flush
# through every chain of its netlist, the four-state X-check of its RTL, the
# summary loop report on its database with sign-off's parasitics, the own
# checks, and the self-test of each; results go to build/release/RELEASE
RELEASE ?= 1.0
RELEASE_DB ?= $(RESULTS)/8_eco.odb
RELEASE_SPEF ?= $(RESULTS)/7_eco.spef
RELEASE_SIGNOFF ?= $(OUT)/full
RELEASE_RTL ?= rtl
RELEASE_OUT = $(CURDIR)/build/release/$(RELEASE)
.PHONY: release_scripts
release_scripts:
	$(MAKE) --no-print-directory -f tb/scan/Makefile scan_flush scan_flush_selftest \
		NETLIST=$(RELEASE_DB:.odb=.v) SCAN_OUT=$(RELEASE_OUT)/scan_flush
	$(MAKE) --no-print-directory -f tb/xcheck/Makefile -j3 xcheck XCHECK_RTL=$(RELEASE_RTL) \
		XCHECK_OUT=$(RELEASE_OUT)/xcheck
	$(MAKE) --no-print-directory -f tb/xcheck/Makefile -j2 xcheck_selftest XCHECK_RTL=$(RELEASE_RTL) \
		XCHECK_OUT=$(RELEASE_OUT)/xcheck
	$(FLOW) summary_loop summary_loop_selftest SUMMARY_DB=$(CURDIR)/$(RELEASE_DB) \
		HANDOFF_SIGNOFF=$(CURDIR)/$(RELEASE_SIGNOFF) SUMMARY_DIR=$(RELEASE_OUT)/summary_loop \
		RTL_DIR=$(CURDIR)/$(RELEASE_RTL) SUMMARY_NOTE="release $(RELEASE)"
	$(MAKE) --no-print-directory -f flow/checks/Makefile all selftest summary \
		FLOORPLAN_DB=$(CURDIR)/$(dir $(RELEASE_DB))2_floorplan.odb \
		ROUTED_DB=$(CURDIR)/$(RELEASE_DB) CLOCK_DB=$(CURDIR)/$(RELEASE_DB) LAYOUT_DB=$(CURDIR)/$(RELEASE_DB) \
		CLOCK_SPEF=$(CURDIR)/$(RELEASE_SPEF) CHECKS_OUT=$(RELEASE_OUT)/own_checks

# release 1.1 alone, on release 1.0's signed-off database: the patched copy,
# its synthesis, the ECO and its sign-off
.PHONY: eco eco_signoff
eco:
	$(MAKE) --no-print-directory -f eco/Makefile eco ECO_SPEF_DIR=$(CURDIR)/$(OUT)/full/parasitics
eco_signoff: eco
	signoff run $(ECO_CONFIG) --out $(OUT)/eco

# handoff
# views of the latest release into build/handoff: release 1.1's database
# with the parasitics of its sign-off run once it exists, else release
# 1.0's (make handoff_1.0 keeps release 1.0's views in build/handoff_1.0).
# The pin order page and its checks, and the summary loop report
# (flow/Makefile).
HANDOFF_RELEASE = $(if $(wildcard $(RESULTS)/9_hz_disable.odb),1.1,1.0)
HANDOFF_1.1 = HANDOFF_DB=$(CURDIR)/$(RESULTS)/9_hz_disable.odb HANDOFF_SIGNOFF=$(CURDIR)/$(OUT)/eco
HANDOFF_1.0 = HANDOFF_DB=$(CURDIR)/$(RESULTS)/8_eco.odb HANDOFF_SIGNOFF=$(CURDIR)/$(OUT)/full
.PHONY: handoff handoff_1.0 pin_order pin_order_check pin_order_selftest summary_loop summary_loop_selftest
handoff:
	$(FLOW) handoff $(HANDOFF_$(HANDOFF_RELEASE))
handoff_1.0:
	$(FLOW) handoff $(HANDOFF_1.0) HANDOFF_DIR=$(CURDIR)/build/handoff_1.0
pin_order pin_order_check pin_order_selftest summary_loop summary_loop_selftest:
	$(FLOW) $@
