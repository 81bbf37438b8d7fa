# ============================================================================
# top_place.tcl : zrop_top repair and legalisation
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_common.tcl

read_db $build/4_1_global_place.odb
read_sdc $::env(SDC_FUNC)
set_kit_rc
set_cell_choices
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core reset trunk
# ----------------------------------------------------------------------------
# The core reset synchroniser's output register drives the synchronous reset
# of the top's registers and the enables of its clock gates (enable | !rst_n).
# Placed with the front end at the die's south-west corner, it reached the
# four u_mask_return mask gate enables at the north edge through 837 ps of
# buffered wire, eight hops of 87 to 160 ps that the repairs had drawn along
# the whole net's tree, and the eighth build's sign-off read -56.7 ps at SS
# there (runs/top_build8.rst section 4.2). The loads of the register's output
# net (behind its inverter) that lie in the die's north part, above
# TOP_RESET_TRUNK_NORTH of its height, move behind a trunk of their own: a
# chain of TOP_RESET_TRUNK_BUFFER repeaters TOP_RESET_TRUNK_SPACING um apart
# from the driver to the loads' centre, which repair_design then fans out
# there; the other loads move behind one buffer beside the driver. The
# global placement's repair buffers on the net come off first. On the ninth
# build's global placement the mask gate enable then arrived 709 ps after the
# clock edge at placement, with 199 ps of slack (ideal clocks). A trial that
# moved the register itself to the die's centre instead left repair_design's
# tree of the whole net 990 ps long there (-81.8 ps).
# Buffers below a net, through buffers only
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    lappend found $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_buffers [$output getNet]]
      }
    }
  }
  return $found
}

# The output pin of the reset register, or of the inverter or buffer behind
# it that has the most loads below it through buffers (the register's output
# also feeds the next scan flop's SI)
proc reset_driver {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "TOP_RESET_CELL: [llength $found] cells match $patterns, one expected"
  }
  set inst [lindex $found 0]
  set best ""
  set best_size -1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set candidates [list $iterm]
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {![$load isInputSignal] || ![regexp {^(CK)?(INV|BUF)} [[$other getMaster] getName]]} continue
      foreach output [$other getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend candidates $output
        }
      }
    }
    foreach candidate $candidates {
      set net [$candidate getNet]
      set size [expr {[llength [$net getITerms]] + [llength [tree_buffers $net]] * 1000}]
      if {$size > $best_size} {
        set best $candidate
        set best_size $size
      }
    }
  }
  if {$best eq ""} {
    error "TOP_RESET_CELL: [$inst getName] drives no net"
  }
  return $best
}

set die [$block getDieArea]
set reset_pin [reset_driver $::env(TOP_RESET_CELL)]
set reset_source [$reset_pin getInst]
# The buffers that the global placement's repair put on the net go, so that
# its loads can be split by place; repair_design buffers both parts again
set old_buffers [lmap inst [tree_buffers [$reset_pin getNet]] {$inst getName}]
if {[llength $old_buffers] > 0} {
  remove_buffers {*}[get_cells $old_buffers]
}
set reset_net [$reset_pin getNet]
report_summary "reset trunk: [llength $old_buffers] buffers removed from [$reset_net getName], [llength [$reset_net getITerms]] pins left on it"
set north_y [expr {[$die yMin] + $::env(TOP_RESET_TRUNK_NORTH) * [$die dy]}]
set north_loads {}
foreach iterm [$reset_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {$found && $y >= $north_y} {
    lappend north_loads $iterm
  }
}
if {[llength $north_loads] == 0} {
  error "reset trunk: no load of [$reset_net getName] above [expr {$north_y / double($dbu)}] um"
}
set sum_x 0
set sum_y 0
foreach iterm $north_loads {
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set to_x [expr {$sum_x / [llength $north_loads]}]
set to_y [expr {$sum_y / [llength $north_loads]}]
lassign [$reset_source getLocation] from_x from_y
# The trunk runs east along the south band to the spine's middle, north up
# the spine and then to the loads' centre, so that no repeater lands on a
# slice
set spine_x [expr {([$die xMin] + [$die xMax]) / 2}]
set corners [list [list $from_x $from_y] [list $spine_x $from_y] [list $spine_x $to_y] [list $to_x $to_y]]
set length 0
foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
  set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
}
proc point_along {corners distance} {
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$distance <= $leg || $leg == 0 && $distance == 0} {
      set fraction [expr {$leg == 0 ? 0.0 : double($distance) / $leg}]
      return [list [expr {round([lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0]))}] \
                   [expr {round([lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $corners end]
}
set spacing [expr {$::env(TOP_RESET_TRUNK_SPACING) * $dbu}]
set repeaters [expr {max(1, int(ceil($length / double($spacing))))}]
set trunk_master [[ord::get_db] findMaster $::env(TOP_RESET_TRUNK_BUFFER)]
set net $reset_net
for {set index 1} {$index <= $repeaters} {incr index} {
  set buffer [odb::dbInst_create $block $trunk_master reset_trunk_$index]
  $buffer setLocation {*}[point_along $corners [expr {$length * double($index) / $repeaters}]]
  $buffer setPlacementStatus PLACED
  set next_net [odb::dbNet_create $block reset_trunk_${index}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next_net
  set net $next_net
}
foreach iterm $north_loads {
  $iterm disconnect
  $iterm connect $net
}
# The other loads move behind a buffer of their own beside the driver, so
# that the trunk starts at the driver: left on the driver's net, the trunk's
# first repeater hung at the end of repair_design's tree of that net, 250 ps
# after the register (placement estimate, ninth build)
set rest_net [odb::dbNet_create $block reset_rest_net]
set rest_buffer [odb::dbInst_create $block $trunk_master reset_rest]
set rest_loads [lmap iterm [$reset_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst reset_trunk_1] ? $iterm : [continue]}}]
foreach iterm $rest_loads {
  $iterm disconnect
  $iterm connect $rest_net
}
$rest_buffer setLocation $from_x $from_y
$rest_buffer setPlacementStatus PLACED
[$rest_buffer findITerm A] connect $reset_net
[$rest_buffer findITerm Y] connect $rest_net
report_summary [format "reset trunk: %d of the loads of %s above %.1f um behind %d repeaters over %.1f um, %d behind reset_rest, from (%.1f, %.1f) to (%.1f, %.1f) um" \
  [llength $north_loads] [$reset_net getName] [expr {$north_y / double($dbu)}] $repeaters [expr {$length / double($dbu)}] \
  [llength $rest_loads] \
  [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
  [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}]]

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
legalise "repair_design"
timing_summary "repair_design"

estimate_parasitics -placement
repair_timing -setup
legalise "repair_timing"
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
timing_summary "placed"
foreach region [$block getRegions] {
  report_summary [format "region %-28s %5.1f%% filled" [$region getName] [expr {100 * [region_fill $region]}]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
report_summary [format "cells: %d placed, %d taps, %.0f um2 of cells" $cells $taps $cell_area]
report_summary [format "utilisation: %.1f%% of the core outside macros, %.1f%% with macros" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set handle [open $reports/4_place_timing.txt w]
puts $handle [format "worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $handle
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -format end >> $reports/4_place_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/4_place_timing.txt
report_cell_usage -verbose -file $reports/4_place_cells.txt

write_db $build/4_place.odb
write_def $build/4_place.def
