# ============================================================================
# checks.mk : scan flush, flat timing and the sign-off run
# ============================================================================
# Each level's netlist is written from its final database, and every chain
# is flushed with scan_en at 1. Chains 0 to 7 of the top run through the
# slices, so its flush reads the slice netlist too. The runs without delays
# are quick connectivity checks, and one clock edge reaches every flop in the
# same time step there.

SCAN_FLUSH_BUILD         ?= build/scan_flush
SCAN_FLUSH_SLICE_ODB     ?= $(SLICE_BUILD)/6_final.odb
SCAN_FLUSH_TOP_ODB       ?= $(TOP_BUILD)/6_final.odb
SCAN_FLUSH_SLICE_NETLIST ?= $(SCAN_FLUSH_BUILD)/$(SLICE).v
SCAN_FLUSH_TOP_NETLIST   ?= $(SCAN_FLUSH_BUILD)/$(TOP).v
SCAN_FLUSH               := python3 scripts/scan_flush.py
SCAN_FLUSH_TOP_CHAINS    ?= 13

.PHONY: scan-flush-slice scan-flush-top

$(SCAN_FLUSH_BUILD)/$(SLICE).v: $(SCAN_FLUSH_SLICE_ODB) scripts/scan_flush.tcl
	@mkdir -p $(@D)
	SCAN_FLUSH_ODB=$< SCAN_FLUSH_NETLIST=$@ $(OPENROAD) -exit -no_init scripts/scan_flush.tcl

$(SCAN_FLUSH_BUILD)/$(TOP).v: $(SCAN_FLUSH_TOP_ODB) scripts/scan_flush.tcl
	@mkdir -p $(@D)
	SCAN_FLUSH_ODB=$< SCAN_FLUSH_NETLIST=$@ $(OPENROAD) -exit -no_init scripts/scan_flush.tcl

scan-flush-slice: $(SCAN_FLUSH_SLICE_NETLIST)
	@mkdir -p $(SCAN_FLUSH_BUILD)
	$(SCAN_FLUSH) --top $(SLICE) --clock clk --work $(SCAN_FLUSH_BUILD)/slice \
	  $(SCAN_FLUSH_SLICE_NETLIST) | tee $(SCAN_FLUSH_BUILD)/slice.log
	@grep -q '^SCAN FLUSH PASS' $(SCAN_FLUSH_BUILD)/slice.log

# Chains 0 to 7 pass through the slices, chain 8 holds the hclk flops and
# chains 9 to 12 the top's own clk flops.
# The kit's model of fakeregfile_64x64 has the wrong ports, so the
# project's own model stands in for it.
scan-flush-top: $(SCAN_FLUSH_TOP_NETLIST) $(SCAN_FLUSH_SLICE_NETLIST)
	@mkdir -p $(SCAN_FLUSH_BUILD)
	$(SCAN_FLUSH) --top $(TOP) --clock clk --clock hclk --chains $(SCAN_FLUSH_TOP_CHAINS) \
	  --model models/fakeregfile_64x64.v \
	  --work $(SCAN_FLUSH_BUILD)/top $(SCAN_FLUSH_TOP_NETLIST) $(SCAN_FLUSH_SLICE_NETLIST) \
	  | tee $(SCAN_FLUSH_BUILD)/top.log
	@grep -q '^SCAN FLUSH PASS' $(SCAN_FLUSH_BUILD)/top.log

# ----------------------------------------------------------------------------
# Scan flush with delays
# ----------------------------------------------------------------------------
# The same flush on the same netlists, with each level's delays written from
# its final database and extraction at SS and at FF. Every slice instance
# takes the slice's own file. SS runs on the largest value of each delay
# triple and FF on the smallest. Icarus reads no timing checks, so a flop
# samples SI at its clock edge with no setup or hold time: the run shows
# which edge each bit meets, and sign-off's timing judges the margins.
SCAN_FLUSH_CORNERS  := SS FF
SCAN_FLUSH_DELAY_SS := max
SCAN_FLUSH_DELAY_FF := min
SCAN_FLUSH_SLICE_SPEF_STEM ?= $(SLICE_BUILD)/6_final
SCAN_FLUSH_TOP_SPEF_STEM   ?= $(TOP_BUILD)/6_final
SCAN_FLUSH_SLICE_VIEW_SS   := $(TOP_SLICE_LIB)
SCAN_FLUSH_SLICE_VIEW_FF   := $(TOP_SLICE_LIB_FAST)

.PHONY: scan-flush-top-sdf $(foreach corner,$(SCAN_FLUSH_CORNERS),scan-flush-top-sdf-$(corner))

$(SCAN_FLUSH_BUILD)/$(SLICE)_%.sdf: $(SCAN_FLUSH_SLICE_ODB) $(SCAN_FLUSH_SLICE_SPEF_STEM)_%.spef \
    scripts/scan_flush.tcl constraints/$(SLICE)_shift.sdc
	@mkdir -p $(@D)
	SCAN_FLUSH_ODB=$< SCAN_FLUSH_SDF=$@ SCAN_FLUSH_SPEF=$(word 2,$^) \
	  SCAN_FLUSH_LIBS="$(LIBS_$*) $(SRAM_LIBS)" SCAN_FLUSH_SDC=constraints/$(SLICE)_shift.sdc \
	  $(OPENROAD) -exit -no_init scripts/scan_flush.tcl > $(@:.sdf=.log) 2>&1

$(SCAN_FLUSH_BUILD)/$(TOP)_%.sdf: $(SCAN_FLUSH_TOP_ODB) $(SCAN_FLUSH_TOP_SPEF_STEM)_%.spef \
    scripts/scan_flush.tcl constraints/$(TOP)_shift.sdc
	@mkdir -p $(@D)
	SCAN_FLUSH_ODB=$< SCAN_FLUSH_SDF=$@ SCAN_FLUSH_SPEF=$(word 2,$^) \
	  SCAN_FLUSH_LIBS="$(LIBS_$*) $(TOP_REGFILE_LIB) $(SCAN_FLUSH_SLICE_VIEW_$*)" \
	  SCAN_FLUSH_SDC=constraints/$(TOP)_shift.sdc \
	  $(OPENROAD) -exit -no_init scripts/scan_flush.tcl > $(@:.sdf=.log) 2>&1

# One target a corner, so that make -j2 runs both at once
scan-flush-top-sdf: $(foreach corner,$(SCAN_FLUSH_CORNERS),scan-flush-top-sdf-$(corner))

$(SCAN_FLUSH_CORNERS:%=scan-flush-top-sdf-%): scan-flush-top-sdf-%: $(SCAN_FLUSH_TOP_NETLIST) $(SCAN_FLUSH_SLICE_NETLIST) \
    $(SCAN_FLUSH_BUILD)/$(TOP)_%.sdf $(SCAN_FLUSH_BUILD)/$(SLICE)_%.sdf
	$(SCAN_FLUSH) --top $(TOP) --clock clk --clock hclk --chains $(SCAN_FLUSH_TOP_CHAINS) \
	  --model models/fakeregfile_64x64.v \
	  --sdf $(SCAN_FLUSH_BUILD)/$(TOP)_$*.sdf --sdf $(SLICE)=$(SCAN_FLUSH_BUILD)/$(SLICE)_$*.sdf \
	  --delay $(SCAN_FLUSH_DELAY_$*) --timeout 14400 --work $(SCAN_FLUSH_BUILD)/top_$* \
	  $(SCAN_FLUSH_TOP_NETLIST) $(SCAN_FLUSH_SLICE_NETLIST) | tee $(SCAN_FLUSH_BUILD)/top_$*.log
	@grep -q '^SCAN FLUSH PASS' $(SCAN_FLUSH_BUILD)/top_$*.log

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both final netlists with their extracted parasitics, one session for each
# mode and corner, each slice instance annotated by its own path.
FLAT_BUILD   ?= build/flat_timing
FLAT_CORNERS := SS FF
FLAT_MODES   := func shift
FLAT_INPUTS  := $(TOP_BUILD)/6_final.v $(SLICE_BUILD)/6_final.v

# flat_run MODE CORNER
define flat_run
env TOP_NETLIST=$(TOP_BUILD)/6_final.v SLICE_NETLIST=$(SLICE_BUILD)/6_final.v \
  TOP_SPEF=$(TOP_BUILD)/6_final_$(2).spef SLICE_SPEF=$(SLICE_BUILD)/6_final_$(2).spef \
  SDC=constraints/$(TOP)_$(1).sdc MODE=$(1) CORNER=$(2) REPORT=$(FLAT_BUILD)/$(1)_$(2).rpt \
  LIBS="$(LIBS_$(2)) $(SRAM_LIBS) $(TOP_REGFILE_LIB)" \
  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$(1)_$(2).log 2>&1 || status=1; \
grep -E '^FLAT TIMING' $(FLAT_BUILD)/$(1)_$(2).log || { echo "FLAT TIMING FAILED: $(1) $(2) gave no result"; status=1; };
endef

.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD); status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner)))) \
	exit $$status

# ----------------------------------------------------------------------------
# Scan ports in func mode
# ----------------------------------------------------------------------------
# The ground of the top's false setup checks on chains 0 to 7
# (constraints/zrop_top_func.sdc): scan ports reach and leave scan pins only,
# at both levels (scripts/check_scan_func.tcl).
SCAN_FUNC_SLICE_DB ?= $(SLICE_BUILD)/6_final.odb
SCAN_FUNC_TOP_DB   ?= $(TOP_BUILD)/6_final.odb

# scan_func LEVEL DATABASE LOG
define scan_func
CHECK_LEVEL=$(1) CHECK_DB=$(2) SLICE=$(SLICE) $(OPENROAD) -exit -no_init scripts/check_scan_func.tcl \
  > $(3) 2>&1 || status=1; \
grep -E '^(PASS|FAIL)|SCAN FUNC CHECK' $(3) || { echo "SCAN FUNC CHECK FAILED: no result in $(3)"; status=1; };
endef

.PHONY: check-scan-func
check-scan-func: $(SCAN_FUNC_SLICE_DB) $(SCAN_FUNC_TOP_DB)
	@mkdir -p $(SLICE_BUILD)/logs $(TOP_BUILD)/logs; status=0; \
	$(call scan_func,slice,$(SCAN_FUNC_SLICE_DB),$(SLICE_BUILD)/logs/check_scan_func.log) \
	$(call scan_func,top,$(SCAN_FUNC_TOP_DB),$(TOP_BUILD)/logs/check_scan_func.log) \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Every step runs even after a failure, so that one run shows every miss.
SIGNOFF_OUT   ?= build/signoff
SIGNOFF_STEPS := check-ports signoff-slice check-slice scan-flush-slice \
  signoff-top check-floorplan-top check-channel-top check-busplan-top check-slvt-top scan-flush-top \
  scan-flush-top-sdf flat-timing check-scan-func

.PHONY: signoff signoff-slice signoff-top
signoff-slice: slice-views
	signoff run signoff/$(SLICE).toml --out $(SIGNOFF_OUT)/$(SLICE)

signoff-top: top-final
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT)/$(TOP)

signoff:
	@status=0; failed=; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "[signoff] $$step"; \
	  $(MAKE) --no-print-directory $$step || { status=1; failed="$$failed $$step"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "MAKE SIGNOFF PASS"; else echo "MAKE SIGNOFF FAIL:$$failed"; fi; \
	exit $$status
