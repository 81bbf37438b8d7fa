# ============================================================================
# check_scan_func.tcl : scan ports reach and leave scan pins only
# ============================================================================
# openroad -exit -no_init scripts/check_scan_func.tcl with CHECK_DB (a final
# database), CHECK_LEVEL (slice or top) and SLICE (the slice's cell name) in
# the environment.
#
# The top's func SDC makes the setup checks of chains 0 to 7 false, on the
# ground that in func mode (scan_en at 0) scan_in reaches only scan flops'
# SI pins and scan_out leaves only a scan flop's output. This check shows the
# structure behind that ground on the laid-out netlists:
#   top:   scan_in[0..7] reach, through buffers and inverters only, only the
#          slices' scan_in pins; scan_out[0..7] are driven, the same way, only
#          by the slices' scan_out pins.
#   slice: every scan_in port reaches, through buffers and inverters only,
#          only SI pins of scan flops (SDF*), and every scan_out port is
#          driven by a scan flop's output.
# An SDF cell with SE at 0 passes D and ignores SI (its Liberty function), so
# with both levels passing, no func path starts at scan_in or ends at
# scan_out through anything but the chains. Anything else found (a logic
# gate, a plain pin, an open net) fails the check.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level $::env(CHECK_LEVEL)
set slice $::env(SLICE)
set failures 0

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Sinks of a net through repeaters: a list of INSTANCE/PIN names, or an
# entry "open" for a repeater whose output is unconnected
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set out [output_iterm $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        lappend found "[$inst getName] open"
      } else {
        lappend found {*}[sinks [$out getNet]]
      }
    } else {
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
    }
  }
  return $found
}

# Driver of a net through repeaters: INSTANCE PIN MASTER, or "open"
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set in [input_iterm $inst]
      if {$in eq "NULL" || [$in getNet] eq "NULL"} {
        return open
      }
      return [driver [$in getNet]]
    }
    return [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
  }
  return open
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return NULL
  }
  return [$bterm getNet]
}

proc judge {ok what detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-24s %s" $what $detail]
  } else {
    puts [format "FAIL  %-24s %s" $what $detail]
    incr failures
  }
}

if {$level eq "top"} {
  set chains {0 1 2 3 4 5 6 7}
  set in_pin_ok [list {master pin} {expr {$master eq $::slice && [string match scan_in* $pin]}}]
  set out_pin_ok [list {master pin} {expr {$master eq $::slice && [string match scan_out* $pin]}}]
} elseif {$level eq "slice"} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend chains $chain
    }
  }
  if {[llength $chains] == 0 && [$block findBTerm scan_in] ne "NULL"} {
    set chains {""}
  }
  set in_pin_ok [list {master pin} {expr {[string match SDF* $master] && $pin eq "SI"}}]
  set out_pin_ok [list {master pin} {expr {[string match SDF* $master] && $pin in {Q QN}}}]
} else {
  puts "FAIL  level                    CHECK_LEVEL is '$level', not slice or top"
  exit 1
}
if {[llength $chains] == 0} {
  puts "FAIL  ports                    no scan_in port found"
  exit 1
}

foreach chain $chains {
  set suffix [expr {$chain eq "" ? "" : "\[$chain\]"}]
  foreach {port kind} [list scan_in$suffix in scan_out$suffix out] {
    set net [port_net $port]
    if {$net eq "NULL"} {
      judge 0 $port "no port or no net"
      continue
    }
    if {$kind eq "in"} {
      set ends [sinks $net]
      set bad {}
      foreach end $ends {
        lassign $end inst pin master
        if {$pin eq "open" || ![apply $in_pin_ok $master $pin]} {
          lappend bad [join $end /]
        }
      }
      judge [expr {[llength $ends] > 0 && [llength $bad] == 0}] $port \
        "[llength $ends] sinks[expr {[llength $bad] ? ", not scan pins: [lrange $bad 0 4]" : ", all scan pins"}]"
    } else {
      set end [driver $net]
      if {$end eq "open"} {
        judge 0 $port "no driver"
      } else {
        lassign $end inst pin master
        judge [apply $out_pin_ok $master $pin] $port "driven by $inst/$pin ($master)"
      }
    }
  }
}

if {$failures} {
  puts "SCAN FUNC CHECK FAILED: $failures items"
  exit 1
}
puts "SCAN FUNC CHECK PASSED"
