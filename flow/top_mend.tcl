# ============================================================================
# top_mend.tcl : zrop_top timing and slew mend on the routed database, timed
# on its extracted parasitics, with an incremental route of the nets it
# changes
# ============================================================================
# The ECO stage (flow/top_eco.tcl) repairs on global-route estimates and then
# routes the whole top again, so its routed figures move by tens of ps: the
# seventh build's sign-off read setup -34.3 ps at SS (bin_store_ready into
# u_store_sequencer bin_store_data), hold -14.3 ps at FF (u_distributor into
# g_pair[0].u_quad_station data_out) and 71 pins over the slew limit at SS;
# this stage's own timing of the same database read -33.4 ps and -14.3 ps.
# Its flat timing read -126.9 ps at SS into u_slice2: the long station hops
# end at slice pins with up to 1.9 ns of slew, which the slice's views then
# did not limit and whose setup and hold they give as scalars, so neither
# the top's repair nor its sign-off saw them. The views now carry each
# input's max_transition and setup values timed at that edge
# (flow/abstract.tcl).
#
# Edits that need new wires, judged on the extracted wires of the ECO's
# route (kept for every net that the mend leaves alone):
#   0. slice clock pads: each slice clk pin that the extracted clock reaches
#      more than 12 ps before the tree stage's target (the top's median
#      register latency less the slice's insertion delay, flow/top_cts.tcl)
#      gets pad buffers ahead of it, at most MEND_SLICE_CLOCK_PADS; on the
#      seventh build's ECO route the extracted clock (late, SS) reached the
#      pins at 507.1 to 542.8 ps against a target of 572.1 ps, 29 to 65 ps
#      early, which every path from a station into a slice lost;
#   0b. port register pads: port registers clocked more than MEND_PORT_EARLY
#      ps before their clock's mean register latency get pad buffers ahead of their
#      clock pins (below);
#   1. repair_design: repeaters on the hops over the slew limits, slice pins
#      included;
#   2. repair_timing at SS: sizing and flavours on the failing paths, and
#      rebuffering where MEND_SETUP_BUFFERING is 1, without pin swaps or
#      clones;
#   3. hold: the cells of each short path take a slower flavour where their
#      output has setup slack (as flow/slice_mend.tcl does), and a buffer goes
#      in where that is not enough (as flow/top_eco.tcl does), to
#      MEND_ROUTE_HOLD_MARGIN ps over MEND_HOLD_TARGET.
# New and resized cells are legalised with every other cell locked; the wires
# of their nets and their neighbours' nets are drawn again by an incremental
# global and detailed route (the routing part follows flow/top_eco.tcl, kept
# as a copy so that the stages before this one keep their stamps).
#
# On the new route's extraction, edits that keep every wire: flavour swaps
# between the R, L and SL cells of one size (they share their layout pins)
#   4. setup: cells of each failing path take the next faster flavour where
#      hold stays over MEND_HOLD_TARGET;
#   5. slew: drivers of nets over the target take the SL flavour;
#   6. hold: as in 3, flavours only.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/bus_guides.tcl

# MEND_FROM_ROUTED=1 starts from the routed database and the extraction that
# the first session of this stage wrote, for the edits on the extraction
set resume [expr {[info exists ::env(MEND_FROM_ROUTED)] && $::env(MEND_FROM_ROUTED)}]
set routed_db $::env(BUILD_DIR)/7_mend_routed.odb
read_db [expr {$resume ? $routed_db : $::env(INPUT_DB)}]
set_kit_rc
set_cell_choices
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

proc read_timing {spef} {
  foreach timing_corner $::env(TIMING_CORNERS) {
    read_spef -corner $timing_corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  foreach timing_corner $::env(TIMING_CORNERS) {
    read_spef -corner $timing_corner $spef
  }
}
set ::clock_tree_built 1
if {!$resume} {
  read_timing $::env(INPUT_SPEF)
  hold_summary "mend start"
  set_case_analysis 0 [get_ports scan_en]
  corner_timing_summary "mend start"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Before the route, hold is mended to MEND_ROUTE_HOLD_MARGIN ps over the
# target: the eighth build's whole route took a scan shift path at FF from
# +4.5 ps before it to -15.4 ps after it, and the flavours alone then found
# no cell with setup slack to spare (runs/top_build8.rst section 4.2)
set hold_target [expr {$::env(MEND_HOLD_TARGET) + ($resume ? 0 : $::env(MEND_ROUTE_HOLD_MARGIN))}]
set slew_target $::env(MEND_SLEW_TARGET)

# Cells before the mend, by name with their master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Worst hold slack (ps) over the pins of a cell, every loaded corner
proc cell_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc output_setup_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew (ps, every corner) over the pins of a net
proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Worst slew over the nets on a cell's outputs
proc cell_output_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [get_nets -quiet [[$iterm getNet] getName]]
    if {$net eq ""} continue
    set worst [expr {max($worst, [net_slew $net])}]
  }
  return $worst
}

proc master_flavour {name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc flavour_swap {old_name new_name} {
  set old [master_flavour $old_name]
  set new [master_flavour $new_name]
  return [expr {$old ne "" && $new ne "" && [lindex $old 0] eq [lindex $new 0]}]
}

proc next_flavour {master_name direction} {
  set steps [expr {$direction eq "faster" ? {R L L SL} : {SL L L R}}]
  foreach {from to} $steps {
    if {[string match *_ASAP7_75t_$from $master_name]} {
      set name [string range $master_name 0 end-[string length _ASAP7_75t_$from]]_ASAP7_75t_$to
      set master [[ord::get_db] findMaster $name]
      return [expr {$master eq "NULL" ? "" : $master}]
    }
  }
  return ""
}

# Cells of a path from its endpoint back, the endpoint's own cell left out;
# the launching register after the logic between them. Slices, SRAMs, clock
# gates and latches are left out.
proc path_cells {path} {
  set block [ord::get_db_block]
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} continue
    set name [$inst getName]
    if {$name ni $names} {
      set names [linsert $names 0 $name]
    }
  }
  set logic {}
  set registers {}
  foreach name [lrange $names 1 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DHL|DLL|ICG)} $master_name]} continue
    if {[regexp {^(SDF|DFF)} $master_name]} {
      lappend registers $name
    } else {
      lappend logic $name
    }
  }
  return [concat $logic $registers]
}

# Hold: on each short path, the first cell from the endpoint back whose
# output keeps MEND_SWAP_SETUP_SLACK / 2 of setup slack takes the next
# slower flavour; one cell a path a round
proc hold_flavour_pass {title} {
  global hold_target slew_target
  set block [ord::get_db_block]
  set swaps 0
  set tried [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $hold_target] {
      lappend paths [path_cells $path]
    }
    set swapped 0
    foreach names $paths {
      foreach name $names {
        if {[dict exists $tried $name]} continue
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set slower [next_flavour [$master getName] slower]
        if {$slower eq ""} continue
        set slack [output_setup_slack $inst]
        if {$slack eq "" || $slack < $::env(MEND_SWAP_SETUP_SLACK)} continue
        dict set tried $name 1
        $inst swapMaster $slower
        set after [output_setup_slack $inst]
        if {$after eq "" || $after < $::env(MEND_SWAP_SETUP_SLACK) / 2.0 || [cell_output_slew $inst] > $slew_target} {
          $inst swapMaster $master
          continue
        }
        report_summary [format "%s: %s %s to %s, setup slack at its output %.1f to %.1f ps" \
          $title $name [$master getName] [$slower getName] $slack $after]
        incr swaps
        incr swapped
        break
      }
    }
    if {$swapped == 0} {
      break
    }
  }
  report_summary "$title: $swaps cells to a slower flavour"
}

proc endpoint_slack {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  return [get_property $object slack_max]
}

# Setup (func mode): every cell of each failing path takes the next faster
# flavour where the worst hold slack over its pins stays at MEND_HOLD_TARGET
# or over, and the path's slack improves
proc setup_flavour_pass {title} {
  global hold_target
  set block [ord::get_db_block]
  set swaps 0
  set tried [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $::env(MEND_SETUP_MARGIN)] {
      lappend paths [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
    }
    set swapped 0
    foreach entry $paths {
      lassign $entry endpoint names
      foreach name $names {
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set faster [next_flavour [$master getName] faster]
        if {$faster eq ""} continue
        set slack [endpoint_slack $endpoint]
        $inst swapMaster $faster
        set after [endpoint_slack $endpoint]
        if {[cell_hold_slack $inst] < $hold_target || $after <= $slack} {
          $inst swapMaster $master
          continue
        }
        incr swaps
        incr swapped
      }
    }
    if {$swapped == 0} {
      break
    }
  }
  report_summary "$title: $swaps cells to a faster flavour"
}

# Slew: the driver of each net over the limit takes the SL flavour where
# hold stays at MEND_HOLD_TARGET or over
proc slew_flavour_pass {title} {
  global reports hold_target slew_target
  report_check_types -max_slew -violators > $reports/$::env(STAGE)_slew.rpt
  set handle [open $reports/$::env(STAGE)_slew.rpt]
  set text [read $handle]
  close $handle
  set drivers [dict create]
  foreach {line name} [regexp -all -line -inline {^(\S+)\s+\d+\.\d+\s+\d+\.\d+\s+-} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        dict set drivers [get_full_name [get_cells -of_objects $other]] [get_full_name $net]
      }
    }
  }
  set swaps 0
  set left 0
  dict for {cell_name net_name} $drivers {
    set inst [sta::sta_to_db_inst [get_cells $cell_name]]
    set master [$inst getMaster]
    set net [get_nets $net_name]
    set start [net_slew $net]
    set faster [next_flavour [$master getName] faster]
    if {$faster ne "" && [next_flavour [$faster getName] faster] ne ""} {
      set faster [next_flavour [$faster getName] faster]
    }
    if {$faster eq ""} {
      incr left
      continue
    }
    $inst swapMaster $faster
    if {[cell_hold_slack $inst] < $hold_target || [net_slew $net] >= $start} {
      $inst swapMaster $master
      incr left
      continue
    }
    report_summary [format "%s: %s %s to %s, %.1f to %.1f ps" \
      $title $cell_name [$master getName] [$faster getName] $start [net_slew $net]]
    incr swaps
  }
  report_summary "$title: $swaps drivers to a faster flavour, $left drivers left"
}

# Slice clock pins (step 0)
proc clock_tree_path {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set paths {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "$lib_file has no ${kind}_clock_tree_path on its clock pin"
    }
    lappend paths $value
  }
  return $paths
}
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set latency [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $latency] ? $latency : 0.0}]
}
# The slice clk pins' target: the top's median register latency (late, at
# the first timing corner) less the mean of the view's clock tree paths
proc slice_clock_target {} {
  lassign [clock_tree_path $::env(TOP_SLICE_LIB)] path_min path_max
  set insertion [expr {($path_min + $path_max) / 2.0}]
  set latencies {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  set latencies [lsort -real $latencies]
  set median [lindex $latencies [expr {[llength $latencies] / 2}]]
  return [list [expr {$median - $insertion}] $median $insertion]
}

proc slice_clock_report {title} {
  lassign [slice_clock_target] slice_target median insertion
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SLICE)} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    report_summary [format "%s: %s/clk at %.1f ps, target %.1f ps (median %.1f, insertion %.1f)" \
      $title [$inst getName] [pin_arrival $iterm] $slice_target $median $insertion]
  }
}

# ============================================================================
# Edits that need new wires
# ============================================================================
if {!$resume} {
# The global router follows every change from here on (without it,
# swapMaster stopped the session in the router's callback)
global_route -start_incremental

# 0. Slice clock pins to the tree stage's target. The pads' nets have no
# extracted parasitics until the route, so a pad is timed on its pins'
# loads; the pads stand at the pin and their nets are short.
if {$::env(MEND_SLICE_CLOCK_PADS) > 0} {
  lassign [slice_clock_target] slice_target median insertion
  set pad_master [[ord::get_db] findMaster $::env(TOP_CTS_SLICE_BUFFER)]
  set padded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SLICE)} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set name [$inst getName]
    set start [pin_arrival $iterm]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set pads 0
    while {[pin_arrival $iterm] < $slice_target - 12.0 && $pads < $::env(MEND_SLICE_CLOCK_PADS)} {
      incr pads
      set next_net [odb::dbNet_create $block mend_${name}_pad_${pads}_clk]
      $next_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $pad_master mend_${name}_pad_${pads}_clkbuf]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next_net
      $iterm disconnect
      $iterm connect $next_net
      set net $next_net
      incr padded
    }
    report_summary [format "mend slice clock: %s/clk %.1f to %.1f ps with %d pads, target %.1f ps (median %.1f, insertion %.1f)" \
      $name $start [pin_arrival $iterm] $pads $slice_target $median $insertion]
  }
  report_summary "mend slice clock: $padded pads"
  corner_timing_summary "mend slice clock"
}

# 0b. Port registers' clock pads. Sign-off holds every register on a port
# path within 50 ps of its clock's mean register latency at each corner,
# each latency taken midway between early and late over every register of
# the clock (::clock_arrival in /opt/signoff/sdc.tcl, which the SDC
# sources). The ninth build padded against the port registers' own mean of
# late arrivals, about 40 ps after that reference at SS, and sign-off then
# read 183 port registers over 50 ps late (runs/top_build9.rst). Each port
# register more than MEND_PORT_EARLY ps before the reference at the first
# timing corner gets pad buffers (MEND_PORT_PAD) ahead of its clock pin,
# beside it, until it is within MEND_PORT_EARLY / 2 ps, at most
# MEND_PORT_PADS of them.
proc port_register_pins {} {
  set clocked [dict create]
  foreach cell [all_registers -clock [get_clocks clk] -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set pins [dict create]
  foreach cell [concat \
      [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
    if {![dict exists $clocked [get_full_name $cell]]} continue
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set pins [get_full_name $cell]/CLK 1
    }
  }
  return [dict keys $pins]
}

# The clock's mean register latency (ps) at one corner
proc clock_mean_latency {corner} {
  lassign [::clock_arrival::measure clk] name latencies means
  return [expr {[dict get $means $corner] * 1e12}]
}

# A register's latency (ps) at one corner, midway between early and late
proc register_latency {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $found clk $corner] * 1e12}]
}

if {$::env(MEND_PORT_PADS) > 0} {
  set port_corner [lindex $::env(TIMING_CORNERS) 0]
  set port_pins [port_register_pins]
  set reference [clock_mean_latency $port_corner]
  set early $::env(MEND_PORT_EARLY)
  set port_pad_master [[ord::get_db] findMaster $::env(MEND_PORT_PAD)]
  set padded_registers 0
  set port_pads 0
  set offsets {}
  foreach name $port_pins {
    lappend offsets [expr {[register_latency $name $port_corner] - $reference}]
  }
  report_summary [format "mend port clock: %d port registers %.1f to %.1f ps from the mean of %.1f ps at %s" \
    [llength $port_pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $reference $port_corner]
  foreach name $port_pins {
    set pin [get_pins $name]
    set start [register_latency $name $port_corner]
    if {$start >= $reference - $early} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set pads 0
    while {[register_latency $name $port_corner] < $reference - $early / 2.0 && $pads < $::env(MEND_PORT_PADS)} {
      set next_net [odb::dbNet_create $block mend_port_pad_${port_pads}_clk]
      $next_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $port_pad_master mend_port_pad_${port_pads}_clkbuf]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next_net
      $iterm disconnect
      $iterm connect $next_net
      set net $next_net
      incr pads
      incr port_pads
    }
    incr padded_registers
    report_summary [format "mend port clock: %s %.1f to %.1f ps with %d pads, mean %.1f ps" \
      $name $start [register_latency $name $port_corner] $pads $reference]
  }
  set offsets {}
  foreach name $port_pins {
    lappend offsets [expr {[register_latency $name $port_corner] - $reference}]
  }
  report_summary [format "mend port clock: %d pads on %d of %d port registers, now %.1f to %.1f ps from the mean" \
    $port_pads $padded_registers [llength $port_pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  corner_timing_summary "mend port clock"
}

# 1. Repeaters on the long hops, slice pins included
set count [llength [$block getInsts]]
repair_design -max_utilization $::env(MEND_MAX_UTILIZATION) -slew_margin $::env(MEND_SLEW_MARGIN)
report_summary "mend repair_design: [expr {[llength [$block getInsts]] - $count}] new cells"
corner_timing_summary "mend repair_design"

# 2. Setup at SS, sizing and flavours
# With MEND_SETUP_BUFFERING=1 repair_timing may also rebuffer: the eighth
# build's u_slice2 and u_slice3 quad_valid missed setup against the views by
# 26.1 ps, one station driving both slices through 190 ps of wire, which
# sizing alone did not mend (runs/top_build8.rst section 4.2)
set buffering [expr {$::env(MEND_SETUP_BUFFERING) ? {} : {-skip_buffering}}]
repair_timing -setup -setup_margin $::env(MEND_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  {*}$buffering -skip_buffer_removal -skip_last_gasp -max_utilization $::env(MEND_MAX_UTILIZATION)
corner_timing_summary "mend repair_timing"

# 3. Hold, scan_en free so that shift paths count too
unset_case_analysis [get_ports scan_en]
hold_flavour_pass "mend hold flavour"
hold_summary "mend hold flavours"

# Buffers where the flavours were not enough: at the pin of the shortest
# path nearest its endpoint whose setup slack exceeds 20 ps and one and a
# half times the miss (flow/top_eco.tcl)
proc mend_hold {round} {
  global hold_target
  set mended 0
  set skipped 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay min \
                  -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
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
      if {[get_property $pin slack_max] >= 20 + 1.5 * ($miss + $hold_target)} {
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
    set iterm [sta::sta_to_db_pin $chosen]
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block mend_hold_net_${round}_$mended]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MEND_HOLD_BUFFER)] \
      mend_hold_${round}_$mended]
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
for {set round 0} {$round < 8} {incr round} {
  lassign [mend_hold $round] mended skipped
  report_summary "mend hold: buffer round $round, $mended buffers, $skipped endpoints without setup slack"
  if {$mended == 0} {
    break
  }
}
hold_summary "mend hold"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "mend before route"

# New and resized cells, and the nets on their pins. A swap between the
# flavours of one size keeps the cell's layout pins, so its wires stay.
set touched_nets [dict create]
set new_cells 0
set resized_cells 0
set flavour_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[dict get $before $name] ne $master} {
    if {[flavour_swap [dict get $before $name] $master]} {
      incr flavour_swaps
      continue
    }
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
report_summary "mend: $new_cells new cells, $resized_cells resized, $flavour_swaps flavour swaps, [dict size $touched_nets] nets touched"

if {[info exists ::env(MEND_ROUTE)] && !$::env(MEND_ROUTE)} {
  report_check_types -max_slew -violators > $reports/$::env(STAGE)_trial_slew.rpt
  report_summary "mend: MEND_ROUTE=0, stopped before legalising and routing (trial)"
  exit 0
}

# ----------------------------------------------------------------------------
# Legalise and route the changed nets (after flow/top_eco.tcl)
# ----------------------------------------------------------------------------
# Only new and resized cells move: the rest, flavour swaps included, is
# locked around legalising
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && ([dict get $before $name] eq [[$inst getMaster] getName]
          || [flavour_swap [dict get $before $name] [[$inst getMaster] getName]])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalise "mend"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Neighbours of a new or resized cell (within MEND_NEIGHBOUR_DISTANCE in its
# row and the rows above and below) get their nets drawn again, since their
# pins' access changes with the neighbour (DRT-1231, flow/top_eco.tcl)
set reach [expr {round($::env(MEND_NEIGHBOUR_DISTANCE) * $dbu)}]
set changed_boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || ([dict get $before $name] ne [[$inst getMaster] getName]
          && ![flavour_swap [dict get $before $name] [[$inst getMaster] getName]])} {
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
report_summary "mend: $neighbours nets of neighbouring cells drawn again"

set removed 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
global_route -end_incremental
bus_guides_to_plan "mend bus guides" $::env(BUS_LOCAL_RUN)
report_summary "mend: $removed wires removed"
check_placement -verbose
global_connect
}

# MEND_WHOLE_ROUTE=1: every signal wire goes and the router draws the whole
# design again from the guides, as the ECO does. The seventh build's mend
# routed only the nets above at first: its detailed route met DRT-1231 once
# (g_pair[1].u_load_station data_out[186] SI) and then stopped at 886
# markers from its fourth to its fortieth iteration, 674 of them between
# the clock gates' root nets (clknet_0_*, kept from the ECO's route) and the
# rails on M1 and M2.
if {!$resume && $::env(MEND_WHOLE_ROUTE)} {
  set all_wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all_wires
    }
  }
  report_summary "mend: all $all_wires signal wires removed, the whole design is routed again"
}

set drc_report $reports/7_mend_drc.rpt
if {$resume} {
  report_summary "mend: from the routed database $routed_db and $::env(OUTPUT_SPEF)"
} elseif {$new_cells + $resized_cells > 0} {
  set log_file [file join $build logs $::env(STAGE).log]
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
        error "mend: DRT-1231 on $pin_name, whose cell is not in the block"
      }
      set again 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr again
        }
      }
      report_summary "mend: DRT-1231 on $pin_name, $again wires of its cell removed, route again"
    }
  }
  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  report_summary "mend: $markers router markers, [check_antennas] antenna nets"
} else {
  report_summary "mend: no cell moved or changed size, the wires are kept"
}
# Extraction drops the router's patches from the database in memory, so the
# routed database is written first and the edits on the extraction run in a
# session of their own that reads it again (MEND_FROM_ROUTED=1; make
# top-mend runs both). The seventh build's mend first did both in one
# session, and its final database lost the patches: sign-off's routing
# check read 27,867 M2 minimum-area misses and 3,336 corner spacings.
if {!$resume} {
  global_connect
  write_db $routed_db
  annotate_extracted $::env(OUTPUT_SPEF)
  report_summary "mend: routed database and extraction written; the edits on the extraction follow in the next session"
  exit 0
}


# ============================================================================
# Edits that keep every wire, on the new route's extraction
# ============================================================================
foreach timing_corner $::env(TIMING_CORNERS) {
  read_spef -corner $timing_corner $::env(OUTPUT_SPEF)
}
read_sdc $::env(SDC_FUNC)
foreach timing_corner $::env(TIMING_CORNERS) {
  read_spef -corner $timing_corner $::env(OUTPUT_SPEF)
}
unset_case_analysis [get_ports scan_en]
hold_summary "mend routed"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "mend routed"
slice_clock_report "mend routed slice clock"

# 4. Setup, 5. slew, 6. hold
setup_flavour_pass "mend routed setup flavour"
corner_timing_summary "mend routed setup"
unset_case_analysis [get_ports scan_en]
# The ninth build's sign-off read 8 pins at FF up to 2.8 ps over the
# Liberty's 320 ps that this session's own extraction had under it, so the
# routed pass swaps the drivers of every net over MEND_SLEW_CHECK ps at any
# loaded corner.
set_max_transition $::env(MEND_SLEW_CHECK) [current_design]
slew_flavour_pass "mend routed slew flavour"
hold_flavour_pass "mend routed hold flavour"
hold_summary "mend"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "mend"
cell_summary "mend"
write_db $::env(OUTPUT_DB)

report_checks -path_delay max -group_path_count 20 -format end > $reports/7_mend_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/7_mend_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_mend_drv.rpt
