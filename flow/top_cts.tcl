# ============================================================================
# top_cts.tcl : zrop_top clock trees and post-tree repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_common.tcl

read_db $build/4_place.odb
read_sdc $::env(SDC_FUNC)
set_kit_rc
set_cell_choices
unset_case_analysis [get_ports scan_en]

# The kit estimates clock wires at 51 ohm/um, while the trunks run on M5 at 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Buffers on the clock nets
# ----------------------------------------------------------------------------
# Repair during global placement buffers the ideal clock nets like any other
# long net. Those buffers would sit above the tree as extra levels of some
# branches, so they are removed before the tree is built.
proc clock_net_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clock_net_buffers [$output getNet]]
        }
      }
    }
  }
  return $found
}

set clock_buffers {}
foreach port {clk hclk} {
  lappend clock_buffers {*}[clock_net_buffers [[$block findBTerm $port] getNet]]
}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend clock_buffers {*}[clock_net_buffers [[$gate findITerm GCLK] getNet]]
  }
}
# remove_buffers with no argument would strip every buffer of the design
if {[llength $clock_buffers] > 0} {
  remove_buffers {*}[get_cells $clock_buffers]
}
report_summary "clock tree: [llength $clock_buffers] buffers removed from the clock nets"

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------
# A clock gate is clocked its subtree's delay ahead of its registers, and its
# enable path loses that much of the cycle. A gate with a large subtree is
# therefore cloned: its registers are halved across their longer side until
# each group's bounding box measures at most TOP_CTS_GATE_SPAN um in width
# plus height, or holds fewer than 16 registers, and every group gets a copy
# of the gate at its centre, on the gate's own clock, enable and test enable
# nets. The gates' enables then arrive at copies that are clocked late, among
# their registers.
proc split_by_location {pins limit} {
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit * $::dbu || [llength $pins] < 16} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set located [lmap pin $pins {concat $pin [lrange [$pin getAvgXY] 1 2]}]
  set sorted [lmap entry [lsort -integer -index $index $located] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

proc pins_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set gate_limit $::env(TOP_CTS_GATE_SPAN)
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [split_by_location $sinks $gate_limit]
  $gate setLocation {*}[pins_centre [lindex $groups 0]]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$copy"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$copy"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[pins_centre $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
report_summary "clock tree: $clones clock gate clones for subtrees wider than $gate_limit um"

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros and clock gates on a tree of their own, and
# delays the tree of the ungated registers to match it. The insertion delay
# of a clock gate is its subtree, which is balanced well, while that of a
# slice comes from its view, which the placed views give as their unbuffered
# clock net (5.6 ns). The plane buffer SRAM and slice clock pins therefore
# leave the net for the build and join the finished tree later.
set sram_pins {}
foreach inst [instances_of $::env(TOP_SRAM)] {
  foreach pin $::env(TOP_SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
set slice_pins {}
foreach inst [instances_of $::env(SLICE)] {
  set iterm [$inst findITerm clk]
  lappend slice_pins $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -buf_list $::env(TOP_CTS_BUFFERS) \
  -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# The ungated registers are few and far apart, so some of their leaf wires
# run a few hundred um. Repeaters every 80 um keep their slew down.
repair_clock_nets -max_wire_length 80

# Nets of the ungated tree, reached from the root through buffers only. With
# sinks_only, just those that drive registers or clock gates.
proc clock_tree_nets {root sinks_only} {
  set found {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
        incr sinks
      }
    }
    if {!$sinks_only || $sinks > 0} {
      lappend found $net
    }
  }
  return $found
}

proc clock_leaf_nets {root} {
  return [clock_tree_nets $root 1]
}

proc nearest_pin_distance {net point} {
  set nearest -1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc arrival {iterm} {
  set latency [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  return [expr {[string is double -strict $latency] ? $latency : 0.0}]
}

proc driver_arrival {net} {
  if {[llength [$net getBTerms]]} {
    return 0.0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [arrival $iterm]
    }
  }
  return ""
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Register clock pins of a tree net and of the buffers below it
proc tree_registers {net} {
  set pins {}
  foreach leaf [clock_tree_nets $net 1] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Drives a pin from a tap net through repeaters TOP_CTS_HOOK_SPACING um
# apart on the way to the pin. The tap is the one whose arrival brings the
# pin nearest to the target, with each repeater taken as TOP_CTS_HOOK_DELAY
# ps at first and as measured after a late try. Buffers are then added in
# series beside the pin until it is clocked at the target.
# The driver's output pin, or the port, of a tap net with its distance to
# the point. The chain starts beside the driver: started at the net's pin
# nearest to the point, its first wire ran back along the net, and the far
# slices' first repeaters saw 310 to 380 ps of slew.
proc driver_pin_point {net point} {
  set locations {}
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend locations [list $x $y]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend locations [list $x $y]
      }
    }
  }
  if {[llength $locations] != 1} {
    return ""
  }
  lassign [lindex $locations 0] x y
  return [list [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] $x $y]
}

proc add_clock_buffer {iterm net master label location} {
  set next_net [odb::dbNet_create $::block ${label}_clk]
  $next_net setSigType CLOCK
  set buffer [odb::dbInst_create $::block $master ${label}_clkbuf]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next_net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $next_net
  return $buffer
}

proc hook_pin {iterm target arrivals master label} {
  set point [lrange [$iterm getAvgXY] 1 2]
  lassign $point pin_x pin_y
  set spacing [expr {$::env(TOP_CTS_HOOK_SPACING) * [$::block getDbUnitsPerMicron]}]
  set per_repeater $::env(TOP_CTS_HOOK_DELAY)
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set best ""
    foreach {net latency} $arrivals {
      set nearest [driver_pin_point $net $point]
      if {$nearest eq ""} {
        continue
      }
      set repeaters [expr {max(1, int(ceil([lindex $nearest 0] / $spacing)))}]
      set reached [expr {$latency + $per_repeater * $repeaters}]
      # A tap that arrives early can be padded beside the pin, a late one not
      set error [expr {$reached <= $target ? $target - $reached : 1000.0 + $reached - $target}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $latency $repeaters {*}[lrange $nearest 1 2]]
      }
    }
    lassign $best error net tap_latency repeaters tap_x tap_y
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set chain {}
    for {set index 1} {$index <= $repeaters} {incr index} {
      set fraction [expr {double($index) / $repeaters}]
      set location [list [expr {round($tap_x + $fraction * ($pin_x - $tap_x))}] \
                         [expr {round($tap_y + $fraction * ($pin_y - $tap_y))}]]
      set buffer [add_clock_buffer $iterm $net $master ${label}_${attempt}_$index $location]
      lappend chain $buffer
      set net [[$buffer findITerm Y] getNet]
    }
    estimate_parasitics -placement
    set reached [arrival $iterm]
    if {$reached <= $target + 20.0 || $attempt == 4} {
      break
    }

    # Too late: the repeaters are slower than taken, so the chain is
    # removed and built again from an earlier tap.
    set per_repeater [expr {($reached - $tap_latency) / $repeaters}]
    $iterm disconnect
    foreach buffer [lreverse $chain] {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  set stages $repeaters
  while {[arrival $iterm] < $target - 10.0 && $stages < $repeaters + 8} {
    incr stages
    set buffer [add_clock_buffer $iterm $net $master ${label}_$stages $point]
    set net [[$buffer findITerm Y] getNet]
    estimate_parasitics -placement
  }
  return $stages
}

# Tree nets with the arrival at their driver
proc tree_arrivals {root} {
  set found {}
  foreach net [clock_tree_nets $root 0] {
    set latency [driver_arrival $net]
    if {$latency ne ""} {
      lappend found $net $latency
    }
  }
  return $found
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hook_master [[ord::get_db] findMaster $::env(TOP_CTS_SLICE_BUFFER)]

# ----------------------------------------------------------------------------
# Wide leaf nets
# ----------------------------------------------------------------------------
# The sixth run's sign-off read 105 register clock pins over 60 ps of slew
# at TT (117.9 ps worst): leaf nets of the ungated tree with up to 35
# registers over 35 to 50 um, and five nets driven by the clock net repair's
# wire buffers with 2 to 19 loads over up to 75 um (runs/closure_build6.rst,
# section 6). Each net on which a register or clock gate clock pin reads
# over TOP_CTS_LEAF_SLEW ps at the slow corner (placement estimate) has its
# loads halved across their longer side until each group spans at most
# TOP_CTS_LEAF_SPAN um in width plus height and holds at most
# TOP_CTS_LEAF_FANOUT loads. The driver moves to the first group's centre,
# and each other group gets a copy of the driver, on the driver's input net,
# at its centre, so that the number of stages stays as it was.
proc split_leaf_loads {pins limit fanout} {
  if {[llength $pins] < 2} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit * $::dbu && [llength $pins] <= $fanout} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set located [lmap pin $pins {concat $pin [lrange [$pin getAvgXY] 1 2]}]
  set sorted [lmap entry [lsort -integer -index $index $located] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_leaf_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $fanout] \
                 [split_leaf_loads [lrange $sorted $half end] $limit $fanout]]
}

proc slow_clock_pin_nets {limit} {
  set nets [dict create]
  set pins 0
  set worst 0.0
  foreach pattern {SDF* DFF* ICG*} {
    set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
    if {[llength $cells] == 0} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cells -filter "name == CLK"] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        continue
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr pins
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return [list $pins $worst [dict keys $nets]]
}

set leaf_limit $::env(TOP_CTS_LEAF_SLEW)
set split_drivers 0
set split_copies 0
for {set round 0} {$round < 3} {incr round} {
  lassign [slow_clock_pin_nets $leaf_limit] slow_pins worst slow_nets
  report_summary [format "clock tree: leaf split round %d, %d clock pins over %s ps at SS (worst %.1f ps) on %d nets" \
    $round $slow_pins $leaf_limit $worst [llength $slow_nets]]
  if {[llength $slow_nets] == 0} {
    break
  }
  set changed 0
  foreach name $slow_nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || ![string match BUF* [[$driver getMaster] getName]]} {
      report_summary "clock tree: slow leaf net $name left as it is (its driver is no buffer)"
      continue
    }
    set groups [split_leaf_loads $loads $::env(TOP_CTS_LEAF_SPAN) $::env(TOP_CTS_LEAF_FANOUT)]
    set input_net [[$driver findITerm A] getNet]
    $driver setLocation {*}[pins_centre [lindex $groups 0]]
    incr split_drivers
    set copy 0
    foreach group [lrange $groups 1 end] {
      incr copy
      set label [$driver getName]_leaf${round}_$copy
      set clone [odb::dbInst_create $block [$driver getMaster] $label]
      set clone_net [odb::dbNet_create $block ${label}_clk]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $input_net
      [$clone findITerm Y] connect $clone_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation {*}[pins_centre $group]
      $clone setPlacementStatus PLACED
      incr split_copies
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}
report_summary "clock tree: $split_drivers slow leaf drivers moved, $split_copies driver copies added"

# ----------------------------------------------------------------------------
# Delay of the ungated registers
# ----------------------------------------------------------------------------
# The delay buffers that the tree builder puts ahead of the ungated
# registers overshoot by up to 450 ps here. Each delay buffer whose
# registers would all still be clocked no earlier than the median of the
# gated registers without it is removed, one buffer of a register group a
# round, until none is left to remove.
set clk_root [[$block findBTerm clk] getNet]
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated {*}[lmap pin [tree_registers [[$inst findITerm GCLK] getNet]] {arrival $pin}]
  }
}
set gated_median [median $gated]
set removed 0
for {set round 0} {$round < 20} {incr round} {
  set chosen {}
  set covered [dict create]
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set registers [tree_registers [[$inst findITerm Y] getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set key [lindex [lsort [lmap pin $registers {$pin getId}]] 0]
    if {[dict exists $covered $key]} {
      continue
    }
    set delay [expr {[arrival [$inst findITerm Y]] - [arrival [$inst findITerm A]]}]
    set earliest [tcl::mathfunc::min {*}[lmap pin $registers {arrival $pin}]]
    if {$earliest - $delay >= $gated_median - 10.0} {
      dict set covered $key 1
      lappend chosen [$inst getName]
    }
  }
  if {[llength $chosen] == 0} {
    break
  }
  remove_buffers {*}[get_cells $chosen]
  incr removed [llength $chosen]
  estimate_parasitics -placement
}
report_summary [format "clock tree: gated registers at median %.1f ps, %d delay buffers removed ahead of the ungated registers" \
  $gated_median $removed]

# ----------------------------------------------------------------------------
# Late clock gates
# ----------------------------------------------------------------------------
# The tree builder clusters clock gates coarsely and can hang a group of
# them far from its node behind a chain of wire buffers. Clock gates whose
# registers are clocked on average more than TOP_CTS_LATE_GATE ps after the
# median are taken off their net, one group for each net, and driven by a
# buffer of their own at the group's centre. That buffer is hooked onto the
# tree as the SRAM pins are below, at the median less the group's measured
# delay to its registers. Taps are the tree's nets with at most a quarter of
# the clock's registers below them, so that no hook's first wire loads the
# trunk ahead of the root. The buffers that then drive nothing are removed.
proc register_median {root} {
  set latencies [lmap pin [tree_registers $root] {arrival $pin}]
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend latencies {*}[lmap pin [tree_registers [[$inst findITerm GCLK] getNet]] {arrival $pin}]
    }
  }
  return [median $latencies]
}

proc registers_below {net} {
  set count [llength [tree_registers $net]]
  foreach leaf [clock_tree_nets $net 1] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr count [llength [tree_registers [[[$iterm getInst] findITerm GCLK] getNet]]]
      }
    }
  }
  return $count
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc remove_dead_chain {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}

# Tap nets with their arrival: the tree's nets with at most a quarter of the
# clock's registers below them, counted once on the tree as built (nets
# added since then, the hooks' own, have few)
proc late_taps {root} {
  set taps {}
  foreach {net latency} [tree_arrivals $root] {
    set name [$net getName]
    if {![dict exists $::registers_below_count $name] || [dict get $::registers_below_count $name] <= $::all_registers / 4} {
      lappend taps $net $latency
    }
  }
  return $taps
}

set clk_root [[$block findBTerm clk] getNet]
set median [register_median $clk_root]
set all_registers [registers_below $clk_root]
set registers_below_count [dict create]
foreach net [clock_tree_nets $clk_root 0] {
  dict set registers_below_count [$net getName] [registers_below $net]
}
set late_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [tree_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $registers] == 0} {
    continue
  }
  set late [expr {[mean [lmap pin $registers {arrival $pin}]] - $median}]
  if {$late > $::env(TOP_CTS_LATE_GATE)} {
    set clock_pin [$inst findITerm CLK]
    dict lappend late_groups [[$clock_pin getNet] getName] $clock_pin
    report_summary [format "clock tree: late gate %s, registers %.1f ps after the median of %.1f ps" \
      [$inst getName] $late $median]
  }
}
set late_index 0
set dead 0
dict for {net_name clock_pins} $late_groups {
  incr late_index
  set old_net [$block findNet $net_name]
  set label late_gates_$late_index
  set group_net [odb::dbNet_create $block ${label}_clk]
  $group_net setSigType CLOCK
  set group_buffer [odb::dbInst_create $block $hook_master ${label}_clkbuf]
  $group_buffer setLocation {*}[pins_centre $clock_pins]
  $group_buffer setPlacementStatus PLACED
  [$group_buffer findITerm Y] connect $group_net
  [$group_buffer findITerm A] connect $old_net
  set registers {}
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $group_net
    lappend registers {*}[tree_registers [[[$iterm getInst] findITerm GCLK] getNet]]
  }
  estimate_parasitics -placement
  set group_input [$group_buffer findITerm A]
  set own_delay [expr {[mean [lmap pin $registers {arrival $pin}]] - [arrival $group_input]}]
  $group_input disconnect
  incr dead [remove_dead_chain $old_net]
  estimate_parasitics -placement
  set taps [late_taps $clk_root]
  set stages [hook_pin $group_input [expr {$median - $own_delay}] $taps $hook_master $label]
  set offset [expr {[mean [lmap pin $registers {arrival $pin}]] - [register_median $clk_root]}]
  report_summary [format "clock tree: %d late gates on %s hooked through %d buffers, registers now %.1f ps from the median (own delay %.1f ps)" \
    [llength $clock_pins] $net_name $stages $offset $own_delay]
}
report_summary "clock tree: [dict size $late_groups] late gate groups, $dead buffers removed that drove nothing"

# Late leaves of the ungated tree, the same way: the driver of each leaf net
# whose registers are clocked on average more than TOP_CTS_LATE_LEAF ps
# after the median is hooked afresh at the median less its own delay
set late_leaves {}
foreach net [clock_leaf_nets $clk_root] {
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || [llength $registers] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set late [expr {[mean [lmap pin $registers {arrival $pin}]] - $median}]
  if {$late > $::env(TOP_CTS_LATE_LEAF)} {
    lappend late_leaves [list $driver $registers $late]
  }
}
set dead 0
foreach entry $late_leaves {
  lassign $entry driver registers late
  set leaf_input [$driver findITerm A]
  set old_net [$leaf_input getNet]
  set own_delay [expr {[mean [lmap pin $registers {arrival $pin}]] - [arrival $leaf_input]}]
  $leaf_input disconnect
  incr dead [remove_dead_chain $old_net]
  estimate_parasitics -placement
  set taps [late_taps $clk_root]
  regsub -all {[^A-Za-z0-9_]} [$driver getName] _ label
  set stages [hook_pin $leaf_input [expr {$median - $own_delay}] $taps $hook_master late_leaf_$label]
  set offset [expr {[mean [lmap pin $registers {arrival $pin}]] - $median}]
  report_summary [format "clock tree: late leaf %s (%d registers) from %.1f to %.1f ps after the median through %d buffers" \
    [$driver getName] [llength $registers] $late $offset $stages]
}
report_summary "clock tree: [llength $late_leaves] late leaves hooked afresh, $dead buffers removed that drove nothing"

# ----------------------------------------------------------------------------
# Sinks at the mean latency
# ----------------------------------------------------------------------------
# Each SRAM clock pin is driven from the tree at the median register
# latency, through repeaters from the tap net that brings it nearest to the
# median, as the slices' clock pins are below. Joining the nearest ungated
# leaf within the window, as before, left the plane buffer's rclk 400 ps
# after the median, because the few ungated leaves lie far from the SRAMs.
set latencies [lmap pin [tree_registers $clk_root] {arrival $pin}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend latencies {*}[lmap pin [tree_registers [[$inst findITerm GCLK] getNet]] {arrival $pin}]
  }
}
set median [median $latencies]
set sram_arrivals [tree_arrivals $clk_root]
foreach {iterm root} $sram_pins {
  set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  regsub -all {[^A-Za-z0-9_]} $name _ label
  set stages [hook_pin $iterm $median $sram_arrivals $hook_master $label]
  report_summary [format "clock tree: %s/%s at %.1f ps through %d buffers, median %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [arrival $iterm] $stages $median]
}

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# A slice's registers are clocked its insertion delay after its clk pin, so
# the pin is due that much before the median register latency of the top.
# The insertion delay is the mean of the minimum and maximum clock tree path
# of the slow view. Views of a placed slice are timed with an ideal clock
# inside, so they are balanced with an insertion delay of 0
# (TOP_CTS_SLICE_INSERTION).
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

if {$::env(TOP_CTS_SLICE_INSERTION) eq "view"} {
  lassign [clock_tree_path $::env(TOP_SLICE_LIB)] path_min path_max
  set insertion [expr {($path_min + $path_max) / 2.0}]
  report_summary [format "clock tree: slice clock tree path %.1f to %.1f ps in %s" \
    $path_min $path_max $::env(TOP_SLICE_LIB)]
} else {
  set insertion $::env(TOP_CTS_SLICE_INSERTION)
}

# The slices' trunk runs from a buffer at the clk port north in the spine to
# one tap between the pairs, as far from the near pair's clk pins as from
# the far pair's, and equal branches reach the four pins from the tap. Its
# repeaters stand TOP_CTS_TRUNK_SPACING um apart. Its nets get a double
# width and spacing rule and are routed on TOP_CLOCK_LAYERS, as the
# estimate assumes. The top's own tree hangs from the port buffer too,
# behind delay buffers until its median register latency less the slice
# insertion delay reaches the slice pins. A tree built from the tap
# (clock_tree_synthesis -clk_nets) left most registers on the tap net
# behind the clock net repair's wire buffers, 460 ps late.
set trunk_nets {}
proc chain_to_point {net from to master label first_at_start} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set spacing [expr {$::env(TOP_CTS_TRUNK_SPACING) * [$::block getDbUnitsPerMicron]}]
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set repeaters [expr {max(1, int(ceil($distance / $spacing)))}]
  set first [expr {$first_at_start ? 0 : 1}]
  for {set index $first} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / $repeaters}]
    set location [list [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
                       [expr {round($from_y + $fraction * ($to_y - $from_y))}]]
    lappend ::trunk_nets $net
    set next_net [odb::dbNet_create $::block ${label}_${index}_clk]
    $next_net setSigType CLOCK
    set buffer [odb::dbInst_create $::block $master ${label}_${index}_clkbuf]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next_net
    set net $next_net
  }
  return $net
}

proc move_loads_behind {net master label location} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set next_net [odb::dbNet_create $::block ${label}_clk]
  $next_net setSigType CLOCK
  set buffer [odb::dbInst_create $::block $master ${label}_clkbuf]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $next_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next_net
  return $next_net
}

set die [$block getDieArea]
set port_point [lrange [[$block findBTerm clk] getFirstPinLocation] 1 2]
set slice_ys [lmap iterm $slice_pins {lindex [$iterm getAvgXY] 2}]
set tap_point [list [expr {([$die xMin] + [$die xMax]) / 2}] \
  [expr {round([tcl::mathfunc::max {*}$slice_ys] + [tcl::mathfunc::min {*}$slice_ys]) / 2}]]
set port_net [move_loads_behind $clk_root $hook_master clk_port $port_point]
set tree_net [move_loads_behind $port_net $hook_master clk_tree_delay_0 $port_point]
set tap_net [chain_to_point $port_net $port_point $tap_point $hook_master clk_trunk 0]
report_summary [format "clock tree: trunk of %d repeaters to the tap at (%.1f, %.1f) um" \
  [llength $trunk_nets] [expr {[lindex $tap_point 0] / double($dbu)}] [expr {[lindex $tap_point 1] / double($dbu)}]]

# Branches from the tap to the slice clk pins
set chain_ends [dict create]
foreach iterm $slice_pins {
  set name [[$iterm getInst] getName]
  set branch_end [chain_to_point $tap_net $tap_point [lrange [$iterm getAvgXY] 1 2] \
    $hook_master ${name}_branch 0]
  $iterm connect $branch_end
  dict set chain_ends $name $branch_end
}
estimate_parasitics -placement

# Delay buffers ahead of the top's tree while the slices are late, pads at
# the slice pins while they are early by more than half a pad (24 ps), so
# that the four pins stay together
set delays 1
while {1} {
  set median [register_median $clk_root]
  set slice_target [expr {$median - $insertion}]
  set latest [tcl::mathfunc::max {*}[lmap iterm $slice_pins {arrival $iterm}]]
  if {$latest <= $slice_target + 10.0 || $delays >= $::env(TOP_CTS_ROOT_DELAYS)} {
    break
  }
  set tree_net [move_loads_behind $tree_net $hook_master clk_tree_delay_$delays $port_point]
  incr delays
  estimate_parasitics -placement
}

foreach iterm $slice_pins {
  set name [[$iterm getInst] getName]
  set net [dict get $chain_ends $name]
  set point [lrange [$iterm getAvgXY] 1 2]
  set padding 0
  while {[arrival $iterm] < $slice_target - 12.0 && $padding < 16} {
    incr padding
    set buffer [add_clock_buffer $iterm $net $hook_master ${name}_pad_$padding $point]
    set net [[$buffer findITerm Y] getNet]
    estimate_parasitics -placement
  }
  report_summary [format "clock tree: %s/clk at %.1f ps with %d pads, target %.1f ps (median %.1f, insertion %.1f)" \
    $name [arrival $iterm] $padding $slice_target $median $insertion]
}
report_summary [format "clock tree: %d delay buffers ahead of the top's tree" $delays]

# Double spacing on the trunk and its branches, at the layers' own width.
# ASAP7's M5 to M7 allow only the widths of their LEF58_WIDTHTABLE (M5 0.024,
# 0.12, ...; M6 and M7 0.032, 0.16, ...), so a double width (0.048, 0.064)
# is off the table, and with it the fifth build's detailed route held 18
# 'Rect Only' markers on M5 through 33 iterations (runs/closure_build5.rst).
create_ndr -name clock_trunk -spacing {M5:M7 *2}
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
report_summary "clock tree: [llength [lsort -unique $trunk_nets]] trunk nets on the double spacing rule"

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# The port budgets follow the tree: with the tree built, the SDC refers them
# to the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

legalise "clock tree"
estimate_parasitics -placement
corner_timing_summary "clock tree"

# Latency of each slice's clock pin, and of the top's registers
set handle [open $reports/5_cts_clock.rpt w]
foreach slice [instances_of $::env(SLICE)] {
  set pin [get_pins [$slice getName]/clk]
  puts $handle [format "%-10s clk pin arrival %7.1f ps early, %7.1f ps late" [$slice getName] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach clock {clk hclk} {
  set values [lsort -real [lmap pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] \
    -filter "name == CLK"] {get_property $pin arrival_max_rise}]]
  report_summary [format "clock tree: %s register latency %.1f to %.1f ps, median %.1f ps, %d registers" \
    $clock [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]] [llength $values]]
  puts $handle [format "%-10s registers %5d, latency %7.1f to %7.1f ps, median %7.1f ps" $clock [llength $values] \
    [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
}
close $handle
report_clock_latency -include_internal_latency >> $reports/5_cts_clock.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup in functional mode, hold with scan_en free so that the shift paths
# are repaired too
repair_design
legalise "repair_design"
estimate_parasitics -placement
hold_summary "clock tree"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
legalise "repair_timing"
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
hold_summary "clock tree repaired"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "clock tree repaired"
set slvt_share [cell_summary "clock tree repaired"]
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/5_cts_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/5_cts_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/5_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_drv.rpt

write_db $build/5_cts.odb
