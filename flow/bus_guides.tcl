# ============================================================================
# bus_guides.tcl : spine bus runs lifted to M7 in the route guides
# ============================================================================
# The bus plan puts the long north-south runs of every spine bus on M7.
# The global router assigns layers from the bottom up, and its usage map
# counts M6 and M7 over the slices as full, so most runs land on M3 and M5
# over the spine. Region adjustments that held the spine's M3 and M5 at a
# tenth derated the whole die and did not converge. The runs are therefore
# moved in the guides after each global route: a vertical guide of a bus
# bit's net on M3 or M5 longer than BUS_LOCAL_RUN um becomes an M7 guide,
# with via guides up from its layer at both end gcells, in its own column
# or in the nearest of BUS_GUIDE_SHIFT columns on either side (with M6 jogs
# at both ends) whose gcells all have an M7 track left in the router's
# usage. Narrow buses go first, so that short M7 supply takes whole buses.
# The guides keep the router's own form (a via guide names its lower layer
# and the one above), so an incremental global route reads them back.

# Nets of one bit of a bus: the station register's data nets and those
# reached through buffers and inverters on either side
proc bus_bit_nets {register} {
  set nets {}
  foreach pin {D QN Q} {
    set iterm [$register findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set forward [$iterm isOutputSignal]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      lappend nets $net
      set next "NULL"
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $register || [$other isOutputSignal] == $forward
            || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach far [$inst getITerms] {
          if {[$far isOutputSignal] == $forward && [$far getNet] ne "NULL"
              && [[$far getMTerm] getSigType] eq "SIGNAL"} {
            set next [$far getNet]
          }
        }
        break
      }
      set net $next
    }
  }
  return $nets
}

# bus_guides_to_plan TITLE LOCAL_RUN_UM: returns the runs lifted and left
proc bus_guides_to_plan {title local_run_um} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set local_run [expr {round($local_run_um * $dbu)}]
  set grid [$block getGCellGrid]
  set top_layer [$tech findLayer M7]
  set top_level [$top_layer getRoutingLevel]
  set grid_y [$grid getGridY]

  # Narrow buses first
  set stations [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(g_[a-z_]+\[\d+\]\.u_[a-z_]+_station)[./]} $name -> station]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    dict lappend stations $station $inst
  }
  set order [lsort -integer -index 1 [lmap {station registers} $stations {list $station [llength $registers]}]]
  set nets [dict create]
  foreach entry $order {
    foreach register [dict get $stations [lindex $entry 0]] {
      foreach net [bus_bit_nets $register] {
        dict set nets [$net getName] $net
      }
    }
  }

  # Free tracks by layer and gcell, as the router left them, taken as runs
  # move
  set ::bus_free [dict create]
  set jog_layer [$tech findLayer M6]
  set grid_x [$grid getGridX]
  set columns [llength $grid_x]
  set lifted 0
  set shifted 0
  set left 0
  dict for {name net} $nets {
    set runs {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {$layer ne [$guide getViaLayer] || [$layer getName] ni {M3 M5}} continue
      set box [$guide getBox]
      if {[$box dy] <= $local_run || [$box dy] <= [$box dx] || [$guide isConnectedToTerm]} continue
      lappend runs $guide
    }
    foreach guide $runs {
      set box [$guide getBox]
      set column [$grid getXIdx [$box xCenter]]
      set first [$grid getYIdx [expr {[$box yMin] + 1}]]
      set last [$grid getYIdx [expr {[$box yMax] - 1}]]
      set found ""
      foreach offset [bus_guide_offsets $::env(BUS_GUIDE_SHIFT)] {
        set target [expr {$column + $offset}]
        if {$target < 0 || $target >= $columns} continue
        if {![bus_guide_room $grid $top_layer $target $target $first $last]} continue
        if {$offset != 0} {
          set low [expr {min($column, $target)}]
          set high [expr {max($column, $target)}]
          if {![bus_guide_room $grid $jog_layer $low $high $first $first]
              || ![bus_guide_room $grid $jog_layer $low $high $last $last]} continue
        }
        set found $target
        break
      }
      if {$found eq ""} {
        incr left
        continue
      }
      bus_guide_take $top_layer $found $found $first $last
      set level [[$guide getLayer] getRoutingLevel]
      set jog_level [$jog_layer getRoutingLevel]
      if {$found == $column} {
        odb::dbGuide_create $net $top_layer $top_layer $box 0
      } else {
        set low [expr {min($column, $found)}]
        set high [expr {max($column, $found)}]
        bus_guide_take $jog_layer $low $high $first $first
        bus_guide_take $jog_layer $low $high $last $last
        odb::dbGuide_create $net $top_layer $top_layer \
          [odb::new_Rect [lindex $grid_x $found] [$box yMin] [bus_grid_end $grid_x $found [$box xMax]] [$box yMax]] 0
        incr shifted
      }
      foreach row [list $first $last] {
        set row_low [lindex $grid_y $row]
        set row_high [bus_grid_end $grid_y $row [$box yMax]]
        set end [odb::new_Rect [$box xMin] $row_low [$box xMax] $row_high]
        set stack_top [expr {$found == $column ? $top_level : $jog_level}]
        for {set lower $level} {$lower < $stack_top} {incr lower} {
          odb::dbGuide_create $net [$tech findRoutingLayer $lower] [$tech findRoutingLayer [expr {$lower + 1}]] $end 0
        }
        if {$found != $column} {
          set low [expr {min($column, $found)}]
          set high [expr {max($column, $found)}]
          odb::dbGuide_create $net $jog_layer $jog_layer \
            [odb::new_Rect [lindex $grid_x $low] $row_low [bus_grid_end $grid_x $high [$box xMax]] $row_high] 0
          odb::dbGuide_create $net $jog_layer $top_layer \
            [odb::new_Rect [lindex $grid_x $found] $row_low [bus_grid_end $grid_x $found [$box xMax]] $row_high] 0
        }
      }
      odb::dbGuide_destroy $guide
      incr lifted
    }
  }
  report_summary "$title: [dict size $nets] spine bus nets, $lifted runs on M3 or M5 lifted to M7 ($shifted beside their column), $left left for want of tracks"
  return [list $lifted $left]
}

# Column offsets nearest first: 0, -1, 1, -2, 2 ...
proc bus_guide_offsets {reach} {
  set offsets {0}
  for {set step 1} {$step <= $reach} {incr step} {
    lappend offsets [expr {-$step}] $step
  }
  return $offsets
}

# The far edge of gcell INDEX, or FALLBACK for the last
proc bus_grid_end {lines index fallback} {
  incr index
  return [expr {$index < [llength $lines] ? [lindex $lines $index] : $fallback}]
}

proc bus_guide_free {grid layer column row} {
  set key "[$layer getName] $column $row"
  if {![dict exists $::bus_free $key]} {
    dict set ::bus_free $key [expr {int([$grid getCapacity $layer $column $row] - [$grid getUsage $layer $column $row])}]
  }
  return [dict get $::bus_free $key]
}

proc bus_guide_room {grid layer column_low column_high row_low row_high} {
  for {set column $column_low} {$column <= $column_high} {incr column} {
    for {set row $row_low} {$row <= $row_high} {incr row} {
      if {[bus_guide_free $grid $layer $column $row] < 1} {
        return 0
      }
    }
  }
  return 1
}

proc bus_guide_take {layer column_low column_high row_low row_high} {
  for {set column $column_low} {$column <= $column_high} {incr column} {
    for {set row $row_low} {$row <= $row_high} {incr row} {
      dict incr ::bus_free "[$layer getName] $column $row" -1
    }
  }
}
