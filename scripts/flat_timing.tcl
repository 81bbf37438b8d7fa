# ============================================================================
# flat_timing.tcl : flat timing of the top with its four slices
# ============================================================================
# Run in sta with TOP_NETLIST, SLICE_NETLIST, TOP_SPEF, SLICE_SPEF, SDC,
# MODE, CORNER (SS or FF), LIBS (cell and SRAM Liberty of that corner) and
# REPORT (make flat-timing).

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC MODE CORNER LIBS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT TIMING FAILED: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) \
                $::env(SLICE_SPEF) $::env(SDC) $::env(LIBS)] {
  if {![file readable $path]} {
    puts "FLAT TIMING FAILED: cannot read $path"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Both levels are read as netlists, so the slices are timed through their
# own cells and wires rather than through their Liberty views.
#
# The kit's clock gates (ICG*) put the condition ENA + !ENA * SE on their
# falling CLK to GCLK arc. With scan_en at 1 it holds, and the timer then
# drops the unconditional arc, the only one that passes a rising edge, so no
# gated register is clocked in shift. The libraries are read from copies
# without that condition.
set liberty_copies [file rootname $::env(REPORT)]_liberty
file mkdir $liberty_copies
foreach lib $::env(LIBS) {
  if {[file extension $lib] eq ".lib"} {
    set file [open $lib]
    set text [read $file]
    close $file
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] > 0} {
      set lib $liberty_copies/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
  }
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design zrop_top

# The slices by their cell, not their name: the top's clock trunk buffers
# are named after the slice they drive (u_slice2_trunk_1_clkbuf).
set slices [get_cells -quiet -filter "ref_name == zrop_slice" *]
if {[llength $slices] != 4} {
  puts "FLAT TIMING FAILED: expected 4 slice instances, found [llength $slices]"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints and clocks
# ----------------------------------------------------------------------------
set ::clock_tree_built 1

# The SDC is read from a copy in which the port budgets' mean clock arrival
# (::clock_arrival, sourced by the SDC) counts only the top's own registers,
# as at the top's sign-off, which skips the slice and SRAM macros. With the
# slices' registers counted the budgets would refer to a clock about 30 ps
# later.
set slice_names [lmap slice $slices {get_full_name $slice}]
set macro_cells {fakeregfile_64x64 fakeram_256x128}
set top_latency_calls 0

proc top_register_latencies {skip} {
  incr ::top_latency_calls
  set kept {}
  dict for {clock pins} [::clock_arrival::all_latencies [concat $skip $::macro_cells]] {
    dict for {pin corners} $pins {
      set inside 0
      for {set owner [[$pin instance] parent]} {$owner ne "NULL"} {set owner [$owner parent]} {
        if {[sta::get_full_name $owner] in $::slice_names} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict set kept $clock $pin $corners
      }
    }
    if {![dict exists $kept $clock]} {
      error "no register of $clock is left outside the slices"
    }
  }
  return $kept
}

set arrival_source {source /opt/signoff/sdc.tcl}
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set at [lsearch -all -exact [lmap line $lines {string trim $line}] $arrival_source]
if {[llength $at] != 1} {
  puts "FLAT TIMING FAILED: $::env(SDC) sources /opt/signoff/sdc.tcl [llength $at] times, expected once"
  exit 1
}
set lines [linsert $lines [expr {$at + 1}] \
  {rename ::clock_arrival::latencies ::clock_arrival::all_latencies} \
  {proc ::clock_arrival::latencies {{skip {}}} {::top_register_latencies $skip}}]

set top_sdc [file rootname $::env(REPORT)].sdc
set file [open $top_sdc w]
puts -nonewline $file [join $lines \n]
close $file

if {[catch {read_sdc $top_sdc} message]} {
  puts "FLAT TIMING FAILED: $top_sdc: $message"
  exit 1
}
if {$top_latency_calls == 0} {
  puts "FLAT TIMING FAILED: $top_sdc took no clock arrival from the top's registers"
  exit 1
}
set_propagated_clock [all_clocks]

# The top's constraints derate only its own SRAM. The slices' SRAMs have a
# typical view only too, so they take the 10% of the slice's constraints in
# both modes.
set slice_srams [get_lib_cells -quiet */fakeram_256x128]
if {[llength $slice_srams] == 0} {
  puts "FLAT TIMING FAILED: no fakeram_256x128 library cell"
  exit 1
}
set_timing_derate -early 0.90 -cell_delay $slice_srams
set_timing_derate -late 1.10 -cell_delay $slice_srams

# ----------------------------------------------------------------------------
# Clocked registers
# ----------------------------------------------------------------------------
# A register whose clock the mode's constants stop has no checks and would
# drop out of the results unseen. Every register of both levels must see a
# clock at each edge on which it launches or captures.
proc active_edges {vertex} {
  set found {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      foreach arc [$edge timing_arcs] {
        lappend found [$arc from_edge_name]
      }
    }
  }
  $edges finish
  return [lsort -unique $found]
}

sta::worst_slack_cmd max
set registers [dict create top 0 slices 0]
set clocked [dict create top 0 slices 0]
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set level top
  for {set owner [[$pin instance] parent]} {$owner ne "NULL"} {set owner [$owner parent]} {
    if {[sta::get_full_name $owner] in $slice_names} {
      set level slices
      break
    }
  }
  dict incr registers $level

  set vertex [lindex [$pin vertices] 0]
  set edges [active_edges $vertex]
  set missing [expr {[llength $edges] == 0}]
  foreach edge $edges {
    if {[dict size [::clock_arrival::edges $vertex $edge max]] == 0} {
      set missing 1
    }
  }
  if {$missing} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict incr clocked $level
  }
}

set clocked_line [format "registers clocked: top %d of %d, slices %d of %d" \
  [dict get $clocked top] [dict get $registers top] \
  [dict get $clocked slices] [dict get $registers slices]]
puts "FLAT TIMING $clocked_line"
if {[dict get $registers slices] == 0 || [llength $unclocked] > 0} {
  set report [open $::env(REPORT) w]
  puts $report $clocked_line
  foreach name [lsort $unclocked] {
    puts $report "no clock  $name"
  }
  close $report
  puts "FLAT TIMING FAILED: [llength $unclocked] registers without a clock in $::env(MODE) mode, listed in $::env(REPORT)"
  exit 1
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [open $::env(REPORT) w]
# The commands return seconds; the figures are printed in ps
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts $report [format "mode %s  corner %s  setup WNS %.1f ps  TNS %.1f ps  hold WNS %.1f ps" \
  $::env(MODE) $::env(CORNER) $setup_slack $setup_tns $hold_slack]
puts $report $clocked_line
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  puts $report [format "%-5s port budgets refer to %s" $clock $pin]
}
close $report

report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(REPORT)

# ----------------------------------------------------------------------------
# Slice port paths
# ----------------------------------------------------------------------------
# The worst path through the inputs and through the outputs of each slice
# instance, at setup and at hold, so that one set of slice port budgets can
# be seen to hold in all four. clk is left out because it carries the clock.
proc worst_through {pins delay} {
  set paths [find_timing_paths -through $pins -path_delay $delay -sort_by_slack \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(REPORT) a]
puts $report "\nSlice port paths (worst through each instance's pins)"
foreach slice [lsort [lmap cell $slices {get_full_name $cell}]] {
  set line [format "FLAT TIMING PORTS %-8s" $slice]
  foreach direction {input output} label {in out} {
    set pins [get_pins -quiet -of_objects [get_cells $slice] -filter "direction == $direction"]
    set pins [lmap pin $pins {expr {[get_property $pin name] eq "clk" ? [continue] : $pin}}]
    foreach delay {max min} check {setup hold} {
      set worst [worst_through $pins $delay]
      if {$worst eq {}} {
        append line [format "  %s %s %9s" $label $check "none"]
        puts $report [format "%-8s %-3s %-5s  no constrained path" $slice $label $check]
        continue
      }
      lassign $worst slack start end
      append line [format "  %s %s %7.1f ps" $label $check $slack]
      puts $report [format "%-8s %-3s %-5s %8.1f ps  %s -> %s" $slice $label $check $slack $start $end]
    }
  }
  puts $line
}
close $report

set unannotated [report_parasitic_annotation]
puts [format "FLAT TIMING mode %s corner %s setup %.1f ps hold %.1f ps" \
  $::env(MODE) $::env(CORNER) $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  puts "FLAT TIMING FAILED: negative slack"
  exit 1
}
puts "FLAT TIMING PASSED"
exit 0
