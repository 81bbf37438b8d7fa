# ============================================================================
# top_ties.tcl : a tie cell of its own for each constant slice input
# ============================================================================
# Synthesis maps every constant of the top to one tie cell per value
# (hilomap -singleton, flow/synth.tcl), so a slice_id pin was driven by a
# tie cell up to hundreds of um away: the eighth build's sign-off read
# 0.29 to 1.24 ns of slew at the slice_id pins against the views' 0.1 ns
# (runs/top_build8.rst), and repair_design leaves constant nets alone.
# Each slice input on a tie net gets a tie cell of the same master on a net
# of its own; the placer then puts it beside the pin. Sourced by
# flow/top_floorplan.tcl before its database is written.

proc split_slice_ties {} {
  set block [ord::get_db_block]
  set split 0
  set ties [lmap inst [$block getInsts] {
    expr {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  foreach tie $ties {
    set output ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} continue
    set master [$tie getMaster]
    set output_name [[$output getMTerm] getName]
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
      set label [regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
      set net [odb::dbNet_create $block tie_${label}]
      set cell [odb::dbInst_create $block $master tie_${label}]
      $iterm disconnect
      $iterm connect $net
      [$cell findITerm $output_name] connect $net
      incr split
    }
  }
  # A tie cell whose loads were all slice inputs is left without loads
  set removed 0
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
          incr removed
        }
        break
      }
    }
  }
  report_summary "ties: $split slice inputs on a tie cell of their own, $removed tie cells left without loads removed"
  return $split
}
