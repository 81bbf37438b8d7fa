# ============================================================================
# handoff.mk : hand-off views and power with workload activity
# ============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
HANDOFF_RUN     := $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_MODES   := func shift

# Slice timing view of each corner, as the top reads them
HANDOFF_SLICE_LIB_SS := $(TOP_SLICE_LIB)
HANDOFF_SLICE_LIB_TT := $(TOP_SLICE_LIB_TYPICAL)
HANDOFF_SLICE_LIB_FF := $(TOP_SLICE_LIB_FAST)
HANDOFF_ROLE_SS := slow
HANDOFF_ROLE_TT := typical
HANDOFF_ROLE_FF := fast
# Input edge of the top's own Liberty views: the setup values assume it and
# every input carries it as max_transition (flow/abstract.tcl), as the
# slice's views do
HANDOFF_TOP_INPUT_SLEW := 100

HANDOFF_SLICE_FINAL := $(foreach file,6_final.odb 6_final.gds 6_final.v 6_final.pg.v \
  $(foreach corner,$(CORNERS),6_final_$(corner).spef),$(SLICE_BUILD)/$(file))
HANDOFF_TOP_FINAL := $(foreach file,6_final.odb 6_final.gds 6_final.v 6_final.pg.v \
  $(foreach corner,$(CORNERS),6_final_$(corner).spef),$(TOP_BUILD)/$(file))
HANDOFF_SLICE_VIEW_FILES := $(SLICE_VIEWS)/$(SLICE).lef \
  $(foreach role,slow typical fast,$(SLICE_VIEWS)/$(SLICE)_$(role).lib)

# Copies, never links: the flow rewrites its files in place, and a later
# build must not change a view that has been handed off
handoff_copy = rm -f $(2) && cp --reflink=auto $(1) $(2)

# handoff_sdc LEVEL BUILD ENV: one session for each mode at SS
define handoff_sdc
for mode in $(HANDOFF_MODES); do \
  $(STAGE) sdc_$(1)_$$mode $(HANDOFF_WORK)/$(1) $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
    flow/handoff.tcl $(COMMON_TCL) constraints/$(1)_$$mode.sdc $(2)/6_final.odb $(2)/6_final_SS.spef -- \
    env $(3) BUILD_DIR=$(HANDOFF_WORK)/$(1) STAGE=sdc_$(1)_$$mode CORNER=SS \
      INPUT_DB=$(2)/6_final.odb INPUT_SPEF=$(2)/6_final_SS.spef \
      INPUT_SDC=constraints/$(1)_$$mode.sdc OUTPUT_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
      $$([ $(1) = $(TOP) ] && [ $$mode = func ] && echo OUTPUT_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef) \
      $(HANDOFF_RUN) flow/handoff.tcl || exit 1; \
done
endef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
.PHONY: handoff handoff-views

# Both levels to their final databases and the slice's views, then the
# hand-off. Every stage reruns only when its inputs changed.
handoff: slice-views top-final
	@$(MAKE) --no-print-directory handoff-views

# The views of the databases as they stand, without a rebuild
handoff-views: $(HANDOFF_SLICE_VIEW_FILES)
	@for file in $(HANDOFF_SLICE_FINAL) $(HANDOFF_TOP_FINAL); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing, run make handoff" >&2; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)/$(SLICE) $(HANDOFF_DIR)/$(TOP) $(HANDOFF_WORK)

	@echo "[handoff] $(SLICE): GDS, netlists, SPEF, LEF and Liberty"
	@$(call handoff_copy,$(SLICE_BUILD)/6_final.gds,$(HANDOFF_DIR)/$(SLICE)/$(SLICE).gds)
	@$(call handoff_copy,$(SLICE_BUILD)/6_final.v,$(HANDOFF_DIR)/$(SLICE)/$(SLICE).v)
	@$(call handoff_copy,$(SLICE_BUILD)/6_final.pg.v,$(HANDOFF_DIR)/$(SLICE)/$(SLICE).pg.v)
	@for corner in $(CORNERS); do \
	  $(call handoff_copy,$(SLICE_BUILD)/6_final_$$corner.spef,$(HANDOFF_DIR)/$(SLICE)/$(SLICE)_$$corner.spef); \
	done
	@$(call handoff_copy,$(SLICE_VIEWS)/$(SLICE).lef,$(HANDOFF_DIR)/$(SLICE)/$(SLICE).lef)
	@for role in slow typical fast; do \
	  $(call handoff_copy,$(SLICE_VIEWS)/$(SLICE)_$$role.lib,$(HANDOFF_DIR)/$(SLICE)/$(SLICE)_$$role.lib); \
	done
	@$(call handoff_sdc,$(SLICE),$(SLICE_BUILD),$(SLICE_ENV))

	@echo "[handoff] $(TOP): GDS with the slices merged, netlists, SPEF"
	@$(call handoff_copy,$(TOP_BUILD)/6_final.gds,$(HANDOFF_DIR)/$(TOP)/$(TOP).gds)
	@$(call handoff_copy,$(TOP_BUILD)/6_final.v,$(HANDOFF_DIR)/$(TOP)/$(TOP).v)
	@$(call handoff_copy,$(TOP_BUILD)/6_final.pg.v,$(HANDOFF_DIR)/$(TOP)/$(TOP).pg.v)
	@for corner in $(CORNERS); do \
	  $(call handoff_copy,$(TOP_BUILD)/6_final_$$corner.spef,$(HANDOFF_DIR)/$(TOP)/$(TOP)_$$corner.spef); \
	done

	@echo "[handoff] $(TOP): Liberty, one corner a session, on the slice view of that corner"
	@$(foreach corner,$(CORNERS), \
	  $(STAGE) liberty_$(HANDOFF_ROLE_$(corner)) $(HANDOFF_WORK)/$(TOP) \
	    $(HANDOFF_DIR)/$(TOP)/$(TOP)_$(HANDOFF_ROLE_$(corner)).lib \
	    flow/abstract.tcl $(COMMON_TCL) $(TOP_SDC_FUNC) $(HANDOFF_SLICE_LIB_$(corner)) \
	    $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_$(corner).spef -- \
	    env $(TOP_BASE_ENV) BUILD_DIR=$(HANDOFF_WORK)/$(TOP) STAGE=liberty_$(HANDOFF_ROLE_$(corner)) \
	      SRAM_LEFS="$(TOP_REGFILE_LEF) $(TOP_SLICE_LEF)" \
	      SRAM_LIBS="$(TOP_REGFILE_LIB) $(HANDOFF_SLICE_LIB_$(corner))" \
	      INPUT_DB=$(TOP_BUILD)/6_final.odb VIEW_SPEF=$(TOP_BUILD)/6_final_$(corner).spef \
	      VIEWS_DIR=$(HANDOFF_DIR)/$(TOP) VIEW_ROLE=$(HANDOFF_ROLE_$(corner)) CORNER=$(corner) \
	      VIEW_CLOCK_TREE=0 VIEW_INPUT_SLEW=$(HANDOFF_TOP_INPUT_SLEW) WRITE_LEF=0 $(HANDOFF_RUN) flow/abstract.tcl || exit 1;)

	@echo "[handoff] $(TOP): LEF and SDC; $(SLICE) SDC"
	@$(call handoff_sdc,$(TOP),$(TOP_BUILD),$(TOP_BASE_ENV) SRAM_LEFS="$(TOP_REGFILE_LEF) $(TOP_SLICE_LEF)" SRAM_LIBS="$(TOP_REGFILE_LIB) $(TOP_SLICE_LIB)")

	@cd $(HANDOFF_DIR) && { \
	  echo "checkout $$(git -C $(CURDIR) rev-parse HEAD)$$(git -C $(CURDIR) diff --quiet HEAD -- rtl flow constraints || echo ', with local changes')"; \
	  find $(SLICE) $(TOP) -maxdepth 1 -type f | sort | xargs sha256sum; \
	} > manifest.txt
	@echo "[handoff] $(HANDOFF_DIR)/manifest.txt lists $$(($$(wc -l < $(HANDOFF_DIR)/manifest.txt) - 1)) views"

# ----------------------------------------------------------------------------
# Power with the workload's activity
# ----------------------------------------------------------------------------
# Both final netlists run the bench's workload in Verilator on cell models
# written from the kit's Liberty, with the project's clock gate and SRAM
# models. The activity covers 1,000 cycles of the alternating stream, and
# OpenSTA reads it with the extracted parasitics at TT.
POWER_BUILD    ?= build/power
POWER_CORNER   := TT
POWER_SIM      := $(POWER_BUILD)/obj/power_sim
POWER_NETLISTS := $(TOP_BUILD)/6_final.v $(SLICE_BUILD)/6_final.v
POWER_BENCH    := rtl/zrop_pkg.sv tb/zrop_model.sv tb/zrop_stimulus.sv tb/zrop_bench_if.sv \
  tb/zrop_tests.sv tb/zrop_tb.sv scripts/power_activity.sv
POWER_MODELS   := tb/icg_model.v tb/fakeram_256x128_model.v models/fakeregfile_64x64.v
POWER_TABLES   := $(wildcard signoff/*.limits.toml)

# power_run STOP: the workload up to where the window opens or closes
define power_run
$(POWER_SIM) +test=workload +power_stop=$(1) +power_file=$(POWER_BUILD)/$(1).saif \
  > $(POWER_BUILD)/run_$(1).log 2>&1; \
grep -q '^POWER WINDOW' $(POWER_BUILD)/run_$(1).log \
  || { echo "power-activity: the $(1) run found no window, see $(POWER_BUILD)/run_$(1).log" >&2; exit 1; }
endef

.PHONY: power-activity
power-activity: $(POWER_NETLISTS)
	@mkdir -p $(POWER_BUILD)
	@$(STAGE) power_cells $(POWER_BUILD) $(POWER_BUILD)/cells.v $(LIBS_$(POWER_CORNER)) -- \
	  $(YOSYS) -q -p '$(foreach lib,$(LIBS_$(POWER_CORNER)),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(POWER_BUILD)/cells.v'
	@$(STAGE) power_sim $(POWER_BUILD) $(POWER_SIM) \
	  $(POWER_BENCH) $(POWER_MODELS) $(POWER_NETLISTS) $(POWER_BUILD)/cells.v -- \
	  verilator --binary --trace-saif -j $(HANDOFF_THREADS) --top-module power_activity \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --Mdir $(POWER_BUILD)/obj -o power_sim \
	    $(POWER_BENCH) $(POWER_NETLISTS) $(POWER_BUILD)/cells.v $(POWER_MODELS)
	@$(call power_run,start)
	@$(call power_run,end)
	@grep '^POWER WINDOW closed' $(POWER_BUILD)/run_end.log
	@python3 scripts/power_activity.py $(POWER_BUILD)/start.saif $(POWER_BUILD)/end.saif \
	  $(POWER_BUILD)/window.saif
	@env TOP_NETLIST=$(TOP_BUILD)/6_final.v SLICE_NETLIST=$(SLICE_BUILD)/6_final.v \
	  TOP_SPEF=$(TOP_BUILD)/6_final_$(POWER_CORNER).spef SLICE_SPEF=$(SLICE_BUILD)/6_final_$(POWER_CORNER).spef \
	  SDC=$(TOP_SDC_FUNC) LIBS="$(LIBS_$(POWER_CORNER)) $(SRAM_LIBS) $(TOP_REGFILE_LIB)" \
	  SAIF=$(POWER_BUILD)/window.saif SAIF_SCOPE=power_activity/bench/dut \
	  SRAM_POWER="$(POWER_TABLES)" REPORT=$(POWER_BUILD)/power.rpt \
	  sta -no_init -exit scripts/power_activity.tcl > $(POWER_BUILD)/power.log 2>&1; \
	  status=$$?; grep -E '^POWER' $(POWER_BUILD)/power.log; \
	  [ $$status -eq 0 ] || { echo "power-activity: sta failed, see $(POWER_BUILD)/power.log" >&2; exit 1; }
