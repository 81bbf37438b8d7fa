# ============================================================================
# top_global_repair.tcl : zrop_top repair on global-route parasitics, in a
# session of its own after the port clock buffers (flow/top_global_route.tcl)
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/bus_guides.tcl

read_db $build/6_0_port_clock.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_kit_rc
set_cell_choices
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# The same global route as in the first session, with the port clock
# buffers in place
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $::env(TOP_ROUTE_ITERATIONS) -allow_congestion -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The fences are released first (flow/top_common.tcl), and new buffers are
# legalised off the slices.
report_summary "global route: [release_regions]"
repair_design
global_route -start_incremental
legalise "global route repair_design"
global_route -end_incremental

estimate_parasitics -global_routing
hold_summary "global route"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports scan_en]
# repair_timing legalises its hold buffers itself, within 500 sites and 100
# rows. Should that still fail (DPL-0036), the failure is caught, the
# project's legalisation places the buffers, and the repair runs once more.
foreach attempt {1 2} {
  set failed [catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10} message]
  global_route -start_incremental
  legalise "global route repair_timing $attempt"
  global_route -end_incremental
  if {!$failed} {
    break
  }
  report_summary "global route: hold repair $attempt stopped: $message"
  estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
hold_summary "global route repaired"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "global route repaired"
set slvt_share [cell_summary "global route repaired"]
report_checks -path_delay max -group_path_count 20 -format end > $reports/6_1_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/6_1_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/6_1_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/6_1_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_drv.rpt

# The kit's technology LEF has no antenna rules
report_summary "global route: [check_antennas] antenna nets"

# The timing above is of the router's own layers; the spine bus runs move
# to M7 in the guides last (flow/bus_guides.tcl)
bus_guides_to_plan "global route bus guides" $::env(BUS_LOCAL_RUN)
write_db $build/6_1_global_route.odb
