# ============================================================================
# top_global_route.tcl : zrop_top global route and repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_common.tcl

read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_kit_rc
set_cell_choices
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals use M2 to M7 and clocks TOP_CLOCK_LAYERS, with M1 for pin access only. Over the
# slices only M7 and the open M6 bands are free, as their abstracts say.
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The run goes on with overflow left, so that its places are reported, and
# the summary counts them. Detailed routing is started only without it.
pin_access
file delete -force $reports/6_1_congestion.rpt
global_route -congestion_iterations $::env(TOP_ROUTE_ITERATIONS) -allow_congestion \
  -congestion_report_file $reports/6_1_congestion.rpt -verbose
set overflow 0
if {[file exists $reports/6_1_congestion.rpt]} {
  set handle [open $reports/6_1_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
report_summary "global route: $overflow congested places"

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "global route"
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sign-off holds every register on a port path within 50 ps of the mean
# register latency of its clock at each corner, both measured midway between
# early and late (/opt/signoff/sdc.tcl). On the fifth build's global route the
# clk port registers lay -56.8 to +26.1 ps from it at SS (17 beyond 50 ps;
# -32.2 to +23.5 at FF), the early ones behind whole gated subtrees
# (u_store_sequencer output gate, u_load_router input gate clones). Those
# subtrees get buffers ahead of their gate's clock pin (flow/port_clock.tcl),
# measured with sign-off's own latencies at SS; in a trial on that route, 9
# buffers brought them to -14.1 to +23.5 ps at SS and -9.3 to +25.0 ps at FF.
source $::env(FLOW_DIR)/port_clock.tcl
set port_pins [port_clock_pins clk]
set port_buffer [[ord::get_db] findMaster $::env(TOP_PORT_CLOCK_BUFFER)]
proc top_port_latencies {port_pins} {
  lassign [::clock_arrival::measure clk] name pins means
  set names [dict create]
  dict for {register entry} $port_pins { dict set names [get_full_name [lindex $entry 1]] 1 }
  set latencies [dict create]
  set spread {}
  dict for {pin corners} $pins {
    dict set latencies [get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]
  }
  dict for {corner mean} $means {
    set offsets {}
    dict for {pin corners} $pins {
      if {[dict exists $names [get_full_name $pin]]} {
        lappend offsets [expr {([dict get $corners $corner] - $mean) * 1e12}]
      }
    }
    lappend spread [format "%s %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  return [list [expr {[dict get $means SS] * 1e12}] $latencies [join $spread ", "]]
}
set gate_buffers 0
for {set round 0} {$round < 2} {incr round} {
  lassign [top_port_latencies $port_pins] reference latencies spread
  report_summary "global route: [dict size $port_pins] clk port registers from the mean: $spread"
  # The buffers and the cells that legalisation moves are routed
  # incrementally, as in the repair below: a second whole global route
  # after them left routes missing to pins (EST-0026) and stopped the next
  # repair_design (EST-0104, inconsistent parasitics state; seventh build).
  global_route -start_incremental
  set added [port_clock_align_gates $port_pins $port_buffer port_clk_top $reference 1 $latencies]
  incr gate_buffers $added
  if {$added == 0} {
    global_route -end_incremental
    break
  }
  # The project's legalisation: the buffers stand beside gates in full
  # station fences or over the slices, where detailed_placement alone found
  # no site for four of them (DPL-0036, seventh build)
  legalise "global route port clocks"
  global_route -end_incremental
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
}
report_summary "global route: $gate_buffers buffers ahead of clock gates for the port registers"

# The repair runs in a session of its own (flow/top_global_repair.tcl) on
# a global route made afresh: in this session, after the incremental routes
# of the port clock buffers, repair_design stopped with EST-0104
# (inconsistent parasitics state) in the seventh build, also with the
# parasitics estimated again just before it.
write_db $build/6_0_port_clock.odb
