.. ===========================================================================
.. closure_build5.rst : fifth build of both levels from an empty build
.. ===========================================================================

=================================================
Run record: fifth build of both levels
=================================================

1 Starting point
================

The fourth build (runs/closure_build4.rst) left the slice with port skew
101.8 ps at SS against 50 ps, hold -47.0 ps at FF on 111 endpoints (the
worst of them port paths into the late registers of u_bin) and the top
without a detailed route. The build folder was empty at the start of this
run, so both levels were built again from synthesis.

2 Port register trials on the slice's tree
==========================================

Every trial below started from this build's placed database
(build/zrop_slice/5_place.odb, flow of commit f1d3c6a) in a scratch
folder, built the tree with the tree stage's settings unless named, and
wrote a table of every port register's latency, clock net, gate and buffer
depth (port_clock_table in flow/port_clock.tcl). Latencies are at SS, in ps,
against the mean latency of all registers; "global route" means after a
full global route with the stage's layer adjustments and its estimate.

2.1 Clock tree settings
-----------------------

``clock_tree_synthesis -balance_levels`` gave the same tree to the last
digit; the tool answers ``[WARNING CTS-0132] -balance_levels is obsolete``.
The builder's clustering was tried at global route:

======================================  ================  ============  =====================
Tree (buffers, cluster, diameter)       Port registers    Mean (ps)     Widest gate
======================================  ================  ============  =====================
A: x4/x8/x12, 20, 30 um (the stage's)   -51.2 to +52.8    436.2         57.1 (u_bin load)
C: x4/x8/x12, 10, 20 um                 -48.4 to +42.5    415.7         63.6 (u_fifo entry 6)
D: x8/x12, 20, 30 um                    -49.9 to +39.8    436.7         54.3 (u_bin load)
E: x8/x12, 12, 20 um                    -83.1 to +31.9    437.1         65.1 (u_fifo entry 5)
F: x8/x12, 10, 20 um                    -45.6 to +43.5    417.8         60.6 (u_fifo entry 6)
G: x4/x8/x12, 8, 15 um                  -67.2 to +52.6    434.0         66.7 (u_fifo head)
======================================  ================  ============  =====================

"Widest gate" is the largest spread of port register latencies behind one
clock gate. In every tree each gated subtree is fairly tight (30 to 65 ps)
while the middles of the subtrees lie up to 80 ps apart (A: -40.6 to
+41.0 ps about the mean). The spread between subtrees, not inside them,
is the port skew's main cause, and no clustering setting removed it. The
stage keeps tree A.

2.2 Late leaves moved up
------------------------

A pass that hung each late leaf on a higher net of its own branch (behind
its own gate) was tried on tree A at the tree stage's estimate:

- hung on any higher net, u_bin's load gate ended up driving every late
  branch itself, and its registers came 940 ps late;
- limited to nets driven by tree buffers, two new loads each, most late
  leaves found no net whose latency lay in the window (one level up gave
  45 to 100 ps less);
- with short chains of new buffers counted at 20 ps each, the chains came
  out 50 to 70 ps later than their estimates (486.5 ps against 418 ps),
  since the first buffer at the tree net drives the wire to the registers.

Moving late leaves up therefore stays off (SLICE_ROUTE_PORT_LATE 0).

2.3 Gated subtrees aligned
--------------------------

flow/port_clock.tcl now aligns whole subtrees: a gate whose port
registers' middle (or, without port registers, its registers' mean) lies
more than half a buffer below the mean of all registers gets a chain of
buffers beside it, ahead of its clock pin, counted at 27 ps a buffer (gates
moved by four buffers came 115 ps later in the first try). Delaying early
subtrees raises the mean towards the late ones, which cannot be moved
earlier. Single early leaves then get delay buffers as before. On tree A
at global route (rerouted after each round):

======================================  ================  =========  ============  ===========
Step                                    Port registers    Mean       Outside 30    Outside 20
======================================  ================  =========  ============  ===========
tree A, global route                    -51.2 to +52.8    436.2      1,403         1,876
three rounds of gate alignment          -29.4 to +46.3    460.9      82            502
   (27 buffers)
three rounds of early leaves            -27.2 to +31.3    460.9      4             134
   (67 buffers)
======================================  ================  =========  ============  ===========

The slice's insertion delay grows by 25 ps. The global route stage
(flow/slice_global_route.tcl) runs this pass at a window of 20 ps.

3 Slice figures
===============

The slice ran from an empty build folder at the flow of commit a203337
(the ECO stage at the commit after it, which puts it back in the chain).
Figures from build/zrop_slice/reports/\*.summary of this build; times in ps,
setup at SS and hold at FF, on estimated parasitics before detailed
routing and on the stage's own extraction after it.

===============================  ==========  =========  ==========  ===========
Stage                            Setup WNS   Setup TNS  Hold (FF)   Hold TNS
===============================  ==========  =========  ==========  ===========
clock tree, repaired             0.0         0.0        11.9        0.0
global route, port pass          -15.7       -82.6      -62.2       -2,961.3
global route, repaired           0.0         0.0        -0.4        -0.4
detailed route                   0.0         0.0        -7.2        -46.0
===============================  ==========  =========  ==========  ===========

The global route stage's port pass::

   global route: 3702 port registers at 441.9 to 499.7 ps, mean 474.4 ps,
   347 outside 20 ps; 33 gate buffers, 68 early buffers

(-32.5 to +25.3 ps about the mean; the fourth build: -29.6 to +55.6 ps).
After detailed routing, scripts/check_port_clock.tcl on the routed database
and its SPEF at SS read::

   FAIL  port skew SS    417.7 to 481.4 ps, worst +34.8 ps from the mean at
                         u_fifo/read_select[10]$_SDFFE_PP0P_/CLK (limit 30)
   PASS  insertion delay SS   mean 446.6 ps over all registers (limit 500)

that is -28.9 to +34.8 ps, inside sign-off's 50 ps and outside the
project's own 30 ps. Hold at FF after detailed routing is -7.2 ps on 16
endpoints (-46.8 ps on 118 in the fourth build), setup holds at SS.

The detailed route took 2,278 s at twelve threads (8,575 s at six in the
fourth build), through 13,887, 2,014, 64, 9, 8, 8 and 0 violations. As in
the fourth build, the route stage first removed 51 buffers without loads
and routed globally again.

4 Slice ECO and final stage
===========================

The ECO stage's incremental detailed route (flow/slice_eco.tcl at commit
8591de2) repaired hold with 100 new cells and redrew 984 neighbouring
nets, then stopped twice on the same pin::

   [ERROR DRT-1231] Pin u_fifo/head_carry_bits\[52\]$_DFF_P_/SI does not have access point
   eco: DRT-1231 on u_fifo/head_carry_bits\[52\]$_DFF_P_/SI, 5 wires of its cell removed, route again

and after the retry held 304 markers (M1 and M2 spacing) from its 5th to
its 31st iteration, when it was stopped. A probe of the same ECO up to its
legalisation showed no new cell within 2 um of that flop in its row or the
rows beside it, so the pin's loss is not the neighbours' doing. The ECO now
removes every signal wire and routes the whole design again from the
guides (SLICE_ECO_WHOLE_ROUTE 1, commit bf82e66), as the route stage does::

   eco: 100 new cells, 0 resized, 200 nets touched
   eco: all 55669 signal wires removed, the whole design is routed again
   eco: 0 router markers, 0 antenna nets
   eco   SS WNS 0.0 ps  hold 16.8 ps
   eco   FF WNS 0.0 ps  hold  2.2 ps

in 1,902 s at twelve threads.

5 M4.S.2 tried again
====================

The deck's 8 M4.S.2 markers lie at x = 70.062 to 70.086 um beside the east
SRAM column. The SRAM cell was streamed once more with its pins on the pin
purpose only (flow/gds.py with MACRO_PIN_METAL=0, a trial option; the
build keeps the default) and ``signoff run --only drc,lvs`` ran on that
GDS in a scratch folder. The same 8 markers came back. The shapes at
(70.07, 87.32) are::

   40/251 fakeram_256x128 (70.038,87.312;70.062,87.336)   signal pin square
   40/251 fakeram_256x128 (70.086,87.264;86.71,87.36)     VSS pin stripe
   40/0   zrop_slice      (68.937,87.312;70.05,87.336)    the router's wire

so the deck counts pin shapes as metal, and the 24 nm gap lies between two
pins of the kit's own abstract. The 'tool:' row stays, with this case.

6 Slice sign-off
================

``signoff run signoff/zrop_slice.toml --record -j 4 --out
build/signoff/zrop_slice`` on the fifth build's final database (1,460 s)
ended::

   SIGNOFF FAIL zrop_slice (not signed off): 24 passed; failed: slack,
   electrical; open: drc, clocks

slack and electrical failed only because their pending rows had nothing
left to cover ("nothing fails under the pending row ...: remove the row"):
both checks pass, and the rows are gone from signoff/pending. With them
removed, the verdict of the same figures is OPEN on drc and clocks. The
figures below are the run's own (report.json, runs/signoff.csv).

=============================  ==========================  ==========================
Figure                         Fourth build                Fifth build
=============================  ==========================  ==========================
setup slack, SS                +4.1 ps                     +7.3 ps
hold slack, FF                 -47.0 ps, 111 endpoints     +2.2 ps
port skew                      101.8 ps                    36.2 ps (limit 50)
clock-pin slew, TT             297.0 ps, 30 pins           77.2 ps, 15 pins (limit 60)
slew over 0.32 ns, SS          2 pins                      none
M4.S.2 markers                 8                           8 (section 5)
static IR drop                 0.42%                       0.42% (2.95 mV)
power                          53.8 mW                     53.9 mW
=============================  ==========================  ==========================

The clock-pin slew misses sit on level-one nets: the worst,
u_compare/g_half[1].row[154], is the one register on
clknet_1_0_0_u_compare/g_half[1].merged_clk, a net whose BUFx12 drives 14
BUFx8 over 66 x 124 um. The tree stage's split of wide leaf nets
(flow/cts.tcl) takes a net with one register near its driver as within
reach, so it leaves such a register on the trunk's wire. The fix belongs
in the tree stage (a register on a net that also drives tree buffers gets
a leaf buffer of its own); it was not made in this build, since the top
was already built against this slice.

``make check-slice`` on the same database: floorplan and SLVT share (0.8%)
pass; the project's own port clock check fails its 30 ps at +35.7 ps (SS),
+34.6 ps (TT) and +33.9 ps (FF), at u_fifo read_select[10] and
write_select[7], registers of the ungated tree.

7 Top build
===========

The top was placed against the slice's tree views while the slice routed
(flow of commit f1d3c6a; the route thread setting of a203337 does not
enter the placement stages), and its tree stage read the fifth build's
routed slice views (the LEFs compared equal). Figures from
build/zrop_top/reports/\*.summary.

::

   clock tree: slice clock tree path 311.5 to 478.4 ps in build/zrop_slice/views/zrop_slice_slow.lib
   clock tree: u_slice0/clk at 483.8 ps with 0 pads, target 478.8 ps (median 873.7, insertion 394.9)
   clock tree: u_slice1/clk at 480.2 ps ...    u_slice2/clk at 483.8 ps ...    u_slice3/clk at 480.2 ps
   clock tree: 5 delay buffers ahead of the top's tree

===============================  ==========  =========  ==========  ===========
Stage                            Setup WNS   Setup TNS  Hold        Hold TNS
===============================  ==========  =========  ==========  ===========
clock tree, repaired, SS         0.0         0.0        -74.1       -223.6
clock tree, repaired, FF         0.0         0.0        -84.1       -881.4
global route, repaired, SS       0.0         0.0        -93.9       -93.9
global route, repaired, FF       0.0         0.0        -73.3       -673.7
===============================  ==========  =========  ==========  ===========

Setup now holds after the global route's repair (-11.8 ps in the fourth
build). Hold repair left 39 endpoints at FF: u_store_sequencer ready_port
from its port bin_store_ready (-93.9 ps at SS), the mask return registers
of slice 3 (g_slice[3] pass and tag, -13 to -33 ps at FF) and
u_crossing cross_ack SI (-29.8 ps). They are the top ECO's to mend
(flow/top_eco.tcl). The detailed route ran at twelve threads: 7,937
violations after its first iteration (about 20 minutes), 60 after the
fourth, 18 after the seventh, each later iteration taking about ten minutes.

8 Where the build stood, and what was not run
=============================================

At the session's end the top's detailed route was still running. From its
seventh iteration on it held 18 markers, all of one kind::

   [INFO DRT-0199]   Number of violations = 18.
   Viol/Layer          M5
   Rect Only           18

each iteration taking one to nine minutes, against an end at iteration 40.
M5 carries the top's clock trunk on the double width and spacing rule
(``clock tree: 4 trunk nets on the double width and spacing rule``), the
likely place of non-rectangular shapes; the router's marker file is
written only at the stage's end, so the markers' nets were not read. The
top's ECO, final stage and sign-off, flat timing, the scan flush with SDF
delays, the bus plan check, the floorplan check and the scan func check
did not run on the fifth build. The slice's tree-stage fix for registers
on level-one nets (section 6) was not made.

9 Slice sign-off with the pending rows renewed
==============================================

``signoff run signoff/zrop_slice.toml -j 4 --out
build/signoff/zrop_slice_rerun`` (no --record) on the same final database,
after the slack and electrical rows left signoff/pending, ended::

   SIGNOFF OPEN zrop_slice (not signed off): 27 passed; open: drc, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults

and its record check found the figures equal to runs/signoff.csv (22 of 22
items).

10 Clock-pin slew: causes and a change for the next build
=========================================================

An OpenSTA session on the final database with the TT SPEF listed the 15
clock pins over 60 ps: u_compare/g_half[1].row[154] (77.2 ps, the one
register on a trunk net that drives 14 BUFx8), six registers of the
ungated tree on clknet_3_2_0_clk_regs (62.3 to 71.4 ps) and eight of the
twelve registers on clknet_2_1__leaf_u_issue.origin_clk (64.3 to 68.2 ps).

The tree stage now gives registers on trunk nets a leaf buffer of their
own (flow/cts.tcl, SLICE_CTS_TRUNK_LEAF). A tree stage run on this build's
placed database in a scratch folder reported::

   clock tree: 1 registers on trunk nets behind 1 leaf buffers

so it covers the first cause only; it has not run through a build. A trial
on this build's global route database that upsized leaf drivers (BUFx4 to
BUFx8 to BUFx12) wherever a register's clock pin exceeded 65 ps at SS
resized 6 drivers and left 15 pins over 65 ps at SS; the SS estimate also
ranked the pins differently from sign-off at TT (u_fifo g_entry[9] leaves
at 73 ps at SS pass at TT). It was not kept.
