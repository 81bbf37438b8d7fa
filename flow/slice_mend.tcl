# ============================================================================
# slice_mend.tcl : zrop_slice hold and port clock mend by flavour
# ============================================================================
# The ECO stage repairs hold on global-route parasitics with a margin and
# then routes the whole design again, so a few endpoints can come out a
# little short on the new wires: the seventh build's ECO left one endpoint
# at -2.4 ps at FF (u_compare row[191] to u_writeback buffer_data[447],
# through one INVx1 of the R flavour), which sign-off read too. On each such
# minimum path the first cell, from the endpoint back, that is of the L or
# SL flavour and has at least MEND_SETUP_SLACK ps of setup slack at its
# output is swapped to the next slower flavour (SL to L, L to R): the logic
# first, then the launching register (a slower clock-to-output), never the
# endpoint's register, clock gates or latches. The flavours share their layout pins, so the routed wires stay
# as they are; a swap that leaves the setup slack of its output under
# MEND_SETUP_SLACK / 2 is undone.

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(INPUT_DB)
set_kit_rc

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
read_timing $::env(INPUT_SPEF)
# scan_en free, so that shift paths count too
unset_case_analysis [get_ports scan_en]
hold_summary "mend start"

set block [ord::get_db_block]
set db [ord::get_db]
set hold_target $::env(MEND_HOLD_TARGET)
set setup_floor $::env(MEND_SETUP_SLACK)

proc slower_master {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master_name]} {
      set name [string range $master_name 0 end-[string length $from]]$to
      set master [[ord::get_db] findMaster $name]
      return [expr {$master eq "NULL" ? "" : $master}]
    }
  }
  return ""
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

set swaps 0
set undone 0
set tried [dict create]
for {set round 0} {$round < 8} {incr round} {
  # Instance names on each short path, endpoint first; the paths go stale
  # with the first edit, so names are taken before any swap
  set paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $hold_target] {
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # Names as the database spells them (with escaped brackets)
      if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} continue
      set name [$inst getName]
      if {$name ni $names} {
        set names [linsert $names 0 $name]
      }
    }
    # The endpoint's register is left out; the launching register comes
    # after the logic between them
    set logic {}
    set registers {}
    foreach name [lrange $names 1 end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers $name
      } else {
        lappend logic $name
      }
    }
    lappend paths [concat $logic $registers]
  }
  if {[llength $paths] == 0} {
    break
  }
  set swapped 0
  foreach names $paths {
    foreach name $names {
      if {[dict exists $tried $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {[regexp {^(DHL|DLL|ICG)} [$master getName]]} continue
      set slower [slower_master [$master getName]]
      if {$slower eq ""} continue
      set slack [output_setup_slack $inst]
      if {$slack eq "" || $slack < $setup_floor} continue
      dict set tried $name 1
      $inst swapMaster $slower
      set after [output_setup_slack $inst]
      if {$after eq "" || $after < $setup_floor / 2.0} {
        $inst swapMaster $master
        incr undone
        continue
      }
      report_summary [format "mend: %s %s to %s, setup slack at its output %.1f to %.1f ps" \
        $name [$master getName] [$slower getName] $slack $after]
      incr swaps
      incr swapped
      break
    }
  }
  if {$swapped == 0} {
    break
  }
}
report_summary "mend: $swaps cells swapped to a slower flavour, $undone swaps undone"

# ----------------------------------------------------------------------------
# Port registers' clock spread
# ----------------------------------------------------------------------------
# The port budgets count from the mean register latency at SS, and the tree
# leaves a few port registers further from it than the budgets allow for
# (u_fifo write_select[8] +39.4 ps in the tenth build). For each port
# register over MEND_PORT_WINDOW ps from the mean, the clock buffers and
# gates ahead of it, nearest first, take the next faster flavour where it is
# late and the next slower where it is early. A swap stays only where the
# register comes closer to the mean, no port register goes further out than
# it was and the window, functional setup stays at MEND_PORT_SETUP ps (or
# where it was), hold at MEND_HOLD_TARGET ps (or where it was), and the
# clock pins' slew within MEND_CLOCK_SLEW ps.
proc faster_master {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      set name [string range $master_name 0 end-[string length $from]]$to
      set master [[ord::get_db] findMaster $name]
      return [expr {$master eq "NULL" ? "" : $master}]
    }
  }
  return ""
}

set clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] eq "scan_en" ? [continue] : $port}}]
set port_pins [dict create]
foreach cell [concat \
    [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
  if {[string match SDF* [get_property $cell ref_name]]} {
    dict set port_pins [get_full_name $cell]/CLK 1
  }
}
set port_pins [dict keys $port_pins]

# Latencies are the late arrivals, at SS as the slowest corner loaded
proc clock_mean {} {
  set total 0.0
  foreach pin $::clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $::clock_pins]}]
}

proc port_deviations {} {
  set mean [clock_mean]
  set deviations [dict create]
  foreach name $::port_pins {
    dict set deviations $name [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
  }
  return $deviations
}

proc worst_of {deviations} {
  set worst 0.0
  dict for {name deviation} $deviations {
    set worst [expr {max($worst, abs($deviation))}]
  }
  return $worst
}

# No port register further out than before and than the window. Every
# swap moves the mean a little, so that each other register outside the
# window may move out by up to 0.5 ps.
proc no_new_misses {before after window} {
  dict for {name deviation} $after {
    if {abs($deviation) > max(abs([dict get $before $name]) + 0.5, $window)} {
      return 0
    }
  }
  return 1
}

# Clock buffers and gates ahead of a register, nearest first
proc clock_drivers {pin_name} {
  set drivers {}
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  set iterm [$inst findITerm CLK]
  while {[llength $drivers] < 10 && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver [$driver getInst]
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master_name]} break
    lappend drivers $driver
    set iterm [$driver findITerm [expr {[string match ICG* $master_name] ? "CLK" : "A"}]]
  }
  return $drivers
}

# Register clock pins that a driver reaches directly, in the timer's names
proc driver_loads {driver} {
  set output [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lappend pins [string map {\\ ""} [[$iterm getInst] getName]]/CLK
  }
  return $pins
}

# Setup in the functional mode, hold with scan_en free as in the rest of
# this stage
proc func_setup {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [sta::worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

proc worst_hold {} {
  set worst 1e9
  foreach timing_corner $::env(TIMING_CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack -corner $timing_corner -min])}]
  }
  return $worst
}

set window $::env(MEND_PORT_WINDOW)
set setup_now [func_setup]
set deviations [port_deviations]
set worst_start [worst_of $deviations]
set trimmed 0
set tried [dict create]
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  # Worst first
  set order [lsort -real -decreasing -index 1 [lmap name $port_pins {list $name [expr {abs([dict get $deviations $name])}]}]]
  foreach entry $order {
    set name [lindex $entry 0]
    set deviation [dict get $deviations $name]
    if {abs($deviation) <= $window} continue
    foreach driver [clock_drivers $name] {
      set master [$driver getMaster]
      set key "[$driver getName] [$master getName] [expr {$deviation > 0}]"
      if {[dict exists $tried $key]} continue
      dict set tried $key 1
      set other [expr {$deviation > 0 ? [faster_master [$master getName]] : [slower_master [$master getName]]}]
      if {$other eq ""} continue
      set setup_before $setup_now
      set hold_before [worst_hold]
      $driver swapMaster $other
      set after [port_deviations]
      set slew 0.0
      foreach pin [concat [list $name] [driver_loads $driver]] {
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
      }
      set hold_after [worst_hold]
      set setup_after [func_setup]
      if {abs([dict get $after $name]) < abs($deviation) && [no_new_misses $deviations $after $window]
          && $setup_after >= min($setup_before, $::env(MEND_PORT_SETUP))
          && $hold_after >= min($hold_before, $hold_target) && $slew <= $::env(MEND_CLOCK_SLEW)} {
        report_summary [format "mend ports: %s %s to %s for %s (%+.1f to %+.1f ps), setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
          [$driver getName] [$master getName] [$other getName] $name $deviation [dict get $after $name] \
          $setup_before $setup_after $hold_before $hold_after]
        set deviations $after
        set deviation [dict get $after $name]
        set setup_now $setup_after
        incr trimmed
        incr changed
        if {abs($deviation) <= $window} break
      } else {
        $driver swapMaster $master
      }
    }
  }
  if {$changed == 0} break
}
set deviations [port_deviations]
report_summary [format "mend ports: %d port registers, %d clock drivers swapped, worst %.1f to %.1f ps from the mean at SS" \
  [llength $port_pins] $trimmed $worst_start [worst_of $deviations]]

hold_summary "mend"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "mend"
write_db $::env(OUTPUT_DB)
