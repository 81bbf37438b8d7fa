# ============================================================================
# top_slew.tcl : zrop_top repeaters on slow nets and a whole route
# ============================================================================
# The mend's whole route draws some long hops longer than the ECO's, and
# their drivers are of the SL flavour already or a slice output, so no
# flavour swap mends their slew. Each net over SLEW_CHECK ps at any corner
# on the mend's extraction gets one repeater midway between its driver and
# its loads. Only the new cells are legalised, the changed nets are drawn
# again by an incremental global route, and every signal wire is then
# drawn again by the detailed router from the guides, which stay as they
# were for every other net. An incremental detailed route of repeaters on
# this top did not converge (747 markers after its first iteration).

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/bus_guides.tcl

read_db $::env(INPUT_DB)
set_kit_rc
set_cell_choices
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
foreach timing_corner $::env(TIMING_CORNERS) {
  read_spef -corner $timing_corner $::env(INPUT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach timing_corner $::env(TIMING_CORNERS) {
  read_spef -corner $timing_corner $::env(INPUT_SPEF)
}
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "slew start"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Slow nets
# ----------------------------------------------------------------------------
set_max_transition $::env(SLEW_CHECK) [current_design]
report_check_types -max_slew -violators > $reports/$::env(STAGE)_start.rpt
set handle [open $reports/$::env(STAGE)_start.rpt]
set text [read $handle]
close $handle
set slow_nets [dict create]
foreach {line name slew} [regexp -all -line -inline {^(\S+)\s+\d+\.\d+\s+(\d+\.\d+)\s+-} $text] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set net_name [get_full_name $net]
  if {![dict exists $slow_nets $net_name] || [dict get $slow_nets $net_name] < $slew} {
    dict set slow_nets $net_name $slew
  }
}
report_summary "slew: [dict size $slow_nets] nets over $::env(SLEW_CHECK) ps at any corner"

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# The global router follows every change from here on
global_route -start_incremental

set repeater_master [[ord::get_db] findMaster $::env(SLEW_BUFFER)]
set touched_nets [dict create]
set new_cells {}
set repeaters 0
dict for {net_name slew} $slow_nets {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    report_summary "slew: $net_name ($slew ps) has no cell driver or a port, left"
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {round(($driver_x + $sum_x / double([llength $loads])) / 2.0)}]
  set y [expr {round(($driver_y + $sum_y / double([llength $loads])) / 2.0)}]
  set repeated [odb::dbNet_create $block slew_net_$repeaters]
  set repeater [odb::dbInst_create $block $repeater_master slew_repeater_$repeaters]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $repeated
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated
  dict set touched_nets [$net getName] $net
  dict set touched_nets [$repeated getName] $repeated
  lappend new_cells $repeater
  report_summary [format "slew: %s (%.1f ps), %d loads behind %s at (%.1f, %.1f) um" \
    $net_name $slew [llength $loads] [$repeater getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr repeaters
}
global_connect

# Only the repeaters move in legalising
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalise "slew"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of the repeaters' neighbours in their row and the rows above and
# below are drawn again too, since their pins' access changes (DRT-1231)
set reach [expr {round($::env(SLEW_NEIGHBOUR_DISTANCE) * $dbu)}]
set neighbours 0
foreach repeater $new_cells {
  set near [$repeater getBBox]
  set x_low [expr {[$near xMin] - $reach}]
  set x_high [expr {[$near xMax] + $reach}]
  set y_low [expr {[$near yMin] - [$near getDY]}]
  set y_high [expr {[$near yMax] + [$near getDY]}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
        dict set touched_nets [$net getName] $net
        incr neighbours
      }
    }
  }
}
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
bus_guides_to_plan "slew bus guides" $::env(BUS_LOCAL_RUN)
report_summary "slew: $repeaters repeaters, [dict size $touched_nets] nets drawn again by the global router ($neighbours of neighbours)"
check_placement -verbose

# ----------------------------------------------------------------------------
# Whole detailed route
# ----------------------------------------------------------------------------
set all_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr all_wires
  }
}
report_summary "slew: all $all_wires signal wires removed, the whole design is routed again"

# A pin without access point (DRT-1231) gets its cell's wires removed and
# the route runs again, at most three times
set drc_report $reports/$::env(STAGE)_drc.rpt
set log_file [file join $::env(BUILD_DIR) logs $::env(STAGE).log]
set failed_pins {}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1} message]} {
    break
  }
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
  if {[llength $pin_names] == 0} {
    error $message
  }
  foreach pin_name $pin_names {
    lappend failed_pins $pin_name
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      error "slew: DRT-1231 on $pin_name, whose cell is not in the block"
    }
    set again 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr again
      }
    }
    report_summary "slew: DRT-1231 on $pin_name, $again wires of its cell removed, route again"
  }
}
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
report_summary "slew: $markers router markers, [check_antennas] antenna nets"

# Extraction drops the router's patches from the database in memory, so
# the database is written before it (flow/top_mend.tcl)
global_connect
write_db $::env(OUTPUT_DB)
annotate_extracted $::env(OUTPUT_SPEF)
read_sdc $::env(SDC_FUNC)
foreach timing_corner $::env(TIMING_CORNERS) {
  read_spef -corner $timing_corner $::env(OUTPUT_SPEF)
}
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "slew routed"
unset_case_analysis [get_ports scan_en]
hold_summary "slew routed"
set_max_transition $::env(SLEW_CHECK) [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(STAGE)_drv.rpt
set handle [open $reports/$::env(STAGE)_drv.rpt]
set left [regexp -all -line {^\S+\s+\d+\.\d+\s+\d+\.\d+\s+-} [read $handle]]
close $handle
report_summary "slew routed: $left pins over $::env(SLEW_CHECK) ps or another limit"
