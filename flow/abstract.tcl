# ============================================================================
# abstract.tcl : LEF abstract and timing model of one corner
# ============================================================================
# Run once per corner, each in its own session, so that a view never takes
# another corner's clock-to-output.

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
set view_name ${design}_$::env(VIEW_ROLE)
file mkdir $views

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# Routed views take the extracted parasitics, placed views the estimate.
# A view of the slice after its clock tree (VIEW_CLOCK_TREE) times the built
# tree, so that its clock pin shows the tree's load and insertion delay.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
} else {
  set_kit_rc
  estimate_parasitics -placement
  if {$::env(VIEW_CLOCK_TREE)} {
    set ::clock_tree_built 1
  }
}

# The ports' driving cells stay out of the view, because write_timing_model
# counts the clock port's driver into every arc. The top supplies its own.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# The SDC's loads are timed right only once the SPEF is read again
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
}
write_timing_model -library_name $view_name -cell_name $design $views/$view_name.lib
report_summary "timing model: $views/$view_name.lib"

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# M1 to M5 are the slice's own. On M6 the slice owns all but the bands kept
# for the top, which stay open in the abstract.
if {$::env(WRITE_LEF)} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set m6 [$tech findLayer M6]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend bands [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  set y [$die yMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $y} {
      odb::dbObstruction_create $block $m6 [$die xMin] $y [$die xMax] $low
    }
    set y $high
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $m6 [$die xMin] $y [$die xMax] [$die yMax]
  }
  write_abstract_lef $views/$design.lef

  # write_abstract_lef also draws obstructions on the implant layers from
  # the placed cells, which differ between the clock tree's and the routed
  # slice (fill cells), while pins and metal obstructions are fixed by the
  # floorplan. The abstract keeps the routing and cut layers only, so that
  # the view of the clock tree stage, which the top is placed against, and
  # the routed view are the same LEF; the implants are in the slice's GDS,
  # which the top's layout merges and its DRC reads.
  set kept_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend kept_layers [$layer getName]
    }
  }
  set handle [open $views/$design.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set in_obs 0
  set keep 1
  set dropped {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
      set keep 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
      set keep 1
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set keep [expr {[lindex $words 1] in $kept_layers}]
      if {!$keep && [lindex $words 1] ni $dropped} {
        lappend dropped [lindex $words 1]
      }
    }
    if {$keep} {
      lappend out $line
    }
  }
  set handle [open $views/$design.lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  report_summary "abstract: $views/$design.lef, [llength $bands] M6 bands open for the top, obstructions left out on [join $dropped {, }]"
}
