.. ===========================================================================
.. closure_build4.rst : fourth build of both levels from an empty build
.. ===========================================================================

=================================================
Run record: fourth build of both levels
=================================================

1 Changes against the third build
=================================

The third build (runs/closure_build.rst) left the slice with overloaded
level-one clock nets, hold -64.0 ps at FF and port skew 94.7 ps, both ECO
stages out of the chain, and the top with -460 ps on the func setup checks
of scan chains 0 to 7 and 55 hold endpoints that repair could not legalise.
The fourth build ran every stage of both levels from an empty build folder,
at the flow commits named in sections 2 and 3, with these changes.

- The global route stage's port register pass (flow/slice_global_route.tcl)
  moves a late register up to its leaf buffer's input net only while that
  net keeps fewer than SLICE_ROUTE_PORT_FANOUT (12) sinks and the leaf
  buffer keeps more than two loads, so no leaf buffer is left empty.
- The route stage (flow/route.tcl) routes globally again only where
  unloaded buffers were removed.
- Both ECO stages redraw the nets of every cell within 0.5 um of a new or
  resized cell in its row, and on DRT-1231 remove the wires of the named
  pin's cell and route once more. Both are back in the default chain.
- The top's fences are released before the global route stage's repairs
  (release_regions in flow/top_common.tcl), so that hold buffers find rows
  in the spine between the slices.
- The func setup checks of scan chains 0 to 7 are false, with the reason in
  constraints/zrop_top_func.sdc. Their ground, that the ports reach and
  leave scan pins only, is checked on the final databases by
  ``make check-scan-func`` (scripts/check_scan_func.tcl). On a copy of the
  slice's placed database with one NAND2 input tied to scan_in[0] it
  failed as it should::

     FAIL  scan_in[0]               2 sinks, not scan pins: _2282_/A/NAND2x2_ASAP7_75t_L
     SCAN FUNC CHECK FAILED: 1 items

- The slice's abstract LEF keeps routing and cut layers only
  (flow/abstract.tcl), so the clock tree view and the routed view are one
  LEF, and the top is placed against the clock tree views while the slice
  routes. The top's tree stage stops if the two LEFs differ.
- scripts/check_floorplan.tcl now runs at the top (make check-floorplan-top):
  its block item stopped on a method of odb's box before.

2 Slice figures
===============

The slice ran at the flow of commit 127927b from an empty build folder.
Figures from build/zrop_slice/reports/\*.summary of this build. Times in ps,
setup at SS and hold at FF; before detailed routing on estimated
parasitics, after it on the stage's own extraction.

===============================  ==========  =========  ==========  ===========
Stage                            Setup WNS   Setup TNS  Hold (FF)   Hold TNS
===============================  ==========  =========  ==========  ===========
clock tree, repaired             0.0         0.0        11.9        0.0
global route, repaired           0.0         0.0        -11.8       -11.8
detailed route                   0.0         0.0        -46.8       -2,473.9
===============================  ==========  =========  ==========  ===========

The bounded port register pass gave::

   global route: 3703 port registers at 428.2 to 513.4 ps, mean 457.8 ps, 254 buffers
   added, 8 registers moved up, 192 moves refused by the fanout bounds

against 140 registers moved up in the third build. Setup now holds at SS
after detailed routing (-17.2 ps in the third build), and hold at FF misses
by 46.8 ps on 118 endpoints (-64.0 ps on 338). The late port registers stay
up to 55.6 ps after the mean, because the pass may no longer lift them.

The route stage still found 51 buffers without loads and routed globally
again. The detailed route then took 8,575 s (64 minutes in the third build)
through 18,124, 2,330, 1,518, 57, 7, 7 and 0 violations; its cause was not
found in this session.

3 Slice ECO
===========

The ECO stage (flow/slice_eco.tcl, commit 127927b) repaired hold on the
routed database and redrew the nets of the new cells and of their
neighbours in the same row::

   eco: 395 new cells, 0 resized, 775 nets touched
   eco: 829 nets of neighbouring cells drawn again
   eco: 827 wires removed

Its detailed route went through 3,143 and 356 violations and then stopped
in its third iteration, 4,395 s after the stage began::

   [ERROR DRT-1231] Pin u_fifo/head_carry_bits\[52\]$_DFF_P_/SI does not have access point
   Error: slice_eco.tcl, 178 DRT-1231

The retry of commit 071db52 never ran, because the Tcl error carries only
the code and the script looked for the pin's name in it. The ECO stages now
read the pin from the stage's log, retry up to three times, and also redraw
the nets of cells in the rows above and below a new cell (commit after
this build; not yet run). The final stage of this build takes the routed
database (SLICE_ECO=0), so the slice's hold misses of section 2 stand.

4 Top on the clock tree views (trial)
=====================================

While the slice routed, a copy of the top's placed database went through
the tree and global route stages against the slice's clock tree views
(worktree build, flow of commit 18b3c5b). It is a trial: the build of
record takes the routed slice's views from the tree stage on.

===============================  ==========  =========  ==========  ===========
Stage                            Setup WNS   Setup TNS  Hold (FF)   Hold TNS
===============================  ==========  =========  ==========  ===========
clock tree, repaired             0.0         0.0        -84.1       -879.9
global route                     -111.1      -913.1     -82.2       -4,253.0
global route, repaired           -5.0        -8.2       -55.4       -85.3
===============================  ==========  =========  ==========  ===========

With the func setup checks of scan chains 0 to 7 false, the worst setup
path before repair read -111.1 ps (-460.4 ps in the third build), and repair
left -5.0 ps. The fences were released before repair::

   global route: 19 fences released (34249 cells)

and hold repair ran to its end without DPL-0036, leaving three endpoints at
FF: u_crossing cross_ack SI (-55.4 ps, capture clock 225 ps after launch),
u_store_sequencer ready_port D from its port (-23.2 ps) and u_mask_return
g_slice[3].pass[9] D (-6.7 ps, 25.2 ps of setup slack). repair_timing
reported RSZ-0064 on them. The top ECO's new hold mend (BUFx2 buffers
ahead of each such pin by odb, where setup slack allows) took them on the
same database to one endpoint at -6.7 ps, the setup-limited one::

   round 0 mended 2 skipped 2
   ...
   after                    FF hold violations: D 1 SI 0 SE 0 other 0

OpenROAD's insert_buffer crashed in that session (SIGFPE in the
legaliser's pointOffMacro, then SIGSEGV), so the mend draws the buffer by
odb and leaves it to the ECO's legalisation. The slice clk pins came
within 3.6 ps (480.8 to 484.4 ps) with 5 delay buffers ahead of the top's
tree.

5 Slice sign-off
================

``signoff run signoff/zrop_slice.toml --record -j 4 --out
build/signoff/zrop_slice`` on the fourth build's final database (2,855 s)
ended::

   SIGNOFF OPEN zrop_slice (not signed off): 24 passed; open: drc, slack, clocks, electrical

Every failure is on the pending list, so the verdict moved from FAIL (third
build, electrical not listed) to OPEN. The following table compares the
figures with the third build's.

=============================  ==========================  ==========================
Figure                         Third build                 Fourth build
=============================  ==========================  ==========================
setup slack, SS                -17.2 ps                    +4.1 ps
hold slack, FF                 -64.0 ps, 338 endpoints     -47.0 ps, 111 endpoints
port skew, SS                  73.5 ps                     101.8 ps, 99 registers
clock-pin slew, TT             423.9 ps, 126 pins          297.0 ps, 30 pins
slew over 0.32 ns, SS          48 pins                     2 pins
M4.S.2 markers                 8                           8
static IR drop                 0.42%                       0.42%
=============================  ==========================  ==========================

The clock misses have the same cause as before in a smaller form. The
register of the worst slew, u_bin bin_write_data[227], sits on
clknet_1_1_0 of u_bin/load_clk, a level-one net driven by a BUFx12 whose 12
sinks (within the new bound) are spread over the unit, so its wire sets the
slew. Lifting a register to its leaf buffer's input net puts it on a trunk,
whatever the sink count. The next build should leave late port registers
on their leaves and hold them in the tree stage instead. The worst hold
path (load_data[80] to u_bin bin_write_data[80]) is a port path into the
same late registers.

6 Port register trials on the global route
==========================================

Two trials reran the first session of the global route stage on a copy of
this build's tree database (build/zrop_slice/6_cts.odb) with a changed port
register pass, to judge the clock misses of section 5 at global route.

================================  ======================  ========  =========
Pass                              Port registers (ps)     Late      Early
================================  ======================  ========  =========
fourth build (12-sink bound)      428.2 to 513.4, mean    +55.6     -29.6
                                  457.8
no lifts, gates lifted one level  348.3 to 474.8, mean    +28.7     -97.8
                                  446.1 (8 gates)
no lifts, gates lifted only       423.0 to 533.6, mean    +69.8     -40.8
where none falls early            463.8 (no gate)
================================  ======================  ========  =========

A gate lifted one level brought its late registers within the window but
made others behind the same gate early, and with that bound no gate
qualified. The spread lies inside the gated subtrees, which the tree
builder balances only coarsely, so the fix belongs in the tree stage. The
flow now lifts no register (SLICE_ROUTE_PORT_FANOUT 0), which avoids the
clock-pin slew of section 5 at the cost of the late registers; the gate
lift was not kept. Neither change has run through a whole build.

7 Top build of record
=====================

The top was placed against the slice's clock tree views at the flow of
commit 127927b, and its tree stage (commit 6f6f0ba) found the tree view's
and the routed view's LEF equal and read the routed slice's timing views.
Figures from build/zrop_top/reports/\*.summary.

===============================  ==========  =========  ==========  ===========
Stage                            Setup WNS   Setup TNS  Hold (FF)   Hold TNS
===============================  ==========  =========  ==========  ===========
clock tree, repaired             0.0         0.0        -84.1       -881.3
global route                     -117.8      -1,235.7   -83.9       -7,047.9
global route, repaired           -11.8       -16.9      -70.2       -229.1
===============================  ==========  =========  ==========  ===========

The four slice clk pins came at 480.1 to 483.8 ps against a target of
489.0 ps, with 5 delay buffers ahead of the top's own tree (median register
latency 877.0 ps). Global routing found no congested place, and hold repair
ran to its end in the released fences. The worst setup paths after repair
end at the slices' cfg_clear pins (u_slice3 -11.75 ps, u_slice2 -5.15 ps),
and 20 hold endpoints remain at FF, the worst u_store_sequencer ready_port
from its port (-89.6 ps at SS, whose capture clock is 48 ps after the
mean). The ECO stage's hold mend now works over every loaded corner and
buffers while setup slack exceeds 20 ps and 1.5 times the miss.

The detailed route began at 03:50 UTC and was in its second iteration
(10,979 violations after the first, about 40 minutes) when this record was
written; the session ended before it, the ECO, the final stage and the
top's sign-off, flat timing and scan flush could run. The stages before it
are checkpointed in build/zrop_top.

8 Not run or not done
=====================

- The top's detailed route, ECO, final stage, sign-off, flat timing, scan
  flush with SDF and bus plan check on the fourth build.
- The ECO stages' DRT-1231 retry from the log, and the neighbours in the
  rows above and below: written after the slice ECO stopped, not yet run.
- The port register pass without lifts (SLICE_ROUTE_PORT_FANOUT 0) through
  a whole slice build.
- The cause of the slice's 143-minute detailed route (64 minutes in the
  third build) was not found.
