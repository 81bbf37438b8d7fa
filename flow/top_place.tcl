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
# Core reset register at the die's centre
# ----------------------------------------------------------------------------
# The core reset synchroniser's output register drives the synchronous reset
# of the top's registers and the enables of its clock gates (enable | !rst_n).
# Placed with the front end at the die's south-west corner, it reached the
# four u_mask_return mask gate enables at the north edge through 837 ps of
# buffered wire, and the eighth build's sign-off read -56.7 ps at SS there
# (runs/top_build8.rst section 4.2). The cells matching TOP_CENTRE_CELLS and
# the inverters and buffers on their outputs leave their region and move to
# the die's centre before repair_design buffers the net, so that no load lies
# more than about half the die's height away; legalisation adopts them into
# the region that holds the centre.
proc centre_cells {patterns} {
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
  if {[llength $found] == 0} {
    error "TOP_CENTRE_CELLS: no cell matches $patterns"
  }
  set followers {}
  foreach inst $found {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$other getMaster] getName]]} {
          lappend followers $other
        }
      }
    }
  }
  return [concat $found $followers]
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [centre_cells $::env(TOP_CENTRE_CELLS)] {
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  report_summary [format "centre: %s from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}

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
