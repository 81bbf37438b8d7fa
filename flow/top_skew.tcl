# ============================================================================
# top_skew.tcl : clock flavour trims on the routed top
# ============================================================================
# The routed top's remaining setup, port skew and hold misses are mended by
# clock delay alone. A cell takes another flavour of its own size (L, R or
# SL), which keeps its layout pins, so every wire stays.

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(INPUT_DB)
set_kit_rc
foreach timing_corner $::env(TIMING_CORNERS) {
  read_spef -corner $timing_corner $::env(INPUT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach timing_corner $::env(TIMING_CORNERS) {
  read_spef -corner $timing_corner $::env(INPUT_SPEF)
}
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "skew start"

set block [ord::get_db_block]

proc worst_hold {} {
  set worst 1e9
  foreach timing_corner $::env(TIMING_CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack -corner $timing_corner -min])}]
  }
  return $worst
}

proc next_slower {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master_name]} {
      set master [[ord::get_db] findMaster [string range $master_name 0 end-[string length $from]]$to]
      return [expr {$master eq "NULL" ? "" : $master}]
    }
  }
  return ""
}

# The clock gate ahead of a register, and the buffers between them; empty
# where the register's clock meets no gate through buffers alone
proc gate_of {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      return $driver
    }
    if {![string match BUF* $name]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Every buffer below a gate, and the registers' clock pins they reach
proc subtree_of {gate} {
  set buffers {}
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [list $buffers $pins]
}

proc worst_clock_slew {pins} {
  set worst 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Gated capture clocks
# ----------------------------------------------------------------------------
# For each register that misses setup at SS behind a clock gate, the buffers
# between the gate and its registers take the next slower flavour, all at
# once. The change stays where the total negative setup slack improves, the
# worst setup slack does not fall, hold stays at SKEW_HOLD_TARGET (or where
# it was) and the clock pins stay within SKEW_CLOCK_SLEW.
set gates [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $::env(SKEW_SETUP_MARGIN)] {
  set pin [get_property $path endpoint]
  if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} continue
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set gate [gate_of $inst]
  if {$gate ne ""} {
    dict set gates [$gate getName] $gate
  }
}
report_summary "skew: [dict size $gates] clock gates ahead of registers that miss setup"

set kept 0
dict for {gate_name gate} $gates {
  lassign [subtree_of $gate] buffers pins
  set corner_name [lindex $::env(TIMING_CORNERS) 0]
  set setup_before [sta::worst_slack -corner $corner_name -max]
  set tns_before [sta::total_negative_slack -corner $corner_name -max]
  set hold_before [worst_hold]
  set swapped {}
  foreach buffer $buffers {
    set slower [next_slower [[$buffer getMaster] getName]]
    if {$slower ne ""} {
      lappend swapped [list $buffer [$buffer getMaster]]
      $buffer swapMaster $slower
    }
  }
  if {[llength $swapped] == 0} continue
  set setup_after [sta::worst_slack -corner $corner_name -max]
  set tns_after [sta::total_negative_slack -corner $corner_name -max]
  set hold_after [worst_hold]
  set slew [worst_clock_slew $pins]
  if {$tns_after > $tns_before && $setup_after >= $setup_before && $hold_after >= min($hold_before, $::env(SKEW_HOLD_TARGET))
      && $slew <= $::env(SKEW_CLOCK_SLEW)} {
    report_summary [format "skew: %s, %d buffers slower, setup %.1f to %.1f ps, hold %.1f to %.1f ps, clock pins %.1f ps" \
      $gate_name [llength $swapped] $setup_before $setup_after $hold_before $hold_after $slew]
    incr kept
  } else {
    foreach entry $swapped {
      lassign $entry buffer master
      $buffer swapMaster $master
    }
    report_summary [format "skew: %s undone, setup %.1f to %.1f ps, hold %.1f to %.1f ps, clock pins %.1f ps" \
      $gate_name $setup_before $setup_after $hold_before $hold_after $slew]
  }
}
report_summary "skew: $kept clock gates' buffers to a slower flavour"

# ----------------------------------------------------------------------------
# Port registers' clock spread
# ----------------------------------------------------------------------------
# Sign-off holds every register on a port path within 50 ps of the clock's
# mean register latency at every corner, each latency midway between early
# and late (::clock_arrival, which the SDC sources). This pass measures the
# same way at the first timing corner. For a register over SKEW_PORT_SPREAD
# from the mean, the clock buffers and gates ahead of it, nearest first, take
# the next faster flavour where it is late and the next slower where it is
# early. A swap stays only where the register's own deviation falls, the
# worst over the registers that the driver clocks and over all port
# registers does not rise, setup at SS does not fall below its start (or 0),
# hold stays at SKEW_HOLD_TARGET (or where it was) and the clock pins stay
# within SKEW_CLOCK_SLEW. SKEW_PORT_SPREAD sits well under 50 ps, since the
# flow's extraction and sign-off's differ by some ps.
proc next_faster {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      set master [[ord::get_db] findMaster [string range $master_name 0 end-[string length $from]]$to]
      return [expr {$master eq "NULL" ? "" : $master}]
    }
  }
  return ""
}

# Drivers ahead of a register that may change flavour for it
set port_levels 10

# Clock pins of the clk registers on a port path (scan_en left out)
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
proc clock_mean_latency {corner_name} {
  lassign [::clock_arrival::measure clk] name latencies means
  return [expr {[dict get $means $corner_name] * 1e12}]
}

# {worst deviation, name, deviation by pin} over the port registers at one
# corner, against the clock's mean register latency
proc port_spread {pins corner_name mean} {
  sta::worst_slack_cmd max
  set latencies [dict create]
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    dict set latencies $name [expr {[dict get $found clk $corner_name] * 1e12}]
  }
  set worst 0
  set worst_name ""
  set deviations [dict create]
  dict for {name latency} $latencies {
    set deviation [expr {$latency - $mean}]
    dict set deviations $name $deviation
    if {abs($deviation) > abs($worst)} {
      set worst $deviation
      set worst_name $name
    }
  }
  return [list $worst $worst_name $deviations]
}

# The clock buffers and gates ahead of a register or a slice, nearest first,
# up to port_levels of them. A driver further up can move a register whose
# own driver has no flavour left in the needed direction (the mend's pads
# are of the slowest).
proc clock_path_drivers {pin_name} {
  set drivers {}
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return {}
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL"} {
    return {}
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  while {[llength $drivers] < $::port_levels && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} break
    lappend drivers $driver
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return $drivers
}

proc driver_clock_pins {driver} {
  set pins {}
  set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

set port_pins [port_register_pins]
set corner_name [lindex $::env(TIMING_CORNERS) 0]
set mean [clock_mean_latency $corner_name]
lassign [port_spread $port_pins $corner_name $mean] worst_start worst_name deviations
report_summary [format "skew ports: %d port registers, worst %.1f ps from the mean of %.1f ps at %s (%s)" \
  [llength $port_pins] $worst_start $mean $corner_name $worst_name]
set trimmed 0
set tried [dict create]
for {set round 0} {$round < 8} {incr round} {
  set mean [clock_mean_latency $corner_name]
  lassign [port_spread $port_pins $corner_name $mean] worst worst_name deviations
  set changed 0
  dict for {name deviation} $deviations {
    if {abs($deviation) <= $::env(SKEW_PORT_SPREAD)} continue
    set deviation [dict get [lindex [port_spread [list $name] $corner_name $mean] 2] $name]
    if {abs($deviation) <= $::env(SKEW_PORT_SPREAD)} continue
    foreach driver [clock_path_drivers $name] {
      # A driver may step on in a later round (SL to L, then L to R)
      if {[dict exists $tried "[$driver getName] [[$driver getMaster] getName] [expr {$deviation > 0}]"]} continue
      dict set tried "[$driver getName] [[$driver getMaster] getName] [expr {$deviation > 0}]" 1
      set master [$driver getMaster]
      set other [expr {$deviation > 0 ? [next_faster [$master getName]] : [next_slower [$master getName]]}]
      if {$other eq ""} continue
      set setup_before [sta::worst_slack -corner $corner_name -max]
      set hold_before [worst_hold]
      # The database escapes brackets in names, the timer's names do not
      set own_pins [lmap pin [driver_clock_pins $driver] {
        set pin [string map {\\ ""} $pin]
        expr {[dict exists $deviations $pin] ? $pin : [continue]}
      }]
      lappend own_pins $name
      set own_before [tcl::mathfunc::max 0.0 {*}[lmap pin $own_pins {expr {abs([dict get $deviations $pin])}}]]
      $driver swapMaster $other
      lassign [port_spread $port_pins $corner_name $mean] worst_after worst_after_name deviations_after
      set own_after [tcl::mathfunc::max 0.0 {*}[lmap pin $own_pins {expr {abs([dict get $deviations_after $pin])}}]]
      set setup_after [sta::worst_slack -corner $corner_name -max]
      set hold_after [worst_hold]
      set slew [worst_clock_slew [concat [list $name] [lmap pin [driver_clock_pins $driver] {
        expr {[string match */CLK $pin] ? [string map {\\ ""} $pin] : [continue]}}]]]
      if {abs([dict get $deviations_after $name]) < abs($deviation) && $own_after <= $own_before
          && abs($worst_after) <= abs($worst) && $setup_after >= min($setup_before, 0.0)
          && $hold_after >= min($hold_before, $::env(SKEW_HOLD_TARGET)) && $slew <= $::env(SKEW_CLOCK_SLEW)} {
        report_summary [format "skew ports: %s %s to %s for %s (%.1f to %.1f ps), worst %.1f to %.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
          [$driver getName] [$master getName] [$other getName] $name $deviation [dict get $deviations_after $name] \
          $worst $worst_after $setup_before $setup_after $hold_before $hold_after]
        set worst $worst_after
        set deviations $deviations_after
        set deviation [dict get $deviations_after $name]
        incr trimmed
        incr changed
        if {abs($deviation) <= $::env(SKEW_PORT_SPREAD)} break
      } else {
        $driver swapMaster $master
      }
    }
  }
  if {$changed == 0} break
}
lassign [port_spread $port_pins $corner_name [clock_mean_latency $corner_name]] worst_end worst_name
report_summary [format "skew ports: %d clock drivers swapped, worst %.1f to %.1f ps from the mean at %s (%s)" \
  $trimmed $worst_start $worst_end $corner_name $worst_name]

# ----------------------------------------------------------------------------
# Setup and hold by clock flavour
# ----------------------------------------------------------------------------
# The mend's whole route moves the clock arrivals of neighbouring registers
# apart by tens of ps, and its flavour passes change only data cells. For
# each endpoint under its target at any corner (scan_en free, so that scan
# SI pins count), the clock buffers and gates ahead of the capturing and the
# launching register, nearest first, take the next flavour that moves the
# capture edge away from the data (later for setup, earlier for hold) or the
# launch edge the other way. A swap stays only where the endpoints' total
# shortfall against the target over the corners falls, the worst slack of
# that check does not fall, the other check's worst slack stays at its
# target or where it was, no port register goes past SKEW_PORT_SPREAD (or
# its own start) and the driver's register clock pins stay within
# SKEW_CLOCK_SLEW.
proc check_shortfall {check target} {
  set worst 1e9
  set total 0.0
  foreach timing_corner $::env(TIMING_CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack -corner $timing_corner -$check])}]
    foreach path [find_timing_paths -path_delay $check -corner $timing_corner -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max $target] {
      set total [expr {$total + [get_property $path slack] - $target}]
    }
  }
  return [list $worst $total]
}

proc port_worst {} {
  set mean [clock_mean_latency $::corner_name]
  return [expr {abs([lindex [port_spread $::port_pins $::corner_name $mean] 0])}]
}

proc register_clock_slew {driver} {
  return [worst_clock_slew [lmap pin [driver_clock_pins $driver] {
    expr {[string match */CLK $pin] ? [string map {\\ ""} $pin] : [continue]}}]]
}

proc clock_flavour_pass {check} {
  set other_check [expr {$check eq "max" ? "min" : "max"}]
  set targets [dict create max $::env(SKEW_SETUP_MARGIN) min $::env(SKEW_HOLD_TARGET)]
  set target [dict get $targets $check]
  set other_target [dict get $targets $other_check]
  set title [expr {$check eq "max" ? "skew setup" : "skew hold"}]
  lassign [check_shortfall $check $target] worst_start total_start
  set other_floor [expr {min([lindex [check_shortfall $other_check $other_target] 0], $other_target)}]
  set port_limit [expr {max($::env(SKEW_PORT_SPREAD), [port_worst])}]
  set later [expr {$check eq "max" ? "capture" : "launch"}]
  set swaps 0
  set tried [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set endpoints {}
    foreach timing_corner $::env(TIMING_CORNERS) {
      foreach path [find_timing_paths -path_delay $check -corner $timing_corner -group_path_count 50 \
                      -endpoint_path_count 1 -slack_max $target] {
        set endpoint [get_property $path endpoint]
        set moves {}
        set capture [get_cells -of_objects $endpoint]
        set clock_pin [get_pins -quiet [get_full_name $capture]/clk]
        if {$clock_pin eq ""} {
          set clock_pin [get_pins -quiet [get_full_name $capture]/CLK]
        }
        if {$clock_pin eq ""} continue
        foreach driver [clock_path_drivers [get_full_name $clock_pin]] {
          lappend moves [list $driver [expr {$later eq "capture" ? "slower" : "faster"}]]
        }
        set launch [get_full_name [get_property $path startpoint]]
        if {[regexp {/(CLK|clk)$} $launch]} {
          foreach driver [clock_path_drivers $launch] {
            lappend moves [list $driver [expr {$later eq "launch" ? "slower" : "faster"}]]
          }
        }
        lappend endpoints [list [get_full_name $endpoint] $moves]
      }
    }
    set changed 0
    foreach entry $endpoints {
      lassign $entry endpoint moves
      foreach move $moves {
        lassign $move driver direction
        set master [$driver getMaster]
        set key "[$driver getName] [$master getName] $direction"
        if {[dict exists $tried $key]} continue
        dict set tried $key 1
        set other [expr {$direction eq "faster" ? [next_faster [$master getName]] : [next_slower [$master getName]]}]
        if {$other eq ""} continue
        lassign [check_shortfall $check $target] worst_before total_before
        $driver swapMaster $other
        lassign [check_shortfall $check $target] worst_after total_after
        if {$total_after > $total_before && $worst_after >= $worst_before
            && [lindex [check_shortfall $other_check $other_target] 0] >= $other_floor
            && [register_clock_slew $driver] <= $::env(SKEW_CLOCK_SLEW)
            && [port_worst] <= $port_limit} {
          report_summary [format "%s: %s %s to %s for %s, worst %.1f to %.1f ps, shortfall %.1f to %.1f ps" \
            $title [$driver getName] [$master getName] [$other getName] $endpoint $worst_before $worst_after \
            $total_before $total_after]
          incr swaps
          incr changed
          break
        }
        $driver swapMaster $master
      }
    }
    if {$changed == 0} break
  }
  lassign [check_shortfall $check $target] worst_end total_end
  report_summary [format "%s: %d clock drivers swapped, worst %.1f to %.1f ps, shortfall %.1f to %.1f ps" \
    $title $swaps $worst_start $worst_end $total_start $total_end]
}

unset_case_analysis [get_ports scan_en]
clock_flavour_pass max
clock_flavour_pass min
set_case_analysis 0 [get_ports scan_en]

unset_case_analysis [get_ports scan_en]
hold_summary "skew"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "skew"
write_db $::env(OUTPUT_DB)
report_checks -path_delay max -group_path_count 20 -format end > $::env(BUILD_DIR)/reports/$::env(STAGE)_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $::env(BUILD_DIR)/reports/$::env(STAGE)_paths.rpt
