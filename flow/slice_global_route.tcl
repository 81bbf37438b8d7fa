# ============================================================================
# slice_global_route.tcl : global route and port register clocks
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(INPUT_DB)
set_kit_rc
set_cell_choices

# The router finds the clock nets through the constraints, and keeps them
# on the upper layers that the tree's estimate assumed.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $reports/$::env(STAGE)_congestion.rpt -verbose

# The SDC refers the port budgets to the register at the mean clock
# arrival, so it is read again once the wires are known.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)
set_max_transition 150 [current_design]
corner_timing_summary "global route"
unset_case_analysis [get_ports scan_en]
hold_summary "global route"
report_clock_skew -setup > $reports/$::env(STAGE)_clock.rpt
report_clock_skew -hold >> $reports/$::env(STAGE)_clock.rpt

# ----------------------------------------------------------------------------
# Port registers on routed clock wires
# ----------------------------------------------------------------------------
# Once routed, the gated subtrees lie up to 80 ps apart while each is tight
# inside, so port registers fell 51 ps early and 53 ps late against the mean
# register latency on this tree (runs/closure_build5.rst). With the routed
# estimate, flow/port_clock.tcl first delays whole subtrees that lie early
# (buffers ahead of their gate's clock pin), which also raises the mean
# towards the late ones, and then delays single early leaves, in rounds,
# until the port registers lie within PORT_CLOCK_WINDOW ps of the mean or
# nothing is left to change. Late leaves are moved up only where
# PORT_CLOCK_LATE is 1. No register is moved onto a trunk net: the fourth
# build's moves onto level-one nets gave 297 ps of clock-pin slew
# (runs/closure_build4.rst).
source $::env(FLOW_DIR)/port_clock.tcl
set block [ord::get_db_block]
set port_pins [port_clock_pins]
port_clock_table $port_pins $reports/$::env(STAGE)_port_registers_before.tsv
set buffer_master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]

# Repair after an incremental route stopped with EST-0104, so the whole
# design is routed again after each round, as for the first estimate.
proc route_again {} {
  detailed_placement
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
}

# Whole gated subtrees first, then single leaves
set gate_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set added [port_clock_align_gates $port_pins $buffer_master port_clk_route]
  incr gate_buffers $added
  if {$added == 0} break
  route_again
}
port_clock_table $port_pins $reports/$::env(STAGE)_port_registers_aligned.tsv

set port_changes {0 0 0 0}
for {set round 0} {$round < 3} {incr round} {
  set changes [port_clock_round $port_pins $::env(PORT_CLOCK_WINDOW) $buffer_master port_clk_route $::env(PORT_CLOCK_LATE)]
  set port_changes [lmap total $port_changes change $changes {expr {$total + $change}}]
  if {[lindex $changes 0] + [lindex $changes 1] + [lindex $changes 2] == 0} break
  route_again
}

set mean [port_clock_register_mean]
port_clock_table $port_pins $reports/$::env(STAGE)_port_registers.tsv
set port_latencies [lmap entry [dict values $port_pins] {get_property [lindex $entry 1] arrival_max_rise}]
set outside 0
foreach latency $port_latencies {
  if {abs($latency - $mean) > $::env(PORT_CLOCK_WINDOW)} { incr outside }
}
report_summary [format "global route: %d port registers at %.1f to %.1f ps, mean %.1f ps, %d outside %d ps; %d gate buffers, %d early buffers, %d late buffers, %d leaf buffers moved up" \
  [dict size $port_pins] [tcl::mathfunc::min {*}$port_latencies] [tcl::mathfunc::max {*}$port_latencies] \
  $mean $outside $::env(PORT_CLOCK_WINDOW) $gate_buffers {*}[lrange $port_changes 0 2]]

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
# After the odb edits above, the parasitics estimator keeps nets marked
# invalid, and repair_design then stops with EST-0104 (inconsistent
# parasitics state) even after a full global route and a new estimate. The
# repair therefore runs in a session of its own (flow/slice_global_repair.tcl)
# from this checkpoint.
write_db $::env(PORT_CLOCK_DB)
