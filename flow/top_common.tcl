# ============================================================================
# top_common.tcl : legalisation and scan chain helpers of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# Repair puts wire repeaters on the straight path of a net, which can lie
# over a slice where no row is within the legaliser's reach, and the tree
# builder puts buffers over the plane buffer SRAMs. Such cells are first
# moved to the nearest free rows beside the macro, keeping the macro halo of
# the floorplan.
proc move_off_slices {slices halo_x halo_y} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width  [$master getWidth]
    set height [$master getHeight]
    set centre_x [expr {$x + $width / 2}]
    set centre_y [expr {$y + $height / 2}]
    foreach slice $slices {
      set box [$slice getBBox]
      if {$centre_x < [$box xMin] || $centre_x >= [$box xMax] ||
          $centre_y < [$box yMin] || $centre_y >= [$box yMax]} {
        continue
      }
      set moves {}
      if {[$box xMin] > [$die xMin]} {
        lappend moves [list [expr {[$box xMin] - $halo_x - $width}] $y]
      }
      if {[$box xMax] < [$die xMax]} {
        lappend moves [list [expr {[$box xMax] + $halo_x}] $y]
      }
      if {[$box yMin] > [$core yMin]} {
        lappend moves [list $x [expr {[$box yMin] - $halo_y - $height}]]
      }
      if {[$box yMax] < [$core yMax]} {
        lappend moves [list $x [expr {[$box yMax] + $halo_y}]]
      }
      set best [lindex [lsort -integer -index 0 [lmap move $moves {
        list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
      }]] 0]
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
      break
    }
  }
  return $moved
}

# Cells that join no group cannot be legalised inside a region, and repair
# buffers join none. A loose cell that lies in a region, or within 5 um of one
# (at a port in the core margin, for instance), joins that region's group
# while the region stays below the fill limit. The rest are legalised into the
# free rows around the regions.
proc region_fill {region} {
  set area 0.0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set box [lindex [$region getBoundaries] 0]
  return [expr {$area / ([$box getDX] * double([$box getDY]))}]
}

proc adopt_into_regions {fill_limit} {
  set block [ord::get_db_block]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set entries {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set capacity [expr {($fill_limit - [region_fill $region]) * [$box getDX] * double([$box getDY])}]
    lappend entries [list [lindex [$region getGroups] 0] $capacity \
      [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set adopted 0
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$master isBlock]
        || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < [llength $entries]} {incr index} {
      lassign [lindex $entries $index] group capacity x1 y1 x2 y2
      if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
        continue
      }
      if {$area <= $capacity} {
        $group addInst $inst
        lset entries $index 1 [expr {$capacity - $area}]
        incr adopted
      } else {
        incr left
      }
      break
    }
  }
  return "$adopted loose cells joined their region, $left left outside full regions"
}

# Fences serve placement. Once every fenced cell is placed and legal, they
# are released before the repairs on the global route: repair_timing legalises
# its hold buffers itself within 500 sites and 100 rows, and a buffer that
# joins no group finds no legal row there, since the station fences span the
# spine's full width between the slices and the blend output fence the north
# strip's (DPL-0036 in the third build, 55 hold endpoints left at FF;
# runs/closure_build.rst). Legalisation after the release moves fenced cells
# only where a new cell overlaps them.
proc release_regions {} {
  set block [ord::get_db_block]
  set regions 0
  set members 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
        incr members
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr regions
  }
  return "$regions fences released ($members cells)"
}

proc legalise {title} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $::env(TOP_MACRO_HALO) halo_x halo_y
  set moved [move_off_slices $macros [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]]
  report_summary "$title: $moved cells moved off the macros, [adopt_into_regions $::env(TOP_REGION_FILL)]"
  # A cell moved off a slice's west corner at the top of the south band
  # found no free site within 60 um (DPL-0036 on one tie cell after
  # placement repair), since the regions of the band take their own cells
  # only, so a failed pass is repeated with a reach of 150 um.
  if {[catch {detailed_placement -max_displacement {60 60}} message]} {
    report_summary "$title: legalisation within 60 um stopped ($message), again within 150 um"
    detailed_placement -max_displacement {150 150}
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The net on the core side of a port's buffer, or the port's own net
proc inner_net {port_name} {
  set net [scan_port_net $port_name]
  set bterm [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set side [$pin getNet]
      if {$side ne "NULL" && $side ne $net && [$pin isOutputSignal] == ([$bterm getIoType] eq "INPUT")} {
        return [list $side $pin]
      }
    }
  }
  return [list $net ""]
}

# Chains the flops from a net onwards and returns the last flop's output net
proc chain_from {net flops} {
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [scan_output_net $inst]
  }
  return $net
}
