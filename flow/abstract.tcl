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
# Input constraints with the slice's derates and a stated input edge
# ----------------------------------------------------------------------------
# write_timing_model gives each input's setup and hold as a scalar timed
# without the SDC's timing derates: on the seventh build's slice at SS, the
# model's setup on cfg_clear (fall) was 145.8 ps, the same path timed with
# the derates 188.2 ps, and hold 219.9 against 248.1 ps. The top cannot add
# them back, since a timing check takes no cell derate. The scalars are
# therefore timed again here, with the derates, from each input at the clock
# edge (input delay 0, no clock uncertainty, which the top adds): setup with
# an input transition of VIEW_INPUT_SLEW (ps) and hold with a sharp edge, the
# worst of each for a scalar. Every input except the clock gets
# VIEW_INPUT_SLEW as its max_transition, so that the top holds its slice
# pins to the edge that the setup values assume. An input's worst slack
# covers every check from it: at the top, rst_n and hresetn also meet the
# recovery checks of their synchronisers' first stages, which the model
# left out (rst_n setup -803.1 ps in the model, +114.3 ps here).
set input_slew $::env(VIEW_INPUT_SLEW)

# The clock of each input's constraints, from the model's related_pin
set handle [open $views/$view_name.lib]
set model_text [read $handle]
close $handle
set related [dict create]
set pin ""
set related_pin ""
foreach line [split $model_text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related_pin ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> related_pin]} {
  } elseif {$pin ne "" && [regexp {timing_type : (setup|hold)_rising;} $line]} {
    if {[dict exists $related $pin] && [dict get $related $pin] ne $related_pin} {
      error "view: $pin has constraints against [dict get $related $pin] and $related_pin"
    }
    dict set related $pin $related_pin
  }
}
set clock_of_port [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] $clock
  }
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
set clock_pins [dict keys $clock_of_port]
set inputs [all_inputs -no_clocks]
set_input_transition -max $input_slew $inputs
set_input_transition -min 0 $inputs
set timed {}
foreach port $inputs {
  set name [get_full_name $port]
  if {![dict exists $related $name]} continue
  set clock_port [dict get $related $name]
  if {![dict exists $clock_of_port $clock_port]} {
    error "view: $name is constrained against $clock_port, which is no clock source"
  }
  set_input_delay 0 -clock [dict get $clock_of_port $clock_port] $port
  lappend timed [list $port [get_property [dict get $clock_of_port $clock_port] period]]
}
set constraint [dict create]
foreach entry $timed {
  lassign $entry port period
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set setup_slack [get_property $port slack_max_$transition]
    set hold_slack [get_property $port slack_min_$transition]
    if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
      dict set constraint $name setup_rising $transition [expr {$period - $setup_slack}]
    }
    if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
      dict set constraint $name hold_rising $transition [expr {-$hold_slack}]
    }
  }
}

set handle [open $views/$view_name.lib]
set lines [split [read $handle] "\n"]
close $handle
set out {}
set pin ""
set timing_type ""
set kind ""
set replaced 0
set limited 0
set other_checks 0
set shifts {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set timing_type ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {timing_type : (\w+);} $line -> timing_type]} {
    if {[regexp {^(setup|hold|recovery|removal)_} $timing_type] && $timing_type ni {setup_rising hold_rising}} {
      incr other_checks
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> kind]} {
  } elseif {$timing_type in {setup_rising hold_rising} && $kind ne ""
            && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent old]} {
    if {![dict exists $constraint $pin $timing_type $kind]} {
      error "view: no timed path from $pin for its $timing_type $kind constraint"
    }
    set value [dict get $constraint $pin $timing_type $kind]
    lappend shifts [expr {$value - $old}]
    set line [format {%svalues("%.5f");} $indent $value]
    set kind ""
    incr replaced
  }
  lappend out $line
  if {$pin ne "" && $pin ni $clock_pins && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend out "${indent}max_transition : $input_slew;"
    incr limited
  }
}
if {$replaced == 0 || $limited == 0} {
  error "view: $replaced constraints replaced and $limited input limits set in $views/$view_name.lib"
}
set handle [open $views/$view_name.lib w]
puts -nonewline $handle [join $out "\n"]
close $handle
set shifts [lsort -real $shifts]
report_summary [format "timing model: %d input constraints timed with the derates (change %.1f to %.1f ps), %d inputs limited to %s ps, %d other checks as written" \
  $replaced [lindex $shifts 0] [lindex $shifts end] $limited $input_slew $other_checks]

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
