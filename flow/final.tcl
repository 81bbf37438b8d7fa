# ============================================================================
# final.tcl : fill, final database, netlists, DEF and SPEF
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every gap in a row is filled, so that the wells and implants run on.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# Verilog keeps a module's nets and instances in one name space. The top's
# floorplan stage (flow/top_ties.tcl) gave each slice_id tie cell and its
# net the same name, and the ninth build's netlist then stopped iverilog and
# the sign-off's rtl, structure, crossings, equiv and gatesim checks
# ("already been declared"). A net that shares an instance's name takes the
# suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
report_summary "final: $renamed nets renamed that shared an instance's name"

# ----------------------------------------------------------------------------
# Database, DEF and netlists
# ----------------------------------------------------------------------------
set final $build/6_final
write_db $final.odb
write_def $final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final.v
write_verilog -include_pwr_gnd $final.pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction serves every corner, because the kit has a single rule set.
# Each corner still gets its own file under its own name.
# The SDC follows the parasitics, so that its reference register is the
# one at the mean arrival, and the SPEF is read again after its loads.
annotate_extracted $final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(TIMING_CORNERS)] && [llength $::env(TIMING_CORNERS)] > 1} {
  foreach timing_corner $::env(TIMING_CORNERS) {
    read_spef -corner $timing_corner $final.spef
  }
} else {
  read_spef $final.spef
}
foreach spef_corner $::env(SPEF_CORNERS) {
  file copy -force $final.spef ${final}_$spef_corner.spef
}
file delete $final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
corner_timing_summary "final"
set slvt_share [cell_summary "final"]
report_checks -path_delay max -group_path_count 10 -format end > $reports/$::env(STAGE)_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/$::env(STAGE)_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/$::env(STAGE)_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/$::env(STAGE)_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(STAGE)_drv.rpt
report_clock_skew -setup > $reports/$::env(STAGE)_clock.rpt
report_clock_skew -hold >> $reports/$::env(STAGE)_clock.rpt
