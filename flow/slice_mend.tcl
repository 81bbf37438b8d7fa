# ============================================================================
# slice_mend.tcl : zrop_slice hold mend by threshold voltage on the routed
# database, without new routing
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

hold_summary "mend"
set_case_analysis 0 [get_ports scan_en]
corner_timing_summary "mend"
write_db $::env(OUTPUT_DB)
