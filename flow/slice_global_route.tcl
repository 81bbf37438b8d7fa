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
# The tree's estimate placed port registers up to 48 ps away from the mean
# register latency once its wires were routed. With the routed estimate, an
# early port register's clock pin gets a buffer of its own ahead of it, and
# a late one moves up to its leaf buffer's input net, where that net is not
# early itself. Both are repeated until the registers lie within
# PORT_CLOCK_WINDOW ps of the mean or nothing is left to change.
# A move may neither empty a leaf buffer nor load its input net beyond
# PORT_CLOCK_PARENT_FANOUT sinks: without those bounds the third build
# moved 140 registers onto level-one nets (one of them 92 loads, 112 fF,
# 424 ps of slew at TT) and left leaf buffers without loads, whose nets
# then stopped the detailed router (DRT-0222; runs/closure_build.rst).
proc register_mean {} {
  set latencies {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set block [ord::get_db_block]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_pins {}
foreach cell [concat \
    [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
  if {[string match SDF* [get_property $cell ref_name]]} {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    lappend port_pins [list [sta::sta_to_db_pin $pin] $pin]
  }
}

set window $::env(PORT_CLOCK_WINDOW)
set buffer_master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
set parent_fanout $::env(PORT_CLOCK_PARENT_FANOUT)
set added 0
set moved 0
set refused 0
for {set round 0} {$round < 3} {incr round} {
  set mean [register_mean]
  set early [dict create]
  set late {}
  foreach entry $port_pins {
    lassign $entry iterm pin
    set latency [get_property $pin arrival_max_rise]
    if {$latency < $mean - $window} {
      dict lappend early [[$iterm getNet] getName] $iterm
    } elseif {$latency > $mean + $window} {
      lappend late $entry
    }
  }
  set changes 0
  dict for {net_name iterms} $early {
    set net [$block findNet $net_name]
    set delayed_net [odb::dbNet_create $block port_clk_route_$added]
    $delayed_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master port_clkbuf_route_$added]
    $buffer setLocation {*}[centre $iterms]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $delayed_net
    }
    incr added
    incr changes
  }
  foreach entry $late {
    lassign $entry iterm pin
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver_pin] != 1} continue
    set driver [get_cells -of_objects $driver_pin]
    if {![string match BUF* [get_property $driver ref_name]]} continue
    set input_pin [get_pins -of_objects $driver -filter "name == A"]
    if {[get_property $input_pin arrival_max_rise] < $mean - $window} continue
    set parent [[sta::sta_to_db_pin $input_pin] getNet]
    set leaf_net [$iterm getNet]
    if {[llength [$parent getITerms]] - 1 >= $parent_fanout} {
      incr refused
      continue
    }
    if {[llength [$leaf_net getITerms]] - 1 <= 2} {
      incr refused
      continue
    }
    $iterm disconnect
    $iterm connect $parent
    incr moved
    incr changes
  }
  if {$changes == 0} break

  # Repair after an incremental route stopped with EST-0104, so the whole
  # design is routed again, as for the first estimate.
  detailed_placement
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
}

set mean [register_mean]
set port_latencies [lmap entry $port_pins {get_property [lindex $entry 1] arrival_max_rise}]
report_summary [format "global route: %d port registers at %.1f to %.1f ps, mean %.1f ps, %d buffers added, %d registers moved up, %d moves refused by the fanout bounds" \
  [llength $port_pins] [tcl::mathfunc::min {*}$port_latencies] [tcl::mathfunc::max {*}$port_latencies] \
  $mean $added $moved $refused]

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
# After the odb edits above, the parasitics estimator keeps nets marked
# invalid, and repair_design then stops with EST-0104 (inconsistent
# parasitics state) even after a full global route and a new estimate. The
# repair therefore runs in a session of its own (flow/slice_global_repair.tcl)
# from this checkpoint.
write_db $::env(PORT_CLOCK_DB)
