.. ===========================================================================
.. closure_build7.rst : both levels rebuilt from synthesis in one make
.. chain; the slice signed off but for its DRC tool row
.. ===========================================================================

==================================================================
Run record: seventh build, both levels from synthesis to sign-off
==================================================================

1 Starting point
================

The build folder was empty, so both levels were built from synthesis by
make: ``make slice-views``, then ``make top-place`` once the slice's tree
stage had finished, then ``make top-global-route`` and ``make top-final``
on the routed slice's views. Flow fixes met on the way were committed and
the stage that stopped was run again (sections 2 and 4); no stage was run
by hand. Sign-off is signoff 1.6d. Stage times and summaries come from
build/zrop_slice and build/zrop_top (logs/times.txt, reports/\*.summary).

2 Slice
=======

The tree stage moved 2 leaf drivers for clock-pin slew (rule of commit
7903a5c), and global route repair ended at setup 0.0 ps at SS, hold +16.1
ps at SS and -0.9 ps at FF, 60,679 cells, port registers 438.8 to 503.8 ps
(mean 470.7 ps), as in the scratch build of runs/closure_build6.rst
section 4: the flow repeats exactly at its thread counts.

================  ==============================================================
Stage             Result
================  ==============================================================
detailed route    17,429 -> 2,341 -> 1,522 ... -> 0 markers; 51 buffers without
                  loads removed before it; FF hold -8.0 ps on 20 D pins, SS
                  setup -1.5 ps on 9 endpoints
ECO, first try    stopped in its first setup pass: RSZ-0074 "Failed to build
                  tree from global routes for pin u_depth/_5994_/Y and net
                  u_depth/_3196_ ... found route to 1 pins, expected 2", with
                  UnbufferMove first in the move sequence; the same again
                  with a global route made afresh in the ECO session
                  (commit bc4bb27)
ECO               setup repair without buffer removal (commit eeec1d5,
                  flow/slice_eco.tcl; the fresh global route of bc4bb27
                  stays in, although it did not cure the stop, and its
                  comment's first cause, guides rebuilt from the route
                  stage, was not borne out; the commit message of eeec1d5
                  calls it reverted, which it was not): 3 cells resized, 60 hold
                  buffers, whole route 17,350 -> 2,337 -> 1,716 ... -> 0
                  markers; SS setup 0.0, hold +14.1; FF hold -2.4 ps on 1 D pin
mend (new stage)  flow/slice_mend.tcl: u_compare g_half[1].row[191] (the
                  launching register of that path, whose only logic is one
                  INVx1 of the R flavour) SDFHx1 L to R, setup slack at its
                  output 380.3 to 344.7 ps; FF hold +4.8 ps
final, views      the views written from the mended database are byte for
                  byte those of the ECO database (LEF and the three Liberty
                  files compared with cmp), so the top's stages, which hash
                  them, stood
================  ==============================================================

Sign-off of the ECO database before the mend (``signoff run
signoff/zrop_slice.toml --record -j 4``): SIGNOFF FAIL, 25 passed; slack
failed on that one endpoint (hold -2.382 ps at FF, func and shift), clocks
failed only on its pending row, which had nothing left under it (clock-pin
slew now passes) and was removed; drc open on its tool row.

Sign-off of the mended slice, same command (build/signoff/zrop_slice):

==========================  =========================================
Figure                      Seventh build (fifth build)
==========================  =========================================
Verdict                     SIGNOFF OPEN, 27 passed; open drc (OPEN, 27 passed; open drc, clocks)
Setup at SS                 +11.8 ps (+7.3)
Hold at FF                  +4.8 ps (+2.2)
Port skew                   39.5 ps against 50 (36.2)
Clock-pin slew at TT        54.0 ps against 60 (77.2)
IR drop                     VDD 0.42%, VSS 0.38% (0.42%)
Power                       53.85 mW
DRC                         the 8 M4.S.2 markers of the tool row
==========================  =========================================

So the slice passes every check but drc, whose 8 M4.S.2 markers lie inside
the kit's SRAM abstract (the 'tool:' row of signoff/pending).

3 Top tree stage: wide leaf nets
================================

The sixth run's sign-off read 105 register clock pins over 60 ps of slew at
TT (runs/closure_build6.rst section 6). The tree stage now splits every
leaf net on which a register or clock gate clock pin reads over 45 ps at SS
with the placement estimate: its loads are halved across their longer side
until each group spans at most 40 um (width plus height) and 12 loads; the
driver moves to the first group's centre and each other group gets a copy
of the driver on the same input net, so the number of stages stays (commit
edd6af7, flow/top_cts.tcl). From the stage's summary:

======  ===========================  ==========  =====
Round   Clock pins over 45 ps (SS)   Worst (ps)  Nets
======  ===========================  ==========  =====
0       162                          137.2       16
1       7                            64.1        3
2       3                            49.4        2
======  ===========================  ==========  =====

21 drivers moved and 29 copies were added. The tree stage then put the four
slice clk pins at 558.1, 577.8, 558.1 and 577.8 ps (target 567.4 ps: top
median 945.1 ps less the slice views' insertion of 377.7 ps), with one
delay buffer ahead of the top's tree; clk registers 892.6 to 1,225.6 ps,
median 948.4 ps.

4 Top global route: port clock alignment in the flow
====================================================

The port clock alignment of commit d27e8b7 had been tried only on a copy of
a routed database. In the stage it stopped three times, each fixed and the
stage run again:

==================================================  ============================================
Stop                                                Change
==================================================  ============================================
DPL-0036 on the four port_clk_top_gate_buf          the buffers are legalised by the project's
buffers (detailed_placement)                        procedure, off the slices and into their
                                                    fences (74861a6)
EST-0026 (missing routes to pins) after a whole     the buffers go in between global_route
second global route, then EST-0104 at               -start_incremental and -end_incremental
repair_design                                       (559a5d8)
EST-0104 at repair_design, also with parasitics     the repair runs in a second session
estimated again just before it (ac5407d)            (flow/top_global_repair.tcl) on a global
                                                    route made afresh from 6_0_port_clock.odb
                                                    (b69e30e)
==================================================  ============================================

Port registers of clk from the mean arrival, sign-off's own measure
(::clock_arrival::measure), at global route:

=====================  ===============  ===============
                       SS (ps)          FF (ps)
=====================  ===============  ===============
before alignment       -53.1 to +55.5   -32.5 to +41.9
after 6 gate buffers   -14.7 to +55.0   -7.6 to +41.6
=====================  ===============  ===============

The alignment only delays early gated subtrees, so the late side stays at
+55 ps at SS. Global route repair ended at setup -18.7 ps at SS and one hold
miss, u_store_sequencer ready_port from the bin_store_ready port, at -120.0
ps at SS and -86.4 ps at FF, which repair_timing left; the ECO's hold mend
now runs up to twelve rounds (417b0c9). 50,565 cells, utilisation 75.5%.

5 Top detailed route, ECO and final stage
=========================================

===============  ===================================================================
Stage            Result
===============  ===================================================================
detailed route   10,639 -> 1,691 -> ... -> 8 -> 3 -> 3 -> 0 markers in 3,442 s,
                 alone on the machine; setup -72.9 ps at SS, hold -113.7 ps at SS
                 (ready_port) and -85.2 ps at FF (TNS -1,187.0 ps)
ECO              570 new cells, 50 resized; hold mend found nothing left after
                 repair_timing (round 0, 0 buffers); whole route from the guides
                 10,578 -> 1,628 -> ... -> 3 -> 3 -> 0 markers; setup -33.4 ps at
                 SS (u_store_sequencer bin_store_data[9], TNS -523.6 ps), hold +8.1
                 ps at SS, -14.3 ps at FF on 5 D pins (g_pair[0].u_quad_station
                 data_out[182], [26], [231], [225], [226])
final            186 s; 51,135 cells (16,215 logic), utilisation 75.5%, SLVT 1.9%
===============  ===================================================================

As in the slice, the ECO repairs on incremental global-route parasitics and
then routes the whole top again, so the routed figures move by tens of ps:
the hold fixed at -14.3 ps would need a mend on the routed database (as the
slice's new stage does), and the setup misses at bin_store_data a repair
that sees the routed wires. Neither was run in this session.

6 Sign-off and the project's own checks
=======================================

Slice: section 2. make check-slice: floorplan, M6 tracks, SLVT (0.7%) pass;
port skew +38.7 ps at SS from the mean against the project's 30 ps (sign-off's
50 ps passes at 39.5 ps). make scan-flush-slice: SCAN FLUSH PASS.

Top, on the final database of section 5:

=======================  ======  ==========================================================
Check                    Result  Figure
=======================  ======  ==========================================================
check-floorplan-top      pass    outline, block grid, keep-outs, pins, layers, 13 scan chains
check-channel-top        pass
check-busplan-top        fail    15 layer items: 0 to 123 bits of each spine bus on M7
check-slvt-top           pass    1.9% against 35%
check-scan-func          pass
=======================  ======  ==========================================================

The top's sign-off (``signoff run signoff/zrop_top.toml --record -j 4 --out
build/signoff/zrop_top``, about 80 minutes beside the checks above): SIGNOFF
FAIL, 24 passed. clocks failed only on its pending row, with nothing left
under it (port skew 46.7 ps against 50, clock-pin slew 53.9 ps against 60:
sections 3 and 4 closed both), and the row is removed. Open: slack (setup
-34.3 ps at SS on 37 endpoints from bin_store_ready into u_store_sequencer
bin_store_data; hold -14.3 ps at FF on 5 endpoints of g_pair[0].u_quad_station
and -3.5 ps at TT on 2), electrical (slew over 0.32 ns on 71 pins at SS,
worst g_pair[0].u_store_request_station 0.3755 ns, and 23 at FF in
u_plane_buffer, 195 in the sixth run), drc (394 M4.S.2 inside the slices,
the slice's tool row) and levels (the slice is OPEN). IR VDD 1.16%, VSS
1.25%; power 253.5 mW; LVS, gatesim, mutants, routing, equiv, crossings and
the constraint checks pass. make scan-flush-top passed all 13 chains
without delays; make scan-flush-top-sdf and make flat-timing were still
running when this record was written, so their results are not in it.

7 What was not run
==================

* A hold mend and a setup repair on the top's routed database (section 5).
* Flat timing and the scan flush with SDF on this build had not finished at
  the time of writing (section 6).
* make signoff as one command; its steps ran one by one as above.
