# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================
# openroad -exit -no_init scripts/check_floorplan.tcl with CHECK_LEVEL (slice
# or top) and CHECK_DB (the placed database) in the environment. With
# CHECK_STAGE=global the cells are not legal yet, so keep-outs are judged by
# their size alone. With CHECK_STAGE=routed the utilisation is reported, not
# judged, and the M6 bands of a slice are also
# checked for signal wires.

set level $::env(CHECK_LEVEL)
set legal [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict {item ok detail} {
  global failures
  puts [format "%-4s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {dbu_value} {
  return [expr {$dbu_value / double($::dbu)}]
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
switch $level {
  slice {
    set utilisation_range {50.0 56.0}
    set max_layer M6
    set pin_layers {M4 M6}
    set pin_sides {* east}
    set chains 2
    set reserved_m6 [expr {1.0 / 3.0}]
    set macro_halo {}
  }
  top {
    set utilisation_range {}
    set max_layer M7
    set pin_layers {M4 M5 M6 M7}
    set pin_sides {rast_* south bin_* south blend_* north ahb_* west scan_* west
                   clk south hclk west rst_n south hresetn west}
    set chains 13
    set reserved_m6 0
    set macro_halo {2.16 1.08}
  }
  default {
    error "CHECK_LEVEL must be slice or top"
  }
}

# ----------------------------------------------------------------------------
# Outline grid
# ----------------------------------------------------------------------------
set width  [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
verdict "outline grid" [expr {[on_grid [um [$die xMin]] 1.728] && [on_grid $width 1.728] &&
                              [on_grid [um [$die yMin]] 8.64] && [on_grid $height 8.64]}] \
  [format "%.3f x %.3f um at (%.3f, %.3f)" $width $height [um [$die xMin]] [um [$die yMin]]]

set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      lappend macros $inst
    } else {
      lappend blocks $inst
    }
  }
}
foreach inst $blocks {
  set box [$inst getBBox]
  verdict "block grid [$inst getName]" \
    [expr {[on_grid [um [$box xMin]] 1.728] && [on_grid [um [$box yMin]] 8.64] &&
           [on_grid [um [$box getDX]] 1.728] && [on_grid [um [$box getDY]] 8.64]}] \
    [format "origin (%.3f, %.3f), %s" [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $used / $core_area}]
# Repair and the tree add cells after placement, and the target applies to
# the placed design, so a routed database only reports the figure.
set routed_stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "routed"}]
if {[llength $utilisation_range] && !$routed_stage} {
  lassign $utilisation_range low high
  verdict "utilisation" [expr {$utilisation >= $low && $utilisation <= $high}] \
    [format "%.1f%% of %.0f um2 (target %.0f to %.0f%%)" $utilisation $core_area $low $high]
} else {
  verdict "utilisation" 1 [format "%.1f%% of %.0f um2" $utilisation $core_area]
}

# ----------------------------------------------------------------------------
# Macro keep-outs and orientation
# ----------------------------------------------------------------------------
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$inst isPlaced]} {
    lappend cells $inst
  }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set keepout {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq $inst} {
      set keepout [$blockage getBBox]
    }
  }
  if {$keepout eq "" && [llength $macro_halo]} {
    # The top keeps its macros clear by rows cut back by the halo
    lassign $macro_halo halo_x halo_y
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set y1 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set x2 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y2 [expr {[$box yMax] + round($halo_y * $dbu)}]
    set intruders 0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x2 && $x1 < [$cell_box xMax] && [$cell_box yMin] < $y2 && $y1 < [$cell_box yMax]} {
        incr intruders
      }
    }
    verdict "keep-out $name" [expr {$intruders == 0}] \
      [format "halo %.2f x %.2f um, %d cells inside" $halo_x $halo_y $intruders]
  } elseif {$keepout eq ""} {
    verdict "keep-out $name" 0 "no placement blockage"
  } elseif {!$legal} {
    set margin [expr {[$keepout getDX] - [[$inst getBBox] getDX]}]
    verdict "keep-out $name" [expr {$margin > 0}] \
      [format "%.2f x %.2f um, cells not legal yet" [um [$keepout getDX]] [um [$keepout getDY]]]
  } else {
    set intruders 0
    foreach cell $cells {
      if {[overlap [$cell getBBox] $keepout]} {
        incr intruders
      }
    }
    verdict "keep-out $name" [expr {$intruders == 0}] \
      [format "%.2f x %.2f um, %d cells inside" [um [$keepout getDX]] [um [$keepout getDY]] $intruders]
  }

  # Signal pins must face the logic: east-facing pins in the west half
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set found [$iterm getAvgXY]
    if {[lindex $found 0]} {
      lappend pin_x [lindex $found 1]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set pins_east [expr {$mean > ([$box xMin] + [$box xMax]) / 2}]
  set in_west [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x}]
  verdict "orientation $name" [expr {$pins_east == $in_west}] \
    "[$inst getOrient], pins on its [expr {$pins_east ? "east" : "west"}] edge"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc edge_of {box} {
  global die
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set misplaced {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $side
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      set side [edge_of $shape]
      if {$wanted ne "" && $side ne $wanted} {
        lappend misplaced "$name on $side"
      }
      if {[[$shape getTechLayer] getName] ni $pin_layers} {
        lappend wrong_layer "$name on [[$shape getTechLayer] getName]"
      }
    }
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  "$signal_pins pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
verdict "pin layers" [expr {[llength $wrong_layer] == 0}] \
  "allowed {$pin_layers}, [llength $wrong_layer] others [lrange $wrong_layer 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# CHECK_MAX_LAYER lowers the level's limit, to see this item fail on a
# database that is routed above it.
if {[info exists ::env(CHECK_MAX_LAYER)] && $::env(CHECK_MAX_LAYER) ne ""} {
  set max_layer $::env(CHECK_MAX_LAYER)
}
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set max_routing [$block getMaxRoutingLayer]
verdict "routing layers" [expr {$max_routing > 0 && $max_routing <= $top_level}] \
  "highest signal layer level $max_routing, limit $max_layer"

# dbWire has no shape list in this OpenROAD (getShapes stopped the top's
# run of this check); its decoder walks the wire's paths and vias, each
# counted on the layer that the decoder names for it.
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict "wires above $max_layer" [expr {$high_wires == 0}] "$high_wires shapes"

# ----------------------------------------------------------------------------
# M6 tracks kept for the top
# ----------------------------------------------------------------------------
if {$reserved_m6 > 0} {
  set m6 [$tech findLayer M6]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set grid [$block findTrackGrid $m6]
  set tracks [$grid getGridY]
  set kept 0
  foreach track $tracks {
    foreach band $bands {
      if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
        incr kept
        break
      }
    }
  }
  set share [expr {double($kept) / [llength $tracks]}]
  verdict "M6 tracks for the top" [expr {$share >= $reserved_m6 - 0.01}] \
    [format "%d of %d tracks in %d bands (%.1f%%)" $kept [llength $tracks] [llength $bands] [expr {100 * $share}]]

  set crossing 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] ne $m6} continue
        foreach band $bands {
          if {[$shape yMin] < [lindex $band 1] && [$shape yMax] > [lindex $band 0]} {
            incr crossing
          }
        }
      }
    }
  }
  verdict "M6 bands free of supply" [expr {$crossing == 0}] "$crossing supply shapes inside"

  # Routed wires and the M6 ends of V5 vias must stay out of the bands too,
  # walked with the wire decoder (dbWire has no shape list here: getShapes
  # stopped the slice's run of this item, so the routed slice's floorplan
  # check had not finished since it was written)
  set routed 0
  set intruding {}
  set half_width [expr {[$m6 getWidth] / 2}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    set last ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        set y_low [lindex $point 1]
        set y_high $y_low
        if {$last ne ""} {
          set y_low [expr {min($y_low, [lindex $last 1])}]
          set y_high [expr {max($y_high, [lindex $last 1])}]
        }
        set last $point
        if {$layer ne $m6} continue
      } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
        set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        if {$via eq "NULL" || [$via getTopLayer] ne $m6 || $last eq ""} continue
        set y_low [lindex $last 1]
        set y_high $y_low
      } else {
        set last ""
        continue
      }
      foreach band $bands {
        if {$y_low - $half_width < [lindex $band 1] && $y_high + $half_width > [lindex $band 0]} {
          lappend intruding [$net getName]
        }
      }
    }
  }
  if {$routed > 0} {
    set intruding [lsort -unique $intruding]
    verdict "M6 bands free of signals" [expr {[llength $intruding] == 0}] \
      "[llength $intruding] of $routed routed nets inside [lrange $intruding 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
# The next SI pin, or the scan output port, behind a net and any buffers
# or inverters that repair put on it
proc scan_successor {net out_name} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $out_name} {
        return [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] &&
          [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> block_chain]} {
        return [list block $inst $block_chain]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set visited 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set reached_out 0
  set broken ""
  set blocks_passed {}
  while {$net ne "NULL"} {
    lassign [scan_successor $net "scan_out\[$chain\]"] kind object block_chain
    if {$kind eq "port"} {
      set reached_out 1
      break
    }
    # A slice's own chain is checked at the slice, so it is passed whole
    if {$kind eq "block"} {
      if {[$object getName] in $blocks_passed} {
        set broken "loops through [$object getName]"
        break
      }
      lappend blocks_passed [$object getName]
      set net [[$object findITerm "scan_out\[$block_chain\]"] getNet]
      continue
    }
    if {$kind ne "flop"} {
      set broken "open after [expr {$last eq "" ? "scan_in" : $last}]"
      break
    }
    set name [$object getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      set broken "loops or leaves the scan flops at $name"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $name
    set net [[$object findITerm QN] getNet]
  }
  incr visited $length
  set synchronizer_end [string match *sync*meta* $last]
  verdict "scan chain $chain" [expr {$reached_out && ($length > 0 || [llength $blocks_passed]) && !$synchronizer_end}] \
    "$length flops[expr {[llength $blocks_passed] ? " and the chain of [join $blocks_passed {, }]" : ""}], reaches scan_out\[$chain\] $reached_out $broken"
}
set flop_count [dict size $scan_flops]
verdict "scan coverage" [expr {$visited == $flop_count}] "$visited of $flop_count scan flops in chains"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
