# seabed_hz
# make lint | bench | function | synth | floorplan | place | cts | route | finish | early | ci | signoff
# make release_scripts | handoff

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

# the whole sign-off from a clean checkout: the flow to the final database,
# the ECO round on it (7_eco) with sign-off's own extraction of that
# database, the skew stage on the round's database (8_eco) with sign-off's
# extraction of 7_eco, sign-off on 8_eco, then the project's own scripts
FLOW_VARIANT ?= base
RESULTS = build/flow/results/asap7/seabed_hz/$(FLOW_VARIANT)
RUN = -D variant=$(FLOW_VARIANT)
signoff: finish
	signoff run $(CONFIG) $(RUN) --only parasitics -D final=6_final --out $(OUT)/final_6
	$(FLOW) eco ECO_SPEF_DIR=$(CURDIR)/$(OUT)/final_6/parasitics
	signoff run $(CONFIG) $(RUN) --only parasitics -D final=7_eco --out $(OUT)/eco_7
	$(FLOW) eco_skew ECO_SPEF_DIR=$(CURDIR)/$(OUT)/eco_7/parasitics
	signoff run $(CONFIG) $(RUN) -D final=8_eco --out $(OUT)/full
	$(MAKE) --no-print-directory release_scripts

# the project's own scripts beside sign-off: the scan flush through every
# chain of the final netlist, the four-state X-check of the RTL, the summary
# loop report on the final database with sign-off's parasitics, the own
# checks, and the self-test of each; results go to build/release
RELEASE_DB = $(RESULTS)/8_eco.odb
RELEASE_SPEF = $(RESULTS)/7_eco.spef
RELEASE_SIGNOFF = $(OUT)/full
RELEASE_OUT = $(CURDIR)/build/release
.PHONY: release_scripts
release_scripts:
	$(MAKE) --no-print-directory -f tb/scan/Makefile scan_flush scan_flush_selftest \
		NETLIST=$(RELEASE_DB:.odb=.v) SCAN_OUT=$(RELEASE_OUT)/scan_flush
	$(MAKE) --no-print-directory -f tb/xcheck/Makefile -j3 xcheck XCHECK_OUT=$(RELEASE_OUT)/xcheck
	$(MAKE) --no-print-directory -f tb/xcheck/Makefile -j2 xcheck_selftest XCHECK_OUT=$(RELEASE_OUT)/xcheck
	$(FLOW) summary_loop summary_loop_selftest SUMMARY_DB=$(CURDIR)/$(RELEASE_DB) \
		HANDOFF_SIGNOFF=$(CURDIR)/$(RELEASE_SIGNOFF) SUMMARY_DIR=$(RELEASE_OUT)/summary_loop
	$(MAKE) --no-print-directory -f flow/checks/Makefile all selftest summary \
		FLOORPLAN_DB=$(CURDIR)/$(RESULTS)/2_floorplan.odb \
		ROUTED_DB=$(CURDIR)/$(RELEASE_DB) CLOCK_DB=$(CURDIR)/$(RELEASE_DB) LAYOUT_DB=$(CURDIR)/$(RELEASE_DB) \
		CLOCK_SPEF=$(CURDIR)/$(RELEASE_SPEF) CHECKS_OUT=$(RELEASE_OUT)/own_checks

# views of the signed-off database with the parasitics of its sign-off run
# into build/handoff; the pin order page and its checks, and the summary loop
# report (flow/Makefile)
.PHONY: handoff pin_order pin_order_check pin_order_selftest summary_loop summary_loop_selftest
handoff:
	$(FLOW) handoff HANDOFF_DB=$(CURDIR)/$(RELEASE_DB) HANDOFF_SIGNOFF=$(CURDIR)/$(RELEASE_SIGNOFF)
pin_order pin_order_check pin_order_selftest summary_loop summary_loop_selftest:
	$(FLOW) $@
