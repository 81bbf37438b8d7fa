# ============================================================================
# slice.mk : zrop_slice stages from synthesis to GDS and views
# ============================================================================

SLICE       := zrop_slice
SLICE_BUILD := build/$(SLICE)
STAGE       := flow/stage.sh

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The package comes first; the rest are every slice file and its wrappers.
SLICE_RTL := rtl/zrop_pkg.sv \
  $(sort $(wildcard rtl/zrop_slice*.sv)) \
  rtl/zrop_sram_256x128.sv rtl/zrop_clock_gate.sv
SLICE_SDC_FUNC  := constraints/zrop_slice_func.sdc
SLICE_SDC_SHIFT := constraints/zrop_slice_shift.sdc

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
# Synthesis: clock period in ps, and the NAND2-equivalent size above which a
# unit keeps its boundary
SLICE_SYNTH_PERIOD := 1000
SLICE_KEEP_COST    := 1000

# Floorplan in um. Four SRAMs (336 um) and the gaps between them set the
# height. The first synthesis gave 6,433 um2 of cells and taps beside
# 11,236 um2 of SRAM, so 53% over a 345.06 um core needs 96.6 um, rounded up
# to 56 x 1.728 um.
SLICE_WIDTH        := 96.768
SLICE_HEIGHT       := 345.6
SLICE_IO_STRIP     := 10

# Placement target density of the free area. Cells take about a third of
# the area left beside the SRAMs, and 0.65 packed them into overflow along
# the SRAM pin edges.
SLICE_DENSITY      := 0.55

# Clock tree: LVT buffers, with the tree's wires estimated on M5. Each SRAM
# clock pin gets a buffered branch of its own after the build, clocked 45 ps
# (at SS) before the mean register latency for the SRAM inputs' 50 ps of hold.
# The lead grew to 87 ps after routing in the first build, because the
# register tree's latency rose with its routed wires and the short SRAM
# branches' did not. Leaf nets wider than 40 um are split, and port
# registers are held within 40 ps of the mean register latency, the estimate
# at this stage being no closer than that.
SLICE_CTS_BUFFERS     := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
SLICE_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
SLICE_CTS_CLUSTER     := 20
SLICE_CTS_DIAMETER    := 30
SLICE_CTS_LEAF_SPAN   := 40
SLICE_CTS_LEAF_SLEW   := 55
SLICE_CTS_PORT_WINDOW := 40
SLICE_MACRO_BUFFER    := BUFx4_ASAP7_75t_L
# Registers that the builder leaves on trunk nets get a leaf buffer of
# their own (flow/cts.tcl); empty turns it off. Added after the fifth build
# (clock-pin slew 77.2 ps at TT on 15 pins), not yet run through a build.
SLICE_CTS_TRUNK_LEAF  := BUFx4_ASAP7_75t_L
SLICE_MACRO_LEAD      := 45

# Repair after the tree and after global routing, at SS and FF together.
# The hold margin covers the flat top's view of the slice's own paths.
# Detailed routing took 28 ps of setup slack from the global route's
# estimate in the first build, so repair on the global route aims higher.
SLICE_REPAIR_CORNERS       := SS FF
SLICE_SETUP_MARGIN         := 20
SLICE_ROUTE_SETUP_MARGIN   := 40
# Port registers on the global route (flow/port_clock.tcl): early gated
# subtrees and early leaves get delay buffers until the port registers lie
# within the window of the mean. Moving late leaves up through chains of
# new buffers missed their estimates by up to 50 ps in trials
# (runs/closure_build5.rst), so it stays off. Registers moved onto
# level-one nets in the fourth build had 297 ps of clock-pin slew
# (runs/closure_build4.rst), so no register is moved onto a trunk net.
SLICE_ROUTE_PORT_WINDOW    := 20
SLICE_ROUTE_PORT_LATE      := 0
SLICE_HOLD_MARGIN          := 15

# Routing: M2 to M6 for wires, M1 for pin access only. The clock tree keeps
# to M4 to M6, as its estimate after the build assumed.
SLICE_ROUTE_LAYERS      := M2-M6
SLICE_CLOCK_LAYERS      := M4-M6
# Global-route capacity reserve by layer. The placer's congestion estimate
# keeps a larger reserve, so that it spreads cells before the router needs
# to. With the placer's reserve the router met 10,500 overflows along the
# east SRAM column and cleared them only by detours that cost the clock tree.
SLICE_PLACE_ADJUSTMENTS := M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25
SLICE_ROUTE_ADJUSTMENTS := M2 0.3 M3 0.15 M4 0.15 M5 0.1 M6 0.05

# Timing ECO on the routed database. The hold margin covers the 4 to 6 ps by
# which flat timing reads hold inside the slice worse than the slice alone.
SLICE_ECO_SETUP_MARGIN := 5
SLICE_ECO_HOLD_MARGIN  := 5
# Cells within this distance (um) of a changed cell in its row get their
# nets drawn again (flow/slice_eco.tcl)
SLICE_ECO_NEIGHBOUR_DISTANCE := 0.5

# The ECO's detailed route stopped with DRT-1231 (pins of untouched flops
# without access points) in the third and fourth builds, the fourth after
# 73 minutes and 395 new cells (runs/closure_build4.rst). With the port
# registers aligned, the fifth build's detailed route left hold at -7.2 ps
# on 16 endpoints (runs/closure_build5.rst), so the ECO is in the chain
# again; SLICE_ECO=0 takes the routed database instead.
SLICE_ECO          ?= 1
# The ECO's incremental route held 304 markers after a second DRT-1231 in
# the fifth build, so the ECO routes the whole design again from the guides
# (flow/slice_eco.tcl)
SLICE_ECO_WHOLE_ROUTE := 1
SLICE_FINAL_SOURCE := $(if $(filter 1,$(SLICE_ECO)),7_mend,7_route)
# Hold mend by threshold voltage after the ECO (flow/slice_mend.tcl): short
# paths within MEND_HOLD_TARGET ps at FF get slower flavours where the
# setup slack is at least MEND_SETUP_SLACK ps
SLICE_MEND_HOLD_TARGET := 3
SLICE_MEND_SETUP_SLACK := 30
# Then port registers over SLICE_MEND_PORT_WINDOW ps from the mean register
# latency at SS get faster or slower clock drivers. The window sits 5 ps
# inside the project's 30 ps, since the final extraction differs a little.
SLICE_MEND_PORT_WINDOW := 25
SLICE_MEND_PORT_SETUP  := 5
SLICE_MEND_CLOCK_SLEW  := 55

# Fill and final files
# Each flavour's implant needs its own filler
SLICE_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
SLICE_CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_LYT        := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Views for the top, one corner a session: role and corner
SLICE_VIEWS        := $(SLICE_BUILD)/views
SLICE_PLACED_VIEWS := $(SLICE_BUILD)/abstract
SLICE_CTS_VIEWS    := $(SLICE_BUILD)/views_cts
SLICE_VIEW_ROLES   := slow:SS fast:FF typical:TT

# Every slice run takes six threads, so that runs repeat. The detailed
# route and the ECO run alone (the top's placement is done by then), and
# the detailed route took 143 minutes at six threads in the fourth build,
# so they take twelve.
SLICE_THREADS       := 6
SLICE_ROUTE_THREADS := 12

SLICE_ENV := DESIGN=$(SLICE) BUILD_DIR=$(SLICE_BUILD) FLOW_DIR=flow \
  SDC_FUNC=$(SLICE_SDC_FUNC) SDC_SHIFT=$(SLICE_SDC_SHIFT) THREADS=$(SLICE_THREADS)
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(SLICE_THREADS)
COMMON_TCL := flow/setup.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: slice-synth slice-floorplan slice-pdn slice-global-place slice-place \
  slice-cts slice-global-route slice-route slice-eco slice-mend slice-final slice-views slice-abstract-placed \
  ci-slice check-floorplan-slice check-slice

slice-synth:
	@mkdir -p $(SLICE_BUILD)/reports
	@$(STAGE) 1_synth $(SLICE_BUILD) $(SLICE_BUILD)/1_synth.v \
	  flow/synth.tcl flow/cell_report.py $(SLICE_RTL) -- \
	  bash -c 'env $(SLICE_ENV) STAGE=1_synth RESULTS_DIR=$(SLICE_BUILD) \
	    REPORTS_DIR=$(SLICE_BUILD)/reports SYNTH_PERIOD=$(SLICE_SYNTH_PERIOD) \
	    SYNTH_KEEP_COST=$(SLICE_KEEP_COST) RTL_FILES="$(SLICE_RTL)" \
	    $(YOSYS) -c flow/synth.tcl && \
	    flow/cell_report.py $(SLICE_BUILD)/reports/synth_stat.json $(SLICE) \
	      | tee $(SLICE_BUILD)/reports/1_synth.summary'

slice-floorplan: slice-synth
	@$(STAGE) 2_floorplan $(SLICE_BUILD) $(SLICE_BUILD)/2_floorplan.odb \
	  flow/slice_floorplan.tcl flow/scan.tcl $(COMMON_TCL) $(SLICE_SDC_FUNC) \
	  $(SLICE_BUILD)/1_synth.v -- \
	  env $(SLICE_ENV) STAGE=2_floorplan SLICE_WIDTH=$(SLICE_WIDTH) \
	    SLICE_HEIGHT=$(SLICE_HEIGHT) SLICE_IO_STRIP=$(SLICE_IO_STRIP) \
	    $(OPENROAD_RUN) flow/slice_floorplan.tcl

slice-pdn: slice-floorplan
	@$(STAGE) 3_pdn $(SLICE_BUILD) $(SLICE_BUILD)/3_pdn.odb \
	  flow/slice_pdn.tcl $(COMMON_TCL) $(SLICE_BUILD)/2_floorplan.odb -- \
	  env $(SLICE_ENV) STAGE=3_pdn $(OPENROAD_RUN) flow/slice_pdn.tcl

slice-global-place: slice-pdn
	@$(STAGE) 4_global_place $(SLICE_BUILD) $(SLICE_BUILD)/4_global_place.odb \
	  flow/global_place.tcl flow/scan.tcl flow/slice_scan.tcl $(COMMON_TCL) \
	  $(SLICE_SDC_FUNC) $(SLICE_BUILD)/3_pdn.odb -- \
	  env $(SLICE_ENV) STAGE=4_global_place SCAN_PLAN=flow/slice_scan.tcl \
	    PLACE_DENSITY=$(SLICE_DENSITY) ROUTE_LAYERS=$(SLICE_ROUTE_LAYERS) \
	    ROUTE_ADJUSTMENTS="$(SLICE_PLACE_ADJUSTMENTS)" $(OPENROAD_RUN) flow/global_place.tcl

slice-place: slice-global-place
	@$(STAGE) 5_place $(SLICE_BUILD) $(SLICE_BUILD)/5_place.odb \
	  flow/detail_place.tcl $(COMMON_TCL) $(SLICE_SDC_FUNC) \
	  $(SLICE_BUILD)/4_global_place.odb -- \
	  env $(SLICE_ENV) STAGE=5_place $(OPENROAD_RUN) flow/detail_place.tcl

slice-cts: slice-place
	@$(STAGE) 6_cts $(SLICE_BUILD) $(SLICE_BUILD)/6_cts.odb \
	  flow/cts.tcl $(COMMON_TCL) $(SLICE_SDC_FUNC) $(SLICE_BUILD)/5_place.odb -- \
	  env $(SLICE_ENV) STAGE=6_cts INPUT_DB=$(SLICE_BUILD)/5_place.odb \
	    OUTPUT_DB=$(SLICE_BUILD)/6_cts.odb TIMING_CORNERS="$(SLICE_REPAIR_CORNERS)" \
	    CTS_CLOCK_PORT=clk CTS_MACROS=fakeram_256x128 CTS_MACRO_CLOCK_PIN=clk \
	    CTS_BUFFERS="$(SLICE_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(SLICE_CTS_ROOT_BUFFER) \
	    CTS_CLUSTER_SIZE=$(SLICE_CTS_CLUSTER) CTS_CLUSTER_DIAMETER=$(SLICE_CTS_DIAMETER) \
	    CTS_LEAF_SPAN=$(SLICE_CTS_LEAF_SPAN) CTS_LEAF_SLEW=$(SLICE_CTS_LEAF_SLEW) CTS_PORT_WINDOW=$(SLICE_CTS_PORT_WINDOW) \
	    CTS_MACRO_BUFFER=$(SLICE_MACRO_BUFFER) CTS_MACRO_LEAD=$(SLICE_MACRO_LEAD) \
	    CTS_TRUNK_LEAF=$(SLICE_CTS_TRUNK_LEAF) \
	    SETUP_MARGIN=$(SLICE_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) \
	    $(OPENROAD_RUN) flow/cts.tcl

slice-global-route: slice-cts
	@$(STAGE) 7_global_route $(SLICE_BUILD) $(SLICE_BUILD)/7_global_route.odb \
	  flow/slice_global_route.tcl flow/slice_global_repair.tcl flow/port_clock.tcl $(COMMON_TCL) $(SLICE_SDC_FUNC) \
	  $(SLICE_BUILD)/6_cts.odb -- \
	  bash -c 'env $(SLICE_ENV) STAGE=7_global_route INPUT_DB=$(SLICE_BUILD)/6_cts.odb \
	    OUTPUT_DB=$(SLICE_BUILD)/7_global_route.odb TIMING_CORNERS="$(SLICE_REPAIR_CORNERS)" \
	    PORT_CLOCK_DB=$(SLICE_BUILD)/7_0_port_clock.odb \
	    ROUTE_LAYERS=$(SLICE_ROUTE_LAYERS) CLOCK_ROUTE_LAYERS=$(SLICE_CLOCK_LAYERS) \
	    ROUTE_ADJUSTMENTS="$(SLICE_ROUTE_ADJUSTMENTS)" \
	    SETUP_MARGIN=$(SLICE_ROUTE_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) \
	    PORT_CLOCK_BUFFER=$(SLICE_MACRO_BUFFER) PORT_CLOCK_WINDOW=$(SLICE_ROUTE_PORT_WINDOW) \
	    PORT_CLOCK_LATE=$(SLICE_ROUTE_PORT_LATE) \
	    $(OPENROAD_RUN) flow/slice_global_route.tcl && \
	  env $(SLICE_ENV) STAGE=7_global_route OUTPUT_DB=$(SLICE_BUILD)/7_global_route.odb \
	    TIMING_CORNERS="$(SLICE_REPAIR_CORNERS)" PORT_CLOCK_DB=$(SLICE_BUILD)/7_0_port_clock.odb \
	    ROUTE_LAYERS=$(SLICE_ROUTE_LAYERS) CLOCK_ROUTE_LAYERS=$(SLICE_CLOCK_LAYERS) \
	    ROUTE_ADJUSTMENTS="$(SLICE_ROUTE_ADJUSTMENTS)" \
	    SETUP_MARGIN=$(SLICE_ROUTE_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) \
	    $(OPENROAD_RUN) flow/slice_global_repair.tcl'

slice-route: slice-global-route
	@$(STAGE) 7_route $(SLICE_BUILD) $(SLICE_BUILD)/7_route.odb \
	  flow/route.tcl $(COMMON_TCL) $(SLICE_SDC_FUNC) $(SLICE_BUILD)/7_global_route.odb -- \
	  env $(SLICE_ENV) STAGE=7_route INPUT_DB=$(SLICE_BUILD)/7_global_route.odb \
	    OUTPUT_DB=$(SLICE_BUILD)/7_route.odb TIMING_CORNERS="$(SLICE_REPAIR_CORNERS)" \
	    ROUTE_LAYERS=$(SLICE_ROUTE_LAYERS) CLOCK_ROUTE_LAYERS=$(SLICE_CLOCK_LAYERS) \
	    ROUTE_ADJUSTMENTS="$(SLICE_ROUTE_ADJUSTMENTS)" THREADS=$(SLICE_ROUTE_THREADS) \
	    $(OPENROAD) -exit -no_init -threads $(SLICE_ROUTE_THREADS) flow/route.tcl

slice-eco: slice-route
	@$(STAGE) 7_eco $(SLICE_BUILD) $(SLICE_BUILD)/7_eco.odb \
	  flow/slice_eco.tcl $(COMMON_TCL) $(SLICE_SDC_FUNC) $(SLICE_BUILD)/7_route.odb -- \
	  env $(SLICE_ENV) STAGE=7_eco INPUT_DB=$(SLICE_BUILD)/7_route.odb \
	    INPUT_SPEF=$(SLICE_BUILD)/7_route.spef OUTPUT_DB=$(SLICE_BUILD)/7_eco.odb \
	    TIMING_CORNERS="$(SLICE_REPAIR_CORNERS)" \
	    ROUTE_LAYERS=$(SLICE_ROUTE_LAYERS) CLOCK_ROUTE_LAYERS=$(SLICE_CLOCK_LAYERS) \
	    SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
	    ECO_NEIGHBOUR_DISTANCE=$(SLICE_ECO_NEIGHBOUR_DISTANCE) ECO_WHOLE_ROUTE=$(SLICE_ECO_WHOLE_ROUTE) \
	    ROUTE_ADJUSTMENTS="$(SLICE_ROUTE_ADJUSTMENTS)" \
	    THREADS=$(SLICE_ROUTE_THREADS) \
	    $(OPENROAD) -exit -no_init -threads $(SLICE_ROUTE_THREADS) flow/slice_eco.tcl

slice-mend: slice-eco
	@$(STAGE) 7_mend $(SLICE_BUILD) $(SLICE_BUILD)/7_mend.odb \
	  flow/slice_mend.tcl $(COMMON_TCL) $(SLICE_SDC_FUNC) $(SLICE_BUILD)/7_eco.odb -- \
	  env $(SLICE_ENV) STAGE=7_mend INPUT_DB=$(SLICE_BUILD)/7_eco.odb \
	    INPUT_SPEF=$(SLICE_BUILD)/7_eco.spef OUTPUT_DB=$(SLICE_BUILD)/7_mend.odb \
	    TIMING_CORNERS="$(SLICE_REPAIR_CORNERS)" \
	    MEND_HOLD_TARGET=$(SLICE_MEND_HOLD_TARGET) MEND_SETUP_SLACK=$(SLICE_MEND_SETUP_SLACK) \
	    MEND_PORT_WINDOW=$(SLICE_MEND_PORT_WINDOW) MEND_PORT_SETUP=$(SLICE_MEND_PORT_SETUP) \
	    MEND_CLOCK_SLEW=$(SLICE_MEND_CLOCK_SLEW) \
	    $(OPENROAD_RUN) flow/slice_mend.tcl

# The kit SRAM cells stay empty in the GDS, as the kit leaves them (flow/gds.py)
slice-final: $(if $(filter 1,$(SLICE_ECO)),slice-mend,slice-route)
	@$(STAGE) 8_final $(SLICE_BUILD) $(SLICE_BUILD)/6_final.gds \
	  flow/final.tcl flow/gds.py $(COMMON_TCL) $(SLICE_SDC_FUNC) $(SLICE_BUILD)/$(SLICE_FINAL_SOURCE).odb -- \
	  bash -c 'env $(SLICE_ENV) STAGE=8_final INPUT_DB=$(SLICE_BUILD)/$(SLICE_FINAL_SOURCE).odb \
	    TIMING_CORNERS="$(SLICE_REPAIR_CORNERS)" SPEF_CORNERS="$(CORNERS)" \
	    FILL_CELLS="$(SLICE_FILL_CELLS)" $(OPENROAD_RUN) flow/final.tcl && \
	  env DEF=$(SLICE_BUILD)/6_final.def OUT=$(SLICE_BUILD)/6_final.gds \
	    TECH_LYT=$(SLICE_LYT) LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
	    CELL_GDS="$(SLICE_CELL_GDS)" MACRO_LEFS="$(SRAM_LEFS)" \
	    MACRO_GDS=$(SLICE_BUILD)/fakeram.gds klayout -zz -r flow/gds.py'

# Views of the routed slice, and of the placed slice for the top's early work
slice-views: slice-final
	@$(call slice_views,$(SLICE_VIEWS),$(SLICE_BUILD)/6_final.odb,1)

slice-abstract-placed: slice-place
	@$(call slice_views,$(SLICE_PLACED_VIEWS),$(SLICE_BUILD)/5_place.odb,0)

# The placed slice has no clock tree, so its view loads the top's clock with
# every flop (414 fF) and gives 5.6 ns of insertion. The top's own clock tree
# is built against the views after the slice's tree.
slice-views-cts: slice-cts
	@$(call slice_views,$(SLICE_CTS_VIEWS),$(SLICE_BUILD)/6_cts.odb,0,1)

$(SLICE_VIEWS)/$(SLICE).lef $(foreach role,slow fast typical,$(SLICE_VIEWS)/$(SLICE)_$(role).lib):
	@$(MAKE) --no-print-directory slice-views

$(SLICE_CTS_VIEWS)/$(SLICE).lef $(foreach role,slow fast typical,$(SLICE_CTS_VIEWS)/$(SLICE)_$(role).lib):
	@$(MAKE) --no-print-directory slice-views-cts

# slice_views DIR DATABASE ROUTED [CLOCK_TREE]: one session for each role,
# the LEF with the slow view. SLICE_VIEW_INPUT_SLEW (ps) is the input edge
# that the views' setup values assume and the max_transition of every slice
# input (flow/abstract.tcl, doc/integration.rst).
SLICE_VIEW_INPUT_SLEW := 100

define slice_views
for entry in $(SLICE_VIEW_ROLES); do \
  role=$${entry%%:*}; corner=$${entry##*:}; \
  spef=$$([ $(3) = 1 ] && echo VIEW_SPEF=$(SLICE_BUILD)/6_final_$$corner.spef); \
  $(STAGE) views_$$(basename $(1))_$$role $(SLICE_BUILD) $(1)/$(SLICE)_$$role.lib \
    flow/abstract.tcl $(COMMON_TCL) $(SLICE_SDC_FUNC) $(2) -- \
    env $(SLICE_ENV) STAGE=views_$$(basename $(1))_$$role INPUT_DB=$(2) $$spef \
      VIEWS_DIR=$(1) VIEW_ROLE=$$role CORNER=$$corner VIEW_CLOCK_TREE=$(if $(4),$(4),0) \
      VIEW_INPUT_SLEW=$(SLICE_VIEW_INPUT_SLEW) \
      WRITE_LEF=$$([ $$role = slow ] && echo 1 || echo 0) \
      $(OPENROAD_RUN) flow/abstract.tcl || exit 1; \
done
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Run every time: constraints of both modes, macros and supplies after global
# placement, then the floorplan and scan targets.
ci-slice: slice-global-place
	@for sdc in $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT); do \
	  log=$(SLICE_BUILD)/logs/ci_check_$$(basename $$sdc .sdc).log; \
	  echo "[ci] $$sdc, log $$log"; \
	  env $(SLICE_ENV) STAGE=ci_check CHECK_DB=$(SLICE_BUILD)/4_global_place.odb \
	    CHECK_SDC=$$sdc $(OPENROAD_RUN) flow/ci_check.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|      )|CI CHECK' $$log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	@CHECK_LEVEL=slice CHECK_STAGE=global CHECK_DB=$(SLICE_BUILD)/4_global_place.odb \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan_ci.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|FLOORPLAN CHECK' $(SLICE_BUILD)/logs/check_floorplan_ci.log; \
	  exit $$status

check-floorplan-slice: slice-place
	@CHECK_LEVEL=slice CHECK_DB=$(SLICE_BUILD)/5_place.odb \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|FLOORPLAN CHECK' $(SLICE_BUILD)/logs/check_floorplan.log; \
	  exit $$status

# Floorplan, SLVT share and port clocks of the routed slice, one corner a
# session for the clocks
check-slice: slice-final
	@status=0; \
	CHECK_LEVEL=slice CHECK_STAGE=routed CHECK_DB=$(SLICE_BUILD)/6_final.odb \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan_routed.log 2>&1 \
	  || status=1; \
	grep -E '^(PASS|FAIL)|FLOORPLAN CHECK' $(SLICE_BUILD)/logs/check_floorplan_routed.log; \
	CHECK_DB=$(SLICE_BUILD)/6_final.odb $(OPENROAD_RUN) scripts/check_slvt.tcl \
	  > $(SLICE_BUILD)/logs/check_slvt.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)|SLVT CHECK' $(SLICE_BUILD)/logs/check_slvt.log; \
	for corner in $(CORNERS); do \
	  CHECK_DB=$(SLICE_BUILD)/6_final.odb CHECK_SPEF=$(SLICE_BUILD)/6_final_$$corner.spef \
	    CHECK_SDC=$(SLICE_SDC_FUNC) CHECK_CORNER=$$corner \
	    $(OPENROAD_RUN) scripts/check_port_clock.tcl > $(SLICE_BUILD)/logs/check_port_clock_$$corner.log 2>&1 \
	    || status=1; \
	  grep -E '^(PASS|FAIL)|PORT CLOCK CHECK' $(SLICE_BUILD)/logs/check_port_clock_$$corner.log; \
	done; \
	exit $$status
