# ============================================================================
# route.tcl : detailed route of the globally routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Route guides
# ----------------------------------------------------------------------------
# Moving port registers between clock buffers after the tree left some leaf
# and port clock buffers without loads, and their nets with stale guides
# that miss the driver (DRT-0222 on 8 pins). Such buffers go, and where
# any went every net is routed globally once more. The port register pass
# now leaves no leaf buffer empty (flow/slice_global_route.tcl), so the
# guides of the global route stage normally stand as they are.
set block [ord::get_db_block]
set unloaded 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr unloaded
        set found 1
      }
      break
    }
  }
}
report_summary "route guides: $unloaded buffers without loads removed"
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
if {$unloaded > 0} {
  # The router finds the clock nets through the constraints, as in the
  # global route stage, so that they keep to CLOCK_ROUTE_LAYERS
  set_kit_rc
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations 50 \
    -congestion_report_file $reports/$::env(STAGE)_congestion.rpt -verbose
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_report $reports/$::env(STAGE)_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter 64 \
  -verbose 1

set antenna_nets [check_antennas]
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
report_summary "detailed route: $markers router markers, $antenna_nets antenna nets"
global_connect
write_db $::env(OUTPUT_DB)

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the checkpoint. The
# SDC follows the parasitics, so that its reference register is the one at
# the mean arrival, and the SPEF is read again after its loads.
annotate_extracted $build/$::env(STAGE).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(TIMING_CORNERS)] && [llength $::env(TIMING_CORNERS)] > 1} {
  foreach timing_corner $::env(TIMING_CORNERS) {
    read_spef -corner $timing_corner $build/$::env(STAGE).spef
  }
} else {
  read_spef $build/$::env(STAGE).spef
}
unset_case_analysis [get_ports scan_en]
hold_summary "detailed route"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "detailed route"
report_checks -path_delay max -group_path_count 10 -format end > $reports/$::env(STAGE)_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/$::env(STAGE)_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/$::env(STAGE)_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/$::env(STAGE)_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(STAGE)_drv.rpt
