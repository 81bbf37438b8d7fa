# ============================================================================
# top_eco.tcl : zrop_top timing ECO on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/bus_guides.tcl

read_db $build/6_route.odb
set_kit_rc
set_cell_choices
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# The detailed route's extraction for every loaded corner. The SDC follows
# it, so that its reference register is the one at the mean routed arrival.
foreach timing_corner $::env(TIMING_CORNERS) {
  read_spef -corner $timing_corner $build/6_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach timing_corner $::env(TIMING_CORNERS) {
  read_spef -corner $timing_corner $build/6_route.spef
}
hold_summary "eco start"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "eco start"
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# Cells before the repair, by name with their master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup first in func mode, then hold with scan_en free so that shift paths
# are repaired too, as in the earlier stages.
# Slew and load first: the long station hops read over the limit on their
# extracted wires
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
# The top's core stands at about 75% with its slices and SRAMs counted, so
# the slice's bound of 70 stopped the fifth build's ECO at once (RSZ-0025).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp \
  -max_utilization $::env(ECO_MAX_UTILIZATION)
unset_case_analysis [get_ports scan_en]
# repair_timing legalises its buffers itself; a failure there (DPL-0036 in a
# station fence, see flow/top_global_route.tcl) is left to the legalisation
# below.
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5} message]} {
  report_summary "eco: hold repair stopped: $message"
}

# repair_timing can leave a few hold endpoints (RSZ-0064; three at FF on
# the fourth build's global route, among them u_store_sequencer ready_port
# from its port). Each gets a buffer, up to twelve rounds, at the pin of its
# shortest path nearest the endpoint whose setup slack exceeds 20 ps and one
# and a half times the miss. On the fifth build's global route 39 endpoints
# (u_mask_return g_slice[*] pass and tag) were left at -73.3 ps at FF: their
# D pins also end the synchronous reset's long path (1.6 ps of setup), so no
# buffer fits at D, while the slice data's own input of the AND gate ahead
# of it has hundreds of ps. A BUFx2 adds about 12 ps at FF and 30 ps at SS,
# so a large miss is mended only in part.
proc mend_hold {round} {
  set mended 0
  set skipped 0
  # The paths go stale with any other timing query or edit, so the pins
  # are listed first, by name, endpoint first
  set endpoints {}
  foreach path [find_timing_paths -path_delay min \
                  -group_path_count 200 -endpoint_path_count 1 -slack_max 5] {
    set names {}
    foreach point [get_property $path points] {
      set names [linsert $names 0 [get_full_name [get_property $point pin]]]
    }
    lappend endpoints [list $names [expr {-[get_property $path slack]}]]
  }
  set used {}
  foreach endpoint $endpoints {
    lassign $endpoint names miss
    set chosen ""
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      if {[get_property $pin slack_max] >= 20 + 1.5 * ($miss + 5)} {
        set chosen $pin
        break
      }
    }
    if {$chosen eq ""} {
      incr skipped
      continue
    }
    if {[get_full_name $chosen] in $used} continue
    lappend used [get_full_name $chosen]
    # insert_buffer crashed here in the legaliser (SIGFPE in
    # dpl::Opendp::pointOffMacro), so the buffer is drawn by odb and
    # legalised with the other new cells below
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin $chosen]
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block hold_mend_net_${round}_$mended]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)] \
      hold_mend_${round}_$mended]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm Y] connect $delayed
    incr mended
  }
  return [list $mended $skipped]
}
# Twelve rounds: the seventh build's global route left u_store_sequencer
# ready_port at -120.0 ps at SS and -86.4 ps at FF from its port, and a
# BUFx2 adds about 12 ps at FF, so six rounds would mend it only in part.
for {set round 0} {$round < 12} {incr round} {
  lassign [mend_hold $round] mended skipped
  report_summary "eco: hold mend round $round, $mended buffers, $skipped endpoints without setup slack"
  if {$mended == 0} {
    break
  }
}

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

# Only the new and resized cells move: the rest is locked around legalising
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalise "eco"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells beside a new or resized cell keep their places, but their pins'
# access changes with the neighbour. Left with their old wires, such pins
# stopped the ECO's detailed route with DRT-1231 (pin without access point)
# in the slice's third build, on flops that repair had not touched. Their nets are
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

# Nets whose pins moved or changed lose their wires, so that the router
# draws them again from the incremental global route
set removed 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
global_route -end_incremental
bus_guides_to_plan "eco bus guides" $::env(BUS_LOCAL_RUN)
report_summary "eco: $removed wires removed"
check_placement -verbose

# ECO_WHOLE_ROUTE=1: every signal wire goes and the router draws the whole
# design again from the guides, as the slice's ECO does. On the fifth
# build's route the incremental route met DRT-1231 on three scan inputs of
# flops that repair had not touched (u_setup stage1_a[53] and
# setup_dzdy[42], g_pair[1].u_store_data_station data_out[146]), in the
# second iteration of two attempts of about 30 minutes each, the second
# after their cells' wires were removed; the route stage's whole route
# took 39 minutes at twelve threads and ended clean.
if {[info exists ::env(ECO_WHOLE_ROUTE)] && $::env(ECO_WHOLE_ROUTE) && $new_cells + $resized_cells > 0} {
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
set drc_report $reports/6_eco_drc.rpt
if {$new_cells + $resized_cells == 0} {
  report_summary "eco: nothing to repair, the routed database is kept"
} else {
# Should a pin still lack an access point (DRT-1231), the nets on that
# cell lose their wires and the router runs again, up to three times. The
# error carries only its code, so the pin is read from the stage's log.
set log_file [file join $build logs $::env(STAGE).log]
set failed_pins {}
set whole_route 0
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1} message]} {
    break
  }
  # Every pin that the log names for the first time is taken in one
  # attempt: the fifth build's top ECO named three in one iteration, and
  # taking one an attempt cost a detailed route for each.
  set pin_names {}
  if {$attempt < 3 && [string match *DRT-1231* $message] && [file exists $log_file]} {
    set handle [open $log_file]
    foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
      if {$name ni $failed_pins && $name ni $pin_names} {
        lappend pin_names $name
      }
    }
    close $handle
  }
  if {[llength $pin_names] == 0 && [string match *DRT-1231* $message] && !$whole_route} {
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
  if {[llength $pin_names] == 0} {
    error $message
  }
  foreach pin_name $pin_names {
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
write_db $build/6_eco.odb

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
annotate_extracted $build/6_eco.spef
read_sdc $::env(SDC_FUNC)
foreach timing_corner $::env(TIMING_CORNERS) {
  read_spef -corner $timing_corner $build/6_eco.spef
}
hold_summary "eco"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "eco"
set slvt_share [cell_summary "eco"]
report_checks -path_delay max -group_path_count 20 -format end > $reports/6_eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/6_eco_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/6_eco_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/6_eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_drv.rpt
