# ============================================================================
# top_floorplan.tcl : zrop_top outline, slices, SRAMs, pins and regions
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Slice origins and sizes stay on the common multiple of the CPP, the row
# height and the M1 to M7 pitches, so the four copies share the top's tracks.
set grid_x 1.728
set grid_y 8.64

set slices [instances_of $::env(SLICE)]
if {[llength $slices] != 4} {
  error "expected four $::env(SLICE) instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
if {![on_grid $slice_width $grid_x] || ![on_grid $slice_height $grid_y]} {
  error "slice outline $slice_width x $slice_height is off the $grid_x x $grid_y grid"
}

set spine_width  $::env(TOP_SPINE_WIDTH)
set pair_channel $::env(TOP_PAIR_CHANNEL)
set south_band   $::env(TOP_SOUTH_BAND)
set north_strip  $::env(TOP_NORTH_STRIP)
foreach {size grid} [list $spine_width $grid_x $pair_channel $grid_y \
                          $south_band $grid_y $north_strip $grid_y] {
  if {![on_grid $size $grid]} {
    error "floorplan size $size is off the $grid um grid"
  }
}

set die_width  [expr {2 * $slice_width + $spine_width}]
set die_height [expr {$south_band + 2 * $slice_height + $pair_channel + $north_strip}]
set spine_west $slice_width
set spine_east [expr {$slice_width + $spine_width}]
set spine_axis [expr {$slice_width + $spine_width / 2.0}]
set pair_base  [list $south_band [expr {$south_band + $slice_height + $pair_channel}]]
set north_base [expr {[lindex $pair_base 1] + $slice_height}]

# Rows stop four rows short of the south and north edges, so that the outer
# rails keep their vias inside the die.
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slice s sits in pair s/2 (0 lower, 1 upper). The right slice of a pair is
# mirrored about the spine so that its east-edge pins face the spine too.
foreach inst $slices {
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "cannot read the slice index of [$inst getName]"
  }
  set right [expr {$index % 2}]
  set x [expr {$right ? $spine_east : 0.0}]
  set y [lindex $pair_base [expr {$index / 2}]]
  $inst setOrient [expr {$right ? "MY" : "R0"}]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Plane buffer SRAMs
# ----------------------------------------------------------------------------
# Half of the SRAMs stand on each side of the spine axis in the south band,
# pins facing the axis, where setup and the distributor are placed. An outer
# SRAM keeps a channel for its pins against the back of the inner one.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch $slices $inst] < 0} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_master  [[lindex $srams 0] getMaster]
set sram_width   [microns [$sram_master getWidth]]
set sram_height  [microns [$sram_master getHeight]]
set sram_axis    10.368
set sram_channel 17.28
set sram_y [expr {round(($south_band - $sram_height) / 2.0 / $grid_x) * $grid_x}]

set per_side [expr {[llength $srams] / 2}]
set slot 0
foreach inst $srams {
  set west   [expr {$slot < $per_side}]
  set depth  [expr {$west ? $per_side - 1 - $slot : $slot - $per_side}]
  set offset [expr {$sram_axis + $depth * ($sram_width + $sram_channel)}]
  if {$west} {
    set x [expr {$spine_axis - $offset - $sram_width}]
  } else {
    set x [expr {$spine_axis + $offset}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] \
    -orientation [expr {$west ? "MY" : "R0"}]
  $inst setPlacementStatus FIRM
  incr slot
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows stay 2 um clear of every macro. Beside the SRAMs that leaves room for
# the hold buffers on their inputs, beside the slices for the M4 pin access.
lassign $::env(TOP_MACRO_HALO) macro_halo_x macro_halo_y
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set swapped [scan_swap_flops [[$block findBTerm scan_en] getNet]]
report_summary "scan: $swapped flops swapped to SDFH"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Each region holds the cells whose names match one of its patterns (with
# escapes removed, so "?" stands for a bracket), and the unnamed glue cells
# that connect mostly to those. Every station instance gets a region of its
# own across the spine, centred halfway between the band that feeds it and the
# middle of the slice pins that it reaches, so that the two hops of its bus
# are about equal. Station regions are filled to the station density only,
# because the repair buffers of the buses that pass through them join them
# during placement. The south band is split between the AHB-Lite front end
# at its west end and the block pipeline. Regions are inclusive.
set station_density $::env(TOP_STATION_DENSITY)
set front_end_width $::env(TOP_FRONT_END_WIDTH)
set row_height      0.27
set spine_rows      [expr {$spine_width - 2 * $macro_halo_x}]

proc group_members {patterns} {
  set members {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

proc members_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Station instance of a cell, as a region name: g_pair[1].u_quad_station
# gives pair1_quad_station
proc station_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_([a-z_]+)\[(\d+)\]\.u_([a-z_]+_station)} $name -> group index station]} {
    error "[$inst getName] belongs to no station instance"
  }
  return "$group${index}_$station"
}

# Slice pins that a member drives or is driven by, looking through inverters
# and buffers. Clock, reset and scan enable come from elsewhere and do not
# count.
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isBlock]}]
}

proc slice_pins_from {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $depth > 3} {
    return {}
  }
  set found {}
  set forward [$iterm isOutputSignal]
  foreach other [$net getITerms] {
    if {$other eq $iterm || [$other isOutputSignal] == $forward} {
      continue
    }
    set inst [$other getInst]
    if {[$inst getMaster] eq $::slice_master} {
      lappend found $other
    } elseif {[single_input $inst]} {
      foreach next [$inst getITerms] {
        if {($forward && [$next isOutputSignal]) || (!$forward && [$next isInputSignal])} {
          lappend found {*}[slice_pins_from $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Median height of those pins. A slice that meets only a few of the members
# (a shared reset or valid line) does not count.
proc slice_pin_median {members} {
  set heights [dict create]
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      foreach pin [slice_pins_from $iterm 0] {
        set box [$pin getBBox]
        dict lappend heights [[$pin getInst] getName] \
          [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set most 0
  dict for {slice list} $heights {
    set most [expr {max($most, [llength $list])}]
  }
  set kept {}
  dict for {slice list} $heights {
    if {[llength $list] >= 0.1 * $most} {
      lappend kept {*}$list
    }
  }
  if {[llength $kept] == 0} {
    return ""
  }
  return [lindex [lsort -real $kept] [expr {[llength $kept] / 2}]]
}

proc make_region {name members x1 y1 x2 y2} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  return [list $name [llength $members] [members_area $members] $x1 $y1 $x2 $y2]
}

# Loose cells join the group that most of their small nets reach, in a few
# passes so that chains of glue cells follow their neighbours.
proc adopt_by_connectivity {owners} {
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $owners $inst] || [$master isBlock] || [$inst isFixed]
          || [$master getType] ne "CORE"} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $owners $neighbour]} {
            dict incr votes [dict get $owners $neighbour]
          }
        }
      }
      if {[dict size $votes] > 0} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set owners $inst $best
      }
    }
  }
  return $owners
}

set owners [dict create]
set places [dict create]
foreach {name patterns place} $::env(TOP_REGIONS) {
  set members [group_members $patterns]
  if {[llength $members] == 0} {
    error "region $name: no cell matches $patterns"
  }
  foreach inst $members {
    set region $name
    if {[string match station_* $place]} {
      set region [station_of $inst]
    }
    dict set owners $inst $region
    dict set places $region $place
  }
}
set named [dict size $owners]
set owners [adopt_by_connectivity $owners]
report_summary "regions: $named cells by name, [expr {[dict size $owners] - $named}] glue cells by connectivity"

set members_of [dict create]
dict for {inst name} $owners {
  dict lappend members_of $name $inst
}

# Station regions first, in the order of their centres, each pushed north
# of the one below it where they would overlap
set stations {}
set regions {}
dict for {name place} $places {
  set members [dict get $members_of $name]
  set area [members_area $members]
  switch $place {
    station_south -
    station_north {
      set median [slice_pin_median $members]
      if {$median eq ""} {
        error "region $name: its cells reach no slice pin"
      }
      set anchor [expr {$place eq "station_south" ? $south_band : $north_base}]
      set rows [expr {max(8, 4 * int(ceil($area / $station_density / $spine_rows / $row_height / 4)))}]
      set height [expr {$rows * $row_height}]
      set y1 [expr {round((($anchor + $median) / 2.0 - $height / 2) / $row_height) * $row_height}]
      lappend stations [list $name $y1 $height]
      continue
    }
    front_end {
      set box [list 0 $core_margin $front_end_width $south_band]
    }
    south {
      set box [list $front_end_width $core_margin $die_width $south_band]
    }
    north {
      set box [list 0 $north_base $die_width [expr {$die_height - $core_margin}]]
    }
    default {
      error "region $name: unknown place $place"
    }
  }
  lappend regions [make_region $name $members {*}$box]
}

set top_of_last $south_band
foreach station [lsort -real -index 1 $stations] {
  lassign $station name y1 height
  set y1 [expr {max($y1, $top_of_last)}]
  set y2 [expr {$y1 + $height}]
  if {$y2 > $north_base} {
    error "region $name: no room left in the spine"
  }
  lappend regions [make_region $name [dict get $members_of $name] $spine_west $y1 $spine_east $y2]
  set top_of_last $y2
}

# ----------------------------------------------------------------------------
# Grid and track checks
# ----------------------------------------------------------------------------
# Every slice origin must sit on the grid, and every macro signal pin on a
# track of its layer, mirrored copies included.
proc track_set {layer} {
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set tracks [dict create]
  foreach coordinate $coordinates {
    dict set tracks $coordinate 1
  }
  return $tracks
}

set off_grid  0
set off_track 0
set track_sets [dict create]
foreach inst [concat $slices $srams] {
  set box [$inst getBBox]
  if {[lsearch $slices $inst] >= 0 &&
      (![on_grid [microns [$box xMin]] $grid_x] || ![on_grid [microns [$box yMin]] $grid_y])} {
    puts "off grid: [$inst getName]"
    incr off_grid
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {![dict exists $track_sets [$layer getName]]} {
      dict set track_sets [$layer getName] [track_set $layer]
    }
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {![dict exists [dict get $track_sets [$layer getName]] $centre]} {
      incr off_track
      if {$off_track <= 10} {
        puts "off track: [$inst getName]/[$mterm getName] on [$layer getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $reports/2_floorplan.txt w]
puts $handle [format "%-24s %9.3f x %8.3f um" die $die_width $die_height]
puts $handle [format "%-24s %9.3f x %8.3f um" slice $slice_width $slice_height]
puts $handle [format "%-24s %9.3f um" spine $spine_width]
puts $handle [format "%-24s %9.3f um" pair_channel $pair_channel]
puts $handle [format "%-24s %9.3f um" south_band $south_band]
puts $handle [format "%-24s %9.3f um" north_strip $north_strip]
puts $handle ""
foreach inst [concat $slices $srams] {
  set box [$inst getBBox]
  puts $handle [format "%-24s %-18s %-3s at %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts $handle ""
foreach entry $regions {
  lassign $entry name count area x1 y1 x2 y2
  puts $handle [format "region %-26s %5d cells %7.1f um2 %5.1f%%  %7.3f x %7.3f um at %8.3f %8.3f" \
    $name $count $area [expr {100 * $area / ($x2 - $x1) / ($y2 - $y1)}] \
    [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]
}
puts $handle ""
puts $handle [format "%-24s %9d" slices_off_grid $off_grid]
puts $handle [format "%-24s %9d" macro_pins_off_track $off_track]
close $handle

report_summary [format "outline: %.3f x %.3f um, spine %.3f um, south band %.3f um" \
  $die_width $die_height $spine_width $south_band]
foreach entry $regions {
  lassign $entry name count area x1 y1 x2 y2
  report_summary [format "region %s: %d cells in %.3f x %.3f um at %.3f %.3f" \
    $name $count [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]
}
if {$off_grid > 0 || $off_track > 0} {
  error "$off_grid slices off the grid, $off_track macro pins off track"
}

# A tie cell of its own at each constant slice input (flow/top_ties.tcl)
source $::env(FLOW_DIR)/top_ties.tcl
split_slice_ties

write_db $build/2_floorplan.odb
