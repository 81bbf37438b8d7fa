# ============================================================================
# slice_eco.tcl : zrop_slice timing ECO on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(INPUT_DB)
set_kit_rc
set_cell_choices
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)

# The SDC's reference register depends on the clock arrivals, so it follows
# the parasitics, which are then read again for its loads
proc read_timing {spef} {
  foreach timing_corner $::env(TIMING_CORNERS) {
    read_spef -corner $timing_corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  foreach timing_corner $::env(TIMING_CORNERS) {
    read_spef -corner $timing_corner $spef
  }
}

read_timing $::env(INPUT_SPEF)
unset_case_analysis [get_ports scan_en]
hold_summary "eco start"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "eco start"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup in func mode, then hold with scan_en free so that shift paths are
# repaired as in the earlier stages
# The global route comes afresh in this session. Rebuilt from the route
# stage's guides, it missed a pin of u_depth/_3196_ in the seventh build,
# whose route stage had removed 51 buffers without loads and routed globally
# again, and repair_timing stopped at once (RSZ-0074, "found route to 1
# pins, expected 2"). The whole route below follows the new guides.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -allow_congestion
# Without buffer removal: in the seventh build's ECO, with buffer removal
# first in the move sequence, repair_timing stopped in its first pass on
# u_depth/_3196_, the net of u_depth/_5994_ and two buffers (RSZ-0074,
# "found route to 1 pins, expected 2"), also with a global route made
# afresh in the same session.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp \
  -skip_buffer_removal -max_utilization 70
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2 \
  -max_utilization 70
set_case_analysis 0 [get_ports scan_en]

# New and resized cells, and the nets on their pins
set touched_nets [dict create]
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[dict get $before $name] ne $master} {
    incr resized_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
report_summary "eco: $new_cells new cells, $resized_cells resized, [dict size $touched_nets] nets touched"

# Only new and resized cells move; the rest is locked while legalising
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells beside a new or resized cell keep their places, but their pins'
# access changes with the neighbour. Left with their old wires, such pins
# stopped the ECO's detailed route with DRT-1231 (pin without access point)
# in the third build, on flops that repair had not touched. Their nets are
# therefore drawn again as well: every cell whose outline comes within
# ECO_NEIGHBOUR_DISTANCE of a changed cell's outline in its row or the rows
# above and below.
set reach [expr {round($::env(ECO_NEIGHBOUR_DISTANCE) * [$block getDbUnitsPerMicron])}]
set changed_boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    dict lappend changed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set spans {}
  foreach row_y [list [$box yMin] [expr {[$box yMin] - [$box getDY]}] [expr {[$box yMin] + [$box getDY]}]] {
    if {[dict exists $changed_boxes $row_y]} {
      lappend spans {*}[dict get $changed_boxes $row_y]
    }
  }
  foreach span $spans {
    lassign $span x_low x_high
    if {[$box xMax] >= $x_low - $reach && [$box xMin] <= $x_high + $reach} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
          dict set touched_nets [$net getName] $net
          incr neighbours
        }
      }
      break
    }
  }
}
report_summary "eco: $neighbours nets of neighbouring cells drawn again"

# Touched nets lose their wires and are drawn again from the incremental
# global route
set removed 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
global_route -end_incremental
report_summary "eco: $removed wires removed"

# ECO_WHOLE_ROUTE=1: every signal wire goes and the router draws the whole
# design again from the guides. The incremental route stopped on DRT-1231
# in the third, fourth and fifth builds (the fifth twice on u_fifo
# head_carry_bits[52] SI, whose neighbours were all unchanged, and then
# held 304 markers from its 5th to its 31st iteration), while the route
# stage's whole route from the guides took 38 minutes without it.
set whole_route 0
if {[info exists ::env(ECO_WHOLE_ROUTE)] && $::env(ECO_WHOLE_ROUTE) && $new_cells + $resized_cells > 0} {
  set whole_route 1
  set all_wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all_wires
    }
  }
  report_summary "eco: all $all_wires signal wires removed, the whole design is routed again"
}
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_report $reports/$::env(STAGE)_drc.rpt
if {$new_cells + $resized_cells == 0} {
  report_summary "eco: nothing to repair, the routed database is kept"
} else {
# Should a pin still lack an access point (DRT-1231), the nets on that
# cell lose their wires and the router runs again, up to three times. The
# error carries only its code, so the pin is read from the stage's log.
set log_file [file join $build logs $::env(STAGE).log]
set failed_pins {}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  set pin_name ""
  if {$attempt < 3 && [string match *DRT-1231* $message] && [file exists $log_file]} {
    set handle [open $log_file]
    foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
      if {$name ni $failed_pins} {
        set pin_name $name
      }
    }
    close $handle
  }
  if {$pin_name eq "" && [string match *DRT-1231* $message] && !$whole_route} {
    # The same pin again (the fifth build's slice ECO met DRT-1231 twice at
    # u_fifo head_carry_bits[52] SI, a flop with no new cell near it): every
    # signal wire goes and the router draws the design again from the
    # global route's guides, once.
    set whole_route 1
    set again 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr again
      }
    }
    report_summary "eco: DRT-1231 again, all $again signal wires removed, route the whole design again"
    continue
  }
  if {$pin_name eq ""} {
    error $message
  }
  lappend failed_pins $pin_name
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: DRT-1231 on $pin_name, whose cell is not in the block"
  }
  set again 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr again
    }
  }
  report_summary "eco: DRT-1231 on $pin_name, $again wires of its cell removed, route again"
}

set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
report_summary "eco: $markers router markers, [check_antennas] antenna nets"
}
global_connect
write_db $::env(OUTPUT_DB)

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
annotate_extracted $build/$::env(STAGE).spef
read_timing $build/$::env(STAGE).spef
unset_case_analysis [get_ports scan_en]
hold_summary "eco"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "eco"
report_checks -path_delay max -group_path_count 10 -format end > $reports/$::env(STAGE)_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/$::env(STAGE)_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(STAGE)_drv.rpt
