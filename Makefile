# ============================================================================
# Makefile : build of backnang-zrop from RTL to hand-off views
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/config.mk
include flow/slice.mk
include flow/top.mk
include model/model.mk
include flow/checks.mk
include flow/handoff.mk
include flow/crossing.mk

.PHONY: help
help:
	@echo "Checks: ci (the CI steps), xcheck (four-state reset check), check-ports, model"
	@echo "Slice:  slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-global-route"
	@echo "        slice-route slice-final slice-views slice-views-cts slice-abstract-placed"
	@echo "        ci-slice (synthesis to global placement with its checks)"
	@echo "        check-floorplan-slice"
	@echo "Top:    top-synth top-floorplan top-pdn top-place top-cts top-route top-final"
	@echo "Sign-off: signoff (every level and own check), flat-timing, scan-flush-slice, scan-flush-top"
	@echo "Settings: THREADS=$(THREADS)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
XCHECK_BUILD := build/xcheck
XCHECK_FILES := rtl/zrop_pkg.sv $(filter-out rtl/zrop_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  tb/zrop_xcheck_tb.sv tb/icg_model.v tb/fakeram_256x128_model.v models/fakeregfile_64x64.v

# Port lists of both levels, the slice at LANES = 16 and 8, against the
# interface's port tables. The macros and the clock gate cell are read as
# black boxes from the kit's Liberty.
PORTS_BUILD := build/ports
PORTS_LIBS  := $(SRAM_LIBS) $(TOP_REGFILE_LIB) $(filter %_SEQ_RVT_TT_nldm_220123.lib,$(LIBS_TT))

.PHONY: xcheck ci check-ports
check-ports:
	@mkdir -p $(PORTS_BUILD)
	python3 scripts/check_ports.py --yosys $(YOSYS) $(addprefix --lib ,$(PORTS_LIBS)) \
	  --work $(PORTS_BUILD) | tee $(PORTS_BUILD)/ports.log
	@grep -q '^PORTS PASS' $(PORTS_BUILD)/ports.log

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	iverilog -g2012 -o $(XCHECK_BUILD)/xcheck.vvp -s zrop_xcheck_tb $(XCHECK_FILES)
	vvp -n $(XCHECK_BUILD)/xcheck.vvp | tee $(XCHECK_BUILD)/xcheck.log
	@grep -q '^XCHECK PASS' $(XCHECK_BUILD)/xcheck.log

ci:
	bash scripts/ci.sh
