# ============================================================================
# top.mk : zrop_top stages from synthesis to GDS, and its checks
# ============================================================================

TOP       := zrop_top
TOP_BUILD := build/$(TOP)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The slice is a black box here: its ports come from the slice's Liberty.
TOP_RTL := rtl/zrop_pkg.sv \
  $(sort $(wildcard rtl/zrop_top*.sv)) \
  rtl/zrop_regfile_64x64.sv rtl/zrop_clock_gate.sv \
  $(sort $(wildcard rtl/zrop_sync*.sv))
TOP_SDC_FUNC  := constraints/zrop_top_func.sdc
TOP_SDC_SHIFT := constraints/zrop_top_shift.sdc

# Slice views of the routed slice; TOP_SLICE_VIEWS=DIR takes views with the
# same file names from elsewhere. The stages up to placement take
# TOP_PLACE_VIEWS, the views of the slice's clock tree stage, so that the
# top is placed while the slice is routed; the clock tree and every later
# stage read the routed slice's timing views. The abstract LEF keeps routing
# and cut layers only (flow/abstract.tcl), so both views' LEFs are the same
# file, and the top's database holds the LEF that sign-off compares with
# (with implant obstructions in it, they differed: runs/top_final.rst). The
# tree stage stops if the two LEFs differ.
TOP_SLICE_VIEWS ?= $(SLICE_BUILD)/views
TOP_PLACE_VIEWS ?= $(SLICE_CTS_VIEWS)
TOP_SLICE_LEF   := $(TOP_SLICE_VIEWS)/$(SLICE).lef
TOP_SLICE_LIB   := $(TOP_SLICE_VIEWS)/$(SLICE)_slow.lib
TOP_PLACE_LEF   := $(TOP_PLACE_VIEWS)/$(SLICE).lef
TOP_PLACE_LIB   := $(TOP_PLACE_VIEWS)/$(SLICE)_slow.lib
TOP_SLICE_LIB_FAST    := $(TOP_SLICE_VIEWS)/$(SLICE)_fast.lib
TOP_SLICE_LIB_TYPICAL := $(TOP_SLICE_VIEWS)/$(SLICE)_typical.lib
TOP_REGFILE_LEF := $(KIT_LEF_DIR)/fakeregfile_64x64.lef
TOP_REGFILE_LIB := $(KIT_LIB_DIR)/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
TOP_SYNTH_PERIOD := 1000
TOP_KEEP_COST    := 1

# Floorplan sizes in um: spine on the 1.728 um grid, bands on the 8.64 um grid
TOP_SPINE_WIDTH  := 41.472
TOP_PAIR_CHANNEL := 8.64
TOP_SOUTH_BAND   := 86.4
TOP_NORTH_STRIP  := 8.64

# Placement regions: name, instance patterns (escapes removed, "?" for a
# bracket) and place. Every station instance gets a spine region of its own,
# fed from the south band (station_south) or the north strip (station_north)
# and filled to TOP_STATION_DENSITY. The AHB-Lite front end takes the west end
# of the south band, the block pipeline the rest, and the blend outputs the
# north strip.
TOP_FRONT_END_WIDTH := 25.92
TOP_STATION_DENSITY := 0.3
TOP_REGIONS := \
  stations      {g_pair*} station_south \
  mask_stations {g_near_mask*} station_north \
  blend_output  {u_mask_return*} north \
  front_end     {u_reset* u_ahb* u_crossing*} front_end \
  block_pipe    {u_registers* u_input* u_plane_buffer* u_setup* u_distributor* \
                 u_command* u_load_router* u_store_sequencer*} south

# Feed points: bump pitch of each supply in um (doc/plan.rst, section 11),
# pad size in um
TOP_BUMP_PITCH := 64.8
TOP_BUMP_PAD   := 16

# Rows keep this halo (x, y) from every macro
TOP_MACRO_HALO := 2.16 1.08

# Placement density, the fill up to which a region takes in repair buffers,
# and the first stage of every synchronizer, which no
# scan chain may end on
TOP_DENSITY     := 0.45
TOP_REGION_FILL := 0.6
TOP_SYNC_FIRST  := *sync/meta*
# The core reset's output register, whose loads in the die's north part,
# above this share of its height, get a trunk of repeaters of their own
# (flow/top_place.tcl)
TOP_RESET_CELL          := u_reset/core_rst_n_q*
TOP_RESET_TRUNK_NORTH   := 0.6
TOP_RESET_TRUNK_SPACING := 100
TOP_RESET_TRUNK_BUFFER  := BUFx12f_ASAP7_75t_SL

# Clock tree: LVT buffers as in the slice. The plane buffer SRAMs' clock
# pins are driven through repeaters from the tree at the median register
# latency. Each slice's clk pin is driven at the median less the slice's
# insertion delay, which is read from its slow
# view ("view"), or is 0 for the views of a placed slice, whose clock inside
# is ideal. A clock gate whose registers span more than TOP_CTS_GATE_SPAN um
# (width plus height) is cloned for each group of nearby registers: in a
# trial on the tree stage, 80 um gave 54 copies and took the repaired slack
# at SS from -168.8 to -99.7 ps (enable paths of the store sequencer and the
# output gate); 40 um gave 196 copies and -141.9 ps, from the enables' fanout.
# The trunk runs from the clk port to a tap in the spine between the pairs,
# with equal branches to the four slice clk pins and one back to the root of
# the top's own tree, repeaters TOP_CTS_TRUNK_SPACING um apart
# (doc/plan.rst, clocks). Up to TOP_CTS_ROOT_DELAYS buffers at the root of
# the top's tree delay it further where the slices are still late. Clock
# nets are routed on TOP_CLOCK_LAYERS: left to M2 to M7, the far pair's
# trunk went to lower layers and came 280 ps after its estimate.
TOP_CTS_BUFFERS          := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_CTS_ROOT_BUFFER      := BUFx12_ASAP7_75t_L
TOP_CTS_CLUSTER_SIZE     := 20
TOP_CTS_CLUSTER_DIAMETER := 30
TOP_CTS_GATE_SPAN        := 80
# Leaf nets with a clock pin over TOP_CTS_LEAF_SLEW ps at SS (placement
# estimate) are split into groups of at most TOP_CTS_LEAF_SPAN um (width
# plus height) and TOP_CTS_LEAF_FANOUT loads (flow/top_cts.tcl)
TOP_CTS_LEAF_SLEW        := 45
TOP_CTS_LEAF_SPAN        := 40
TOP_CTS_LEAF_FANOUT      := 12
TOP_CTS_SLICE_BUFFER     := BUFx12_ASAP7_75t_L
TOP_CTS_HOOK_SPACING     := 150
TOP_CTS_HOOK_DELAY       := 80
TOP_CTS_TRUNK_SPACING    := 120
TOP_CTS_ROOT_DELAYS      := 12
# Clock gates whose registers the tree builder clocks more than
# TOP_CTS_LATE_GATE ps after the median, and leaf nets of the ungated tree
# more than TOP_CTS_LATE_LEAF ps after it, get a branch of their own
# (flow/top_cts.tcl, late clock gates)
TOP_CTS_LATE_GATE        := 40
TOP_CTS_LATE_LEAF        := 60
TOP_CTS_SLICE_INSERTION  := $(if $(filter %/abstract,$(TOP_SLICE_VIEWS)),0,view)
TOP_SRAM                 := fakeregfile_64x64
TOP_SRAM_CLOCK_PINS      := rclk wclk

# Repair after the tree and after global routing, at SS and FF together
TOP_REPAIR_CORNERS := SS FF
TOP_SETUP_MARGIN   := 10
TOP_HOLD_MARGIN    := 15

# Routing: M2 to M7 for wires, M1 for pin access only, M8 and M9 for power
# After each global route the spine bus runs on M3 and M5 over
# TOP_BUS_LOCAL_RUN um move to M7 in the guides, up to TOP_BUS_GUIDE_SHIFT
# gcells beside their column (flow/bus_guides.tcl)
TOP_BUS_LOCAL_RUN   := 20
TOP_BUS_GUIDE_SHIFT := 8
TOP_BUS_ENV := BUS_LOCAL_RUN=$(TOP_BUS_LOCAL_RUN) BUS_GUIDE_SHIFT=$(TOP_BUS_GUIDE_SHIFT)
TOP_ROUTE_LAYERS      := M2-M7
TOP_CLOCK_LAYERS      := M5-M7
TOP_ROUTE_ADJUSTMENTS := M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.2
TOP_ROUTE_ITERATIONS  ?= 20
TOP_PORT_CLOCK_BUFFER := BUFx4_ASAP7_75t_L

# Fill and GDS
TOP_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LYT        := $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_SLICE_GDS  := $(SLICE_BUILD)/6_final.gds

# The top's OpenROAD runs take eight threads whatever THREADS says. The
# detailed route, the ECO and the mend each route the whole top and run
# alone, after the slice's, on all fifteen cores; beside the top's sign-off
# the ECO was stopped by the out-of-memory killer at 26 GB.
TOP_THREADS       := 8
TOP_ROUTE_THREADS := 15
TOP_OPENROAD_RUN := $(OPENROAD) -exit -no_init -threads $(TOP_THREADS)

TOP_BASE_ENV := DESIGN=$(TOP) THREADS=$(TOP_THREADS) BUILD_DIR=$(TOP_BUILD) FLOW_DIR=flow SLICE=$(SLICE) \
  SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT)
TOP_PLACE_ENV := $(TOP_BASE_ENV) \
  SRAM_LEFS="$(TOP_REGFILE_LEF) $(TOP_PLACE_LEF)" \
  SRAM_LIBS="$(TOP_REGFILE_LIB) $(TOP_PLACE_LIB)"
TOP_ENV := $(TOP_BASE_ENV) \
  SRAM_LEFS="$(TOP_REGFILE_LEF) $(TOP_SLICE_LEF)" \
  SRAM_LIBS="$(TOP_REGFILE_LIB) $(TOP_SLICE_LIB)"
# Slice views by corner for the stages that repair at SS and FF together
TOP_CORNER_ENV := TIMING_CORNERS="$(TOP_REPAIR_CORNERS)" \
  SRAM_LIBS_SS="$(TOP_REGFILE_LIB) $(TOP_SLICE_LIB)" \
  SRAM_LIBS_TT="$(TOP_REGFILE_LIB) $(TOP_SLICE_LIB_TYPICAL)" \
  SRAM_LIBS_FF="$(TOP_REGFILE_LIB) $(TOP_SLICE_LIB_FAST)" \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  TOP_REGION_FILL=$(TOP_REGION_FILL) TOP_MACRO_HALO="$(TOP_MACRO_HALO)"
# A stage's stamp holds its command line with every setting, so the make
# files themselves stay out of it and an edit of another stage's settings
# reruns only that stage.
TOP_COMMON := flow/setup.tcl flow/stage.sh $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
TOP_PLACE_COMMON := flow/setup.tcl flow/stage.sh $(TOP_PLACE_LEF) $(TOP_PLACE_LIB)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: top-place-views top-slice-views top-synth top-floorplan top-pdn top-global-place top-place \
  top-cts top-global-route top-route top-eco top-mend top-skew top-slew top-reskew top-final top-slice-gds top-bumps

top-place-views: $(TOP_PLACE_LEF) $(TOP_PLACE_LIB)

top-slice-views: $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FAST) $(TOP_SLICE_LIB_TYPICAL)

# The fabric reset synchronizer (rtl/zrop_sync_reset.sv) is the top's one
# pair of flops with an asynchronous clear, so the top's synthesis may map
# to DFFASRHQNx1, which has no scan twin; every other flop still maps to
# DFFHQNx* (flow/config.mk).
TOP_SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE_CELLS))

top-synth: top-place-views
	@mkdir -p $(TOP_BUILD)/reports
	@$(STAGE) 1_synth $(TOP_BUILD) $(TOP_BUILD)/1_synth.v \
	  flow/synth.tcl flow/cell_report.py $(TOP_PLACE_COMMON) $(TOP_RTL) -- \
	  bash -c 'env $(TOP_PLACE_ENV) STAGE=1_synth RESULTS_DIR=$(TOP_BUILD) \
	    DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" \
	    REPORTS_DIR=$(TOP_BUILD)/reports SYNTH_PERIOD=$(TOP_SYNTH_PERIOD) \
	    SYNTH_KEEP_COST=$(TOP_KEEP_COST) RTL_FILES="$(TOP_RTL)" \
	    $(YOSYS) -c flow/synth.tcl && \
	    flow/cell_report.py $(TOP_BUILD)/reports/synth_stat.json $(TOP) \
	      | tee $(TOP_BUILD)/reports/1_synth.summary'

top-floorplan: top-synth
	@$(STAGE) 2_floorplan $(TOP_BUILD) $(TOP_BUILD)/2_floorplan.odb \
	  flow/top_floorplan.tcl flow/top_ties.tcl flow/scan.tcl $(TOP_PLACE_COMMON) $(TOP_SDC_FUNC) \
	  $(TOP_BUILD)/1_synth.v -- \
	  env $(TOP_PLACE_ENV) STAGE=2_floorplan TOP_MACRO_HALO="$(TOP_MACRO_HALO)" TOP_SPINE_WIDTH=$(TOP_SPINE_WIDTH) \
	    TOP_PAIR_CHANNEL=$(TOP_PAIR_CHANNEL) TOP_SOUTH_BAND=$(TOP_SOUTH_BAND) \
	    TOP_NORTH_STRIP=$(TOP_NORTH_STRIP) TOP_FRONT_END_WIDTH=$(TOP_FRONT_END_WIDTH) \
	    TOP_STATION_DENSITY=$(TOP_STATION_DENSITY) \
	    TOP_REGIONS="$(TOP_REGIONS)" \
	    $(TOP_OPENROAD_RUN) flow/top_floorplan.tcl

top-pdn: top-floorplan
	@$(STAGE) 3_pdn $(TOP_BUILD) $(TOP_BUILD)/3_pdn.odb \
	  flow/top_pdn.tcl $(TOP_PLACE_COMMON) $(TOP_BUILD)/2_floorplan.odb -- \
	  env $(TOP_PLACE_ENV) STAGE=3_pdn TOP_BUMP_PITCH=$(TOP_BUMP_PITCH) \
	    TOP_BUMP_PAD=$(TOP_BUMP_PAD) $(TOP_OPENROAD_RUN) flow/top_pdn.tcl

top-global-place: top-pdn
	@$(STAGE) 4_1_global_place $(TOP_BUILD) $(TOP_BUILD)/4_1_global_place.odb \
	  flow/top_global_place.tcl flow/top_common.tcl flow/scan.tcl $(TOP_PLACE_COMMON) $(TOP_SDC_FUNC) \
	  $(TOP_BUILD)/3_pdn.odb -- \
	  env $(TOP_PLACE_ENV) STAGE=4_1_global_place TOP_DENSITY=$(TOP_DENSITY) \
	    TOP_FRONT_END_WIDTH=$(TOP_FRONT_END_WIDTH) TOP_SYNC_FIRST="$(TOP_SYNC_FIRST)" \
	    $(TOP_OPENROAD_RUN) flow/top_global_place.tcl

top-place: top-global-place
	@$(STAGE) 4_place $(TOP_BUILD) $(TOP_BUILD)/4_place.odb \
	  flow/top_place.tcl flow/top_common.tcl flow/top_image.py $(TOP_PLACE_COMMON) $(TOP_SDC_FUNC) \
	  $(TOP_BUILD)/4_1_global_place.odb -- \
	  bash -c 'env $(TOP_PLACE_ENV) STAGE=4_place TOP_REGION_FILL=$(TOP_REGION_FILL) \
	    TOP_MACRO_HALO="$(TOP_MACRO_HALO)" TOP_RESET_CELL="$(TOP_RESET_CELL)" \
	    TOP_RESET_TRUNK_NORTH=$(TOP_RESET_TRUNK_NORTH) TOP_RESET_TRUNK_SPACING=$(TOP_RESET_TRUNK_SPACING) \
	    TOP_RESET_TRUNK_BUFFER=$(TOP_RESET_TRUNK_BUFFER) \
	    $(TOP_OPENROAD_RUN) flow/top_place.tcl && \
	    env LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_REGFILE_LEF) $(abspath $(TOP_PLACE_LEF))" \
	    DEF=$(TOP_BUILD)/4_place.def PNG=$(TOP_BUILD)/reports/4_place.png \
	    klayout -zz -r flow/top_image.py'

top-cts: top-place top-slice-views
	@cmp -s $(TOP_PLACE_LEF) $(TOP_SLICE_LEF) || { echo "top-cts: the placement's slice LEF $(TOP_PLACE_LEF) differs from the routed slice's $(TOP_SLICE_LEF)"; exit 1; }
	@$(STAGE) 5_cts $(TOP_BUILD) $(TOP_BUILD)/5_cts.odb \
	  flow/top_cts.tcl flow/top_common.tcl $(TOP_COMMON) $(TOP_SLICE_LIB_FAST) \
	  $(TOP_SDC_FUNC) $(TOP_BUILD)/4_place.odb -- \
	  env $(TOP_ENV) $(TOP_CORNER_ENV) STAGE=5_cts \
	    TOP_CTS_BUFFERS="$(TOP_CTS_BUFFERS)" TOP_CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) \
	    TOP_CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) \
	    TOP_CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) \
	    TOP_CTS_GATE_SPAN=$(TOP_CTS_GATE_SPAN) \
	    TOP_CTS_LEAF_SLEW=$(TOP_CTS_LEAF_SLEW) TOP_CTS_LEAF_SPAN=$(TOP_CTS_LEAF_SPAN) TOP_CTS_LEAF_FANOUT=$(TOP_CTS_LEAF_FANOUT) \
	    TOP_SRAM=$(TOP_SRAM) TOP_SRAM_CLOCK_PINS="$(TOP_SRAM_CLOCK_PINS)" \
	    TOP_CTS_SLICE_BUFFER=$(TOP_CTS_SLICE_BUFFER) \
	    TOP_CTS_HOOK_SPACING=$(TOP_CTS_HOOK_SPACING) TOP_CTS_HOOK_DELAY=$(TOP_CTS_HOOK_DELAY) TOP_CTS_ROOT_DELAYS=$(TOP_CTS_ROOT_DELAYS) TOP_CTS_TRUNK_SPACING=$(TOP_CTS_TRUNK_SPACING) TOP_CTS_SLICE_INSERTION=$(TOP_CTS_SLICE_INSERTION) \
	    TOP_CTS_LATE_GATE=$(TOP_CTS_LATE_GATE) TOP_CTS_LATE_LEAF=$(TOP_CTS_LATE_LEAF) \
	    TOP_SLICE_LIB=$(TOP_SLICE_LIB) \
	    $(TOP_OPENROAD_RUN) flow/top_cts.tcl

top-global-route: top-cts
	@$(STAGE) 6_1_global_route $(TOP_BUILD) $(TOP_BUILD)/6_1_global_route.odb \
	  flow/top_global_route.tcl flow/top_global_repair.tcl flow/top_common.tcl flow/port_clock.tcl flow/bus_guides.tcl \
	  $(TOP_COMMON) $(TOP_SLICE_LIB_FAST) $(TOP_SDC_FUNC) $(TOP_BUILD)/5_cts.odb -- \
	  bash -c 'for script in top_global_route top_global_repair; do \
	    env $(TOP_ENV) $(TOP_CORNER_ENV) $(TOP_BUS_ENV) STAGE=6_1_global_route \
	    TOP_ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) TOP_ROUTE_ADJUSTMENTS="$(TOP_ROUTE_ADJUSTMENTS)" \
	    TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) TOP_PORT_CLOCK_BUFFER=$(TOP_PORT_CLOCK_BUFFER) \
	    $(TOP_OPENROAD_RUN) flow/$$script.tcl || exit 1; done'

top-route: top-global-route
	@$(STAGE) 6_route $(TOP_BUILD) $(TOP_BUILD)/6_route.odb \
	  flow/top_route.tcl $(TOP_COMMON) $(TOP_SLICE_LIB_FAST) \
	  $(TOP_SDC_FUNC) $(TOP_BUILD)/6_1_global_route.odb -- \
	  env $(TOP_ENV) $(TOP_CORNER_ENV) STAGE=6_route \
	    TOP_ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) THREADS=$(TOP_ROUTE_THREADS) \
	    $(OPENROAD) -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/top_route.tcl

# Timing ECO on the routed database (flow/top_eco.tcl); writes 6_eco.odb
TOP_ECO_SETUP_MARGIN := 5
TOP_ECO_HOLD_MARGIN  := 10
# Cells within this distance (um) of a changed cell in its row get their
# nets drawn again (flow/top_eco.tcl)
TOP_ECO_NEIGHBOUR_DISTANCE := 0.5
TOP_ECO_HOLD_BUFFER        := BUFx2_ASAP7_75t_L
TOP_ECO_MAX_UTILIZATION    := 85
TOP_ECO_WHOLE_ROUTE        := 1

top-eco: top-route
	@$(STAGE) 6_eco $(TOP_BUILD) $(TOP_BUILD)/6_eco.odb \
	  flow/top_eco.tcl flow/top_common.tcl flow/bus_guides.tcl $(TOP_COMMON) $(TOP_SLICE_LIB_FAST) \
	  $(TOP_SDC_FUNC) $(TOP_BUILD)/6_route.odb -- \
	  env $(TOP_ENV) $(TOP_CORNER_ENV) $(TOP_BUS_ENV) STAGE=6_eco \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    ECO_NEIGHBOUR_DISTANCE=$(TOP_ECO_NEIGHBOUR_DISTANCE) ECO_HOLD_BUFFER=$(TOP_ECO_HOLD_BUFFER) \
	    ECO_MAX_UTILIZATION=$(TOP_ECO_MAX_UTILIZATION) ECO_WHOLE_ROUTE=$(TOP_ECO_WHOLE_ROUTE) THREADS=$(TOP_ROUTE_THREADS) \
	    TOP_ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	    $(OPENROAD) -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/top_eco.tcl

# The bump feed points of the power grid go into the top's sign-off
# configuration, replacing its power section at the end of the file.
top-bumps: top-pdn
	@line=$$(grep -n '^# Power$$' signoff/zrop_top.toml | cut -d: -f1); \
	  [ -n "$$line" ] || { echo "top-bumps: no power section in signoff/zrop_top.toml" >&2; exit 1; }; \
	  head -n $$((line - 2)) signoff/zrop_top.toml > $(TOP_BUILD)/zrop_top.toml && \
	  cat $(TOP_BUILD)/reports/bumps.toml >> $(TOP_BUILD)/zrop_top.toml && \
	  cp $(TOP_BUILD)/zrop_top.toml signoff/zrop_top.toml && \
	  signoff validate signoff/zrop_top.toml

top-slice-gds:
	@[ -f $(TOP_SLICE_GDS) ] || $(MAKE) --no-print-directory slice-final

# Mend on the routed database (flow/top_mend.tcl); writes 7_mend.odb. The
# slice views carry each input's max_transition (SLICE_VIEW_INPUT_SLEW,
# flow/abstract.tcl), so repair_design holds the slice pins to the edge
# that the views' setup values assume. The slice clk pins are padded to the
# tree stage's target on the extracted clock (MEND_SLICE_CLOCK_PADS): on the
# seventh build the routed trunk reached them 29 to 65 ps before the target
# that the tree stage's estimate had met.
TOP_MEND                 ?= 1
TOP_MEND_SETUP_MARGIN    := 5
TOP_MEND_HOLD_TARGET     := 3
TOP_MEND_SLEW_TARGET     := 310
TOP_MEND_SLEW_MARGIN     := 25
TOP_MEND_SLEW_CHECK      := 305
TOP_MEND_SWAP_SETUP_SLACK := 30
TOP_MEND_HOLD_BUFFER     := BUFx2_ASAP7_75t_R
TOP_MEND_MAX_UTILIZATION := 90
TOP_MEND_NEIGHBOUR_DISTANCE := 0.5
TOP_MEND_WHOLE_ROUTE     := 1
TOP_MEND_SLICE_CLOCK_PADS := 16
# Port registers over 30 ps before their clock's mean register latency get
# up to 3 pads; repair_timing may rebuffer; hold before the route to 12 ps
# over the target (flow/top_mend.tcl, runs/top_build8.rst section 4.2). The
# routed slew pass swaps drivers of nets over 305 ps at any corner.
TOP_MEND_PORT_EARLY      := 30
TOP_MEND_PORT_PADS       := 3
TOP_MEND_PORT_PAD        := BUFx2_ASAP7_75t_R
TOP_MEND_SETUP_BUFFERING := 1
TOP_MEND_ROUTE_HOLD_MARGIN := 12
TOP_MEND_CORNER_ENV := TIMING_CORNERS="SS TT FF" \
  SRAM_LIBS_SS="$(TOP_REGFILE_LIB) $(TOP_SLICE_LIB)" \
  SRAM_LIBS_TT="$(TOP_REGFILE_LIB) $(TOP_SLICE_LIB_TYPICAL)" \
  SRAM_LIBS_FF="$(TOP_REGFILE_LIB) $(TOP_SLICE_LIB_FAST)" \
  TOP_REGION_FILL=$(TOP_REGION_FILL) TOP_MACRO_HALO="$(TOP_MACRO_HALO)"

top-mend: top-eco
	@$(STAGE) 7_mend $(TOP_BUILD) $(TOP_BUILD)/7_mend.odb \
	  flow/top_mend.tcl flow/top_common.tcl flow/bus_guides.tcl $(TOP_COMMON) $(TOP_SLICE_LIB_FAST) $(TOP_SLICE_LIB_TYPICAL) \
	  $(TOP_SDC_FUNC) $(TOP_BUILD)/6_eco.odb -- \
	  bash -c 'for part in 0 1; do \
	    if [ $$part = 0 ] && [ "$${MEND_FROM_ROUTED:-0}" = 1 ]; then continue; fi; \
	  env $(TOP_ENV) $(TOP_MEND_CORNER_ENV) $(TOP_BUS_ENV) STAGE=7_mend MEND_FROM_ROUTED=$$part \
	    INPUT_DB=$(TOP_BUILD)/6_eco.odb INPUT_SPEF=$(TOP_BUILD)/6_eco.spef \
	    OUTPUT_DB=$(TOP_BUILD)/7_mend.odb OUTPUT_SPEF=$(TOP_BUILD)/7_mend.spef \
	    MEND_SETUP_MARGIN=$(TOP_MEND_SETUP_MARGIN) MEND_HOLD_TARGET=$(TOP_MEND_HOLD_TARGET) \
	    MEND_SLEW_TARGET=$(TOP_MEND_SLEW_TARGET) MEND_SLEW_MARGIN=$(TOP_MEND_SLEW_MARGIN) \
	    MEND_SLEW_CHECK=$(TOP_MEND_SLEW_CHECK) \
	    MEND_SWAP_SETUP_SLACK=$(TOP_MEND_SWAP_SETUP_SLACK) MEND_HOLD_BUFFER=$(TOP_MEND_HOLD_BUFFER) \
	    MEND_MAX_UTILIZATION=$(TOP_MEND_MAX_UTILIZATION) MEND_NEIGHBOUR_DISTANCE=$(TOP_MEND_NEIGHBOUR_DISTANCE) MEND_WHOLE_ROUTE=$(TOP_MEND_WHOLE_ROUTE) \
	    MEND_SLICE_CLOCK_PADS=$(TOP_MEND_SLICE_CLOCK_PADS) MEND_PORT_EARLY=$(TOP_MEND_PORT_EARLY) \
	    MEND_PORT_PADS=$(TOP_MEND_PORT_PADS) MEND_PORT_PAD=$(TOP_MEND_PORT_PAD) \
	    MEND_SETUP_BUFFERING=$(TOP_MEND_SETUP_BUFFERING) MEND_ROUTE_HOLD_MARGIN=$(TOP_MEND_ROUTE_HOLD_MARGIN) \
	    TOP_CTS_SLICE_BUFFER=$(TOP_CTS_SLICE_BUFFER) TOP_SLICE_LIB=$(TOP_SLICE_LIB) \
	    TOP_ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) THREADS=$(TOP_ROUTE_THREADS) \
	    $(OPENROAD) -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/top_mend.tcl || exit 1; done'

# Capture clock delay by flavour after the mend (flow/top_skew.tcl); writes
# 7_skew.odb, which top-final takes (TOP_SKEW = 1)
TOP_SKEW              ?= 1
TOP_SKEW_SETUP_MARGIN := 0
TOP_SKEW_HOLD_TARGET  := 3
TOP_SKEW_CLOCK_SLEW   := 55
TOP_SKEW_PORT_SPREAD  := 35

top-skew: top-mend
	@$(STAGE) 7_skew $(TOP_BUILD) $(TOP_BUILD)/7_skew.odb \
	  flow/top_skew.tcl $(TOP_COMMON) $(TOP_SLICE_LIB_FAST) $(TOP_SLICE_LIB_TYPICAL) \
	  $(TOP_SDC_FUNC) $(TOP_BUILD)/7_mend.odb -- \
	  env $(TOP_ENV) $(TOP_MEND_CORNER_ENV) STAGE=7_skew \
	    INPUT_DB=$(TOP_BUILD)/7_mend.odb INPUT_SPEF=$(TOP_BUILD)/7_mend.spef OUTPUT_DB=$(TOP_BUILD)/7_skew.odb \
	    SKEW_SETUP_MARGIN=$(TOP_SKEW_SETUP_MARGIN) SKEW_HOLD_TARGET=$(TOP_SKEW_HOLD_TARGET) \
	    SKEW_CLOCK_SLEW=$(TOP_SKEW_CLOCK_SLEW) SKEW_PORT_SPREAD=$(TOP_SKEW_PORT_SPREAD) \
	    $(TOP_OPENROAD_RUN) flow/top_skew.tcl

# Repeaters on the nets that the mend's route leaves over TOP_SLEW_CHECK ps
# at any corner, and a whole detailed route from the guides
# (flow/top_slew.tcl), then the skew stage's passes again on its extraction
# (7_reskew.odb, which top-final takes when TOP_SLEW = 1)
TOP_SLEW        ?= 1
TOP_SLEW_CHECK  := $(TOP_MEND_SLEW_CHECK)
TOP_SLEW_BUFFER := BUFx6f_ASAP7_75t_L

top-slew: top-skew
	@$(STAGE) 7_slew $(TOP_BUILD) $(TOP_BUILD)/7_slew.odb \
	  flow/top_slew.tcl flow/top_common.tcl flow/bus_guides.tcl $(TOP_COMMON) $(TOP_SLICE_LIB_FAST) $(TOP_SLICE_LIB_TYPICAL) \
	  $(TOP_SDC_FUNC) $(TOP_BUILD)/7_skew.odb $(TOP_BUILD)/7_mend.spef -- \
	  env $(TOP_ENV) $(TOP_MEND_CORNER_ENV) $(TOP_BUS_ENV) STAGE=7_slew \
	    INPUT_DB=$(TOP_BUILD)/7_skew.odb INPUT_SPEF=$(TOP_BUILD)/7_mend.spef \
	    OUTPUT_DB=$(TOP_BUILD)/7_slew.odb OUTPUT_SPEF=$(TOP_BUILD)/7_slew.spef \
	    SLEW_CHECK=$(TOP_SLEW_CHECK) SLEW_BUFFER=$(TOP_SLEW_BUFFER) \
	    SLEW_NEIGHBOUR_DISTANCE=$(TOP_MEND_NEIGHBOUR_DISTANCE) \
	    TOP_ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) THREADS=$(TOP_ROUTE_THREADS) \
	    $(OPENROAD) -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/top_slew.tcl

top-reskew: top-slew
	@$(STAGE) 7_reskew $(TOP_BUILD) $(TOP_BUILD)/7_reskew.odb \
	  flow/top_skew.tcl $(TOP_COMMON) $(TOP_SLICE_LIB_FAST) $(TOP_SLICE_LIB_TYPICAL) \
	  $(TOP_SDC_FUNC) $(TOP_BUILD)/7_slew.odb $(TOP_BUILD)/7_slew.spef -- \
	  env $(TOP_ENV) $(TOP_MEND_CORNER_ENV) STAGE=7_reskew \
	    INPUT_DB=$(TOP_BUILD)/7_slew.odb INPUT_SPEF=$(TOP_BUILD)/7_slew.spef OUTPUT_DB=$(TOP_BUILD)/7_reskew.odb \
	    SKEW_SETUP_MARGIN=$(TOP_SKEW_SETUP_MARGIN) SKEW_HOLD_TARGET=$(TOP_SKEW_HOLD_TARGET) \
	    SKEW_CLOCK_SLEW=$(TOP_SKEW_CLOCK_SLEW) SKEW_PORT_SPREAD=$(TOP_SKEW_PORT_SPREAD) \
	    $(TOP_OPENROAD_RUN) flow/top_skew.tcl

# The plane buffer SRAM cells stay empty in the GDS, as the kit leaves them (flow/top_gds.py)
# The ECO redraws the nets of the changed cells' neighbours and retries once
# on a pin without access point (the slice's stopped on one,
# runs/closure_build.rst). TOP_ECO=0 takes it out of the chain.
TOP_ECO          ?= 1
TOP_SKEWED_SOURCE := $(if $(filter 1,$(TOP_SLEW)),7_reskew,7_skew)
TOP_SKEWED_STAGE  := $(if $(filter 1,$(TOP_SLEW)),top-reskew,top-skew)
TOP_FINAL_SOURCE := $(if $(filter 1,$(TOP_MEND)),$(if $(filter 1,$(TOP_SKEW)),$(TOP_SKEWED_SOURCE),7_mend),$(if $(filter 1,$(TOP_ECO)),6_eco,6_route))
TOP_FINAL_STAGE  := $(if $(filter 1,$(TOP_MEND)),$(if $(filter 1,$(TOP_SKEW)),$(TOP_SKEWED_STAGE),top-mend),$(if $(filter 1,$(TOP_ECO)),top-eco,top-route))

top-final: $(TOP_FINAL_STAGE) top-slice-gds
	@$(STAGE) 7_final $(TOP_BUILD) $(TOP_BUILD)/6_final.gds \
	  flow/final.tcl flow/top_gds.py $(TOP_COMMON) $(TOP_SLICE_LIB_FAST) \
	  $(TOP_SLICE_LIB_TYPICAL) $(TOP_SDC_FUNC) $(TOP_BUILD)/$(TOP_FINAL_SOURCE).odb $(TOP_SLICE_GDS) -- \
	  bash -c 'env $(TOP_ENV) $(TOP_CORNER_ENV) STAGE=7_final INPUT_DB=$(TOP_BUILD)/$(TOP_FINAL_SOURCE).odb \
	    SPEF_CORNERS="$(CORNERS)" FILL_CELLS="$(TOP_FILL_CELLS)" \
	    $(TOP_OPENROAD_RUN) flow/final.tcl && \
	  env DEF=$(TOP_BUILD)/6_final.def OUT=$(TOP_BUILD)/6_final.gds TECH_LYT=$(TOP_LYT) \
	    LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_REGFILE_LEF) $(abspath $(TOP_SLICE_LEF))" \
	    CELL_GDS="$(TOP_CELL_GDS)" MACRO_LEFS="$(TOP_REGFILE_LEF)" \
	    MACRO_GDS=$(TOP_BUILD)/fakeregfile.gds BLOCK_GDS=$(TOP_SLICE_GDS) \
	    klayout -zz -r flow/top_gds.py'

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: check-channel-top check-busplan-top check-slvt-top check-floorplan-top

TOP_CHECK_DB ?= $(TOP_BUILD)/6_final.odb

check-channel-top:
	@CHECK_DB=$(TOP_CHECK_DB) SLICE=$(SLICE) $(TOP_OPENROAD_RUN) scripts/check_channel.tcl \
	  > $(TOP_BUILD)/logs/check_channel.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO)|CHANNEL CHECK' $(TOP_BUILD)/logs/check_channel.log; exit $$status

check-busplan-top:
	@CHECK_DB=$(TOP_CHECK_DB) SLICE=$(SLICE) $(TOP_OPENROAD_RUN) scripts/check_busplan.tcl \
	  > $(TOP_BUILD)/logs/check_busplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|N/A)|BUS PLAN CHECK' $(TOP_BUILD)/logs/check_busplan.log; exit $$status

check-floorplan-top:
	@CHECK_LEVEL=top CHECK_STAGE=routed CHECK_DB=$(TOP_CHECK_DB) $(TOP_OPENROAD_RUN) scripts/check_floorplan.tcl \
	  > $(TOP_BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|FLOORPLAN CHECK' $(TOP_BUILD)/logs/check_floorplan.log; exit $$status

check-slvt-top:
	@CHECK_DB=$(TOP_CHECK_DB) $(TOP_OPENROAD_RUN) scripts/check_slvt.tcl \
	  > $(TOP_BUILD)/logs/check_slvt.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|SLVT CHECK' $(TOP_BUILD)/logs/check_slvt.log; exit $$status
