# X-check of seabed_hz: four-state simulation in Icarus Verilog in which no
# control output is unknown (X or Z) after reset.
#
#   make -f tb/xcheck/Makefile xcheck           run the X-check on rtl/
#   make -f tb/xcheck/Makefile xcheck_selftest  run it on damaged copies of
#                                               rtl/; fails if it passes there
#
# Runs go to build/xcheck. Icarus is single-threaded: each run uses one
# thread, and make -j N runs up to N of them at once.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/tb/xcheck
# RTL folder under test, and the runs' folder (XCHECK_RTL, XCHECK_OUT)
XCHECK_RTL ?= rtl
XCHECK_OUT ?= build/xcheck
RTL := $(abspath $(XCHECK_RTL))
BUILD := $(abspath $(XCHECK_OUT))
RUN := bash $(HERE)/run_xcheck.sh

# Variants of the bench, each a vvp plusarg set:
#   clocked        inputs X for 20 ns with both clocks running, then payload
#                  inputs 0 while idle
#   clocked_datax  as clocked, with payload inputs X while their valid is low
#   stopped        inputs X for 20 ns with both clocks stopped, so that every
#                  register enters reset at X
VARIANTS := clocked clocked_datax stopped
VARIANT_clocked_ARGS :=
VARIANT_clocked_datax_ARGS := +data_x
VARIANT_stopped_ARGS := +stop_clocks

# name:plusarg words for shell loops; a variant has at most one plusarg
VARIANT_PAIRS := $(foreach v,$(VARIANTS),$(v):$(VARIANT_$(v)_ARGS))

.PHONY: xcheck xcheck_selftest $(addprefix xcheck_,$(VARIANTS))

# The X-check passes when every variant passes.
xcheck: $(addprefix xcheck_,$(VARIANTS))
	@echo "XCHECK TARGET PASS: $(VARIANTS)"

$(addprefix xcheck_,$(VARIANTS)): xcheck_%:
	@echo "xcheck $*: $(XCHECK_RTL), plusargs '$(VARIANT_$*_ARGS)'"
	@$(RUN) $(BUILD)/$* $(RTL) $(VARIANT_$*_ARGS)

# Self-test cases. Each case removes one reset assignment of a control
# register that drives an output, in a copy of one RTL file:
#   apb_pready   hz_apb.v, the apb_presetn reset of apb_pready. The register
#                then holds X from reset until the first APB access
#                completes, unless an X-phase clock edge has already given
#                it a value through the default arm of the access state case.
#   l2_rq_valid  hz_l2.v, the core reset of l2_rq_valid. The register then
#                holds X until the first clk rising edge after the internal
#                reset register falls: the first checked cycle only.
# DAMAGE_<case>_FILE is the file, DAMAGE_<case>_SED the sed script that
# deletes the line, DAMAGE_<case>_LINE the deleted line (checked with diff).
SELFTEST_CASES := apb_pready l2_rq_valid

DAMAGE_apb_pready_FILE := hz_apb.v
DAMAGE_apb_pready_SED := /if (!apb_presetn) begin/,/end else begin/{/apb_pready <= 1'b0;/d}
DAMAGE_apb_pready_LINE := apb_pready <= 1'b0;

DAMAGE_l2_rq_valid_FILE := hz_l2.v
DAMAGE_l2_rq_valid_SED := /l2_rq_valid <= 1'b0;/d
DAMAGE_l2_rq_valid_LINE := l2_rq_valid <= 1'b0;

.PHONY: $(addprefix xcheck_selftest_,$(SELFTEST_CASES))

xcheck_selftest: $(addprefix xcheck_selftest_,$(SELFTEST_CASES))
	@echo "SELFTEST PASS: the X-check fails on every damaged copy ($(SELFTEST_CASES))"

# One self-test case. It passes when the damage removed exactly the named
# line, every variant ran to a verdict, and at least one variant ended with
# XCHECK FAIL and named the damaged output; the X-check as a whole then fails.
# Any other result, including a variant that did not run, fails the case.
$(addprefix xcheck_selftest_,$(SELFTEST_CASES)): xcheck_selftest_%:
	@echo "xcheck_selftest $*: damaged register $* in $(DAMAGE_$*_FILE), reset assignment removed"
	@rm -rf $(BUILD)/bad/$*
	@mkdir -p $(BUILD)/bad/$*/rtl
	@cp $(RTL)/*.v $(BUILD)/bad/$*/rtl/
	@sed -i "$(DAMAGE_$*_SED)" $(BUILD)/bad/$*/rtl/$(DAMAGE_$*_FILE)
	@# exactly one line removed, and it is the reset assignment
	@diff $(RTL)/$(DAMAGE_$*_FILE) $(BUILD)/bad/$*/rtl/$(DAMAGE_$*_FILE) > $(BUILD)/bad/$*/damage.diff; \
	removed=$$(grep -c '^< ' $(BUILD)/bad/$*/damage.diff); \
	added=$$(grep -c '^> ' $(BUILD)/bad/$*/damage.diff); \
	if [ "$$removed" -ne 1 ] || [ "$$added" -ne 0 ] || ! grep -qF "$(DAMAGE_$*_LINE)" $(BUILD)/bad/$*/damage.diff; then \
	  echo "SELFTEST FAIL $*: the damage did not remove exactly the line '$(DAMAGE_$*_LINE)'"; \
	  cat $(BUILD)/bad/$*/damage.diff; \
	  exit 1; \
	fi; \
	echo "xcheck_selftest $*: removed $(DAMAGE_$*_FILE) line $$(head -n 1 $(BUILD)/bad/$*/damage.diff | sed 's/d.*//'): $(DAMAGE_$*_LINE)"
	@caught=""; \
	missed=""; \
	for pair in $(VARIANT_PAIRS); do \
	  v=$${pair%%:*}; \
	  args=$${pair#*:}; \
	  echo "xcheck_selftest $*: variant $$v"; \
	  $(RUN) $(BUILD)/bad/$*/$$v $(BUILD)/bad/$*/rtl $$args; \
	  rc=$$?; \
	  if [ "$$rc" -eq 1 ] && grep -q "^XCHECK unknown: $* at" $(BUILD)/bad/$*/$$v/sim.log; then \
	    caught="$$caught $$v"; \
	  elif [ "$$rc" -eq 0 ] || [ "$$rc" -eq 1 ]; then \
	    missed="$$missed $$v"; \
	  else \
	    echo "SELFTEST FAIL $*: variant $$v did not run to a verdict (exit code $$rc)"; \
	    exit 1; \
	  fi; \
	done; \
	echo "xcheck_selftest $*: variants that fail and name $*:$${caught:- none}"; \
	echo "xcheck_selftest $*: variants that do not:$${missed:- none}"; \
	if [ -z "$$caught" ]; then \
	  echo "SELFTEST FAIL $*: the X-check passes on RTL without the reset of $*"; \
	  exit 1; \
	fi; \
	echo "xcheck_selftest $*: the X-check fails on RTL without the reset of $*, as expected"
