.. ===========================================================================
.. top_build12.rst : clock flavour mend and flat timing, twelfth top build
.. ===========================================================================

==================================================
Twelfth top build: setup and hold by clock flavour
==================================================

The eleventh build (runs/top_build11.rst) restored setup and port skew but
missed hold at TT and FF, and its flat timing read a top-internal path 27
ps worse than the top's own sign-off. This record gives the causes, the
changes to the flow and to the flat timing check, and the twelfth top
build, made by make from the mend stage on the eleventh build's ECO
database (the stages before it and the slice are unchanged).

1 Causes
========

- Hold. The mend repairs hold 12 ps over its target before its whole
  route, which then moves the clock arrivals of neighbouring registers
  apart by up to some 25 ps: hold at FF went from +13.0 ps before the
  route to -13.2 ps after it. The flavour passes after the route change
  only data cells, and the three scan SI pins left at -5.3 ps were
  already behind two hold buffers each, with their launching registers of
  the slowest flavour. Their capturing registers sat 75 to 79 ps after
  the launching ones at FF, behind the tree stage's hooked branches and
  the mend's port pads, which the routed stages could not move.
- Flat timing, func SS. The SDC takes the port budgets from the mean
  register latency (::clock_arrival, sourced by the SDC). In the flat
  session that mean counted the slices' 32,224 registers too: 853.8 ps at
  SS against 825.2 ps over the top's own registers, as the top's sign-off
  counts them. The budgets of the top's ports therefore referred to a
  clock 28.6 ps later, and bin_store_ready into bin_store_data[178] read
  -29.7 ps where the top's sign-off reads -2.1 ps.
- Flat timing, shift. The kit's clock gates put the condition
  ENA + !ENA * SE on their falling CLK to GCLK arc. With scan_en at 1 the
  timer drops the unconditional arc, the only one that passes a rising
  edge, so the flat shift runs clocked only 215 of the top's 6,564 and 288
  of the slices' 32,224 registers. Shift at FF read -0.7 ps on an output
  port with the gated registers untimed; timed over every register, the
  eleventh build reads the top's -5.3 ps there.
- Slew. The pins over 320 ps are inputs of single-load nets driven by
  placement repeaters of the SL flavour and one slice output
  (u_slice3 store_data[151], 200.6 ps on the ECO's route, 407.0 ps on the
  mend's). The mend's routed pass can only swap a driver's flavour.

2 Changes
=========

The following changes were made, each in the stage or check named.

- Skew stage (flow/top_skew.tcl, commit ab2d84a): a pass of setup and
  then hold by clock flavour. For each endpoint under its target at any
  corner (scan_en free, so that scan SI pins count), the clock buffers and
  gates ahead of the capturing register or slice and of the launching
  register, nearest first and up to ten of them, take the next flavour
  that moves the two edges apart. A swap stays only where the endpoints'
  total shortfall over the corners falls, the worst slack of that check
  does not fall, the other check stays at its target or where it was, no
  port register goes past 35 ps from the mean (or its own start), and the
  clock pins stay within 55 ps. Every wire stays.
- Flat timing (scripts/flat_timing.tcl, commits 6f50912 and 4ac2206): the
  SDC is read from a run-time copy whose mean clock arrival counts only the
  top's own registers, and the kit's libraries from copies without the
  clock gates' arc condition. The run now fails when any register of
  either level has no clock at an edge on which it launches or captures
  (seen on the unpatched libraries in shift SS, 38,285 registers), or when
  the SDC does not source the arrival helper exactly once (seen on a copy
  without it).

3 Trials
========

3.1 The skew stage on the eleventh build's mend
-----------------------------------------------

The new skew stage, run as a scratch stage on the eleventh build's
7_mend.odb and its extraction, gave these lines:

.. code-block:: text

   skew setup: port_clk_top_gate_buf_7 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R
     for u_mask_return/g_slice[2].u_mask_gate.u_icg/ENA, worst -3.1 to -1.8 ps
   skew setup: port_clk_top_gate_buf_9 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R
     for u_store_sequencer/bin_store_data[178]$_SDFFE_PN0P_/D, worst -1.8 to -0.8 ps
   skew setup: mend_u_slice3_pad_3_clkbuf BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
     for u_slice3/cfg_clear, worst -0.8 to 0.2 ps
   skew hold: 18 clock drivers swapped, worst -5.3 to 3.1 ps, shortfall -30.3 to 0.0 ps

The hold swaps were the mask return registers' port pads (R to L or SL),
u_registers' offset1 gate and its buffers, u_reset's synchroniser pads and
a buffer of u_command's gated branch.
Port registers stayed within 34.7 ps of the mean.

3.2 A wider slew margin in the mend
-----------------------------------

The mend's repair_design was run with 40% of the slew limit spare in
place of 25%, so that nets of up to 192 ps on the ECO's extraction would
be buffered ahead of the whole route. It added 2,791 repeaters in place of
1,065, and the incremental global route that follows then spent over an
hour in maze routing (a stack sample showed
FastRouteCore::mazeRouteMSMD under GlobalRouter::endIncremental) with no
output. The run was stopped after 61 minutes and the margin went back to
25% (commit cb666eb). With 25% the same step took about five minutes.

3.3 Repeaters with a whole route from the guides
------------------------------------------------

After the sign-off, a scratch stage on the twelfth build's 7_skew.odb (the
mend's extraction) put a BUFx6f repeater midway on each of the 6 nets over
305 ps at any corner (the 4 sign-off pins, net21676 at 317.6 ps and
u_store_sequencer net35254 at 319.4 ps), legalised only the new cells,
drew the 29 changed and neighbouring nets again by an incremental global
route, and then removed every signal wire so that the detailed router
drew the whole top again from otherwise unchanged guides (0 markers,
about an hour at twelve threads). On its own extraction 2 nets remain over
305 ps, the worst pin at 311.7 ps (none over 320 ps); setup reads -0.5 ps
at SS and hold +2.3 ps at FF (was +0.2 and +3.1 ps). Unlike the mend's
route, whose guides change for thousands of nets, this route moved timing
by under a picosecond. It is not in the flow and was not signed off; a
stage of this kind between the skew stage and a second skew pass is the
next step for the slew limit.

4 The top
=========

``make top-final`` at commit cb666eb, from the mend stage on (every
earlier stage and the slice are the eleventh build's, with unchanged
stamps); mend at fifteen threads, skew and final stages at eight:

- Mend (3,611 s): the eleventh build's figures line for line, since its
  inputs and settings are the same. Slice clk pins padded (10 pads), 303
  port pads on 103 registers, repair_design 1,065 cells, setup -14.7 ps
  and hold +13.0 ps at FF before the whole route (0 markers); after it
  setup -42.5 ps, hold -13.9, -13.3 and -13.2 ps at SS, TT and FF; the
  flavour passes took them to -19.8 ps and +8.4, -0.8 and -7.4 ps, and the
  slew pass left 4 pins over 320 ps.
- Skew (220 s): gated capture clocks as before (4 gates, setup -19.8 to
  -3.1 ps), the port pass as before (12 swaps, worst port register -78.1 to
  -34.7 ps from the mean), then the new passes: setup by 3 swaps (-3.1 to
  +0.2 ps) and hold by 18 (-5.3 to +3.1 ps at FF), as in the scratch run
  of section 3.1.
- Final (210 s): 57,059 cells, utilisation 75.8%, SLVT 2.2%; setup +0.2 ps
  at SS (TNS 0), hold +14.6 ps at SS, +8.2 ps at TT and +3.1 ps at FF;
  slew 4 pins over 320 ps (place21673/A 407.0 ps, place19037/A 347.7 ps,
  _0989_/B 330.1 ps, _0824_/B 324.6 ps), as in the eleventh build.

5 Sign-off and own checks
=========================

``signoff run signoff/zrop_slice.toml --record -j 2 --out
build/signoff/zrop_slice`` at commit 4ac2206 on the tenth build's slice
(beside the top's skew and final stages and its first run, about an
hour): SIGNOFF PASS, 28
passed, with the tenth build's figures (setup +10.6 ps at SS, hold +3.9 ps
at FF, port skew 40.0 ps, power 53.8 mW).

A first top run at commit 9c45082 ran beside the slice's and reached its
levels check while the slice's run folder was still being written: levels
failed ("no run of its own has judged this GDS") and power counted the top
alone (38.8 mW). Every other check gave the figures below. The top was
then run again once the slice's run had ended:

``signoff run signoff/zrop_top.toml --record -j 6 --out
build/signoff/zrop_top`` on the twelfth build's final database at commit
213882f (the flow of cb666eb; pending and record commits after it):
SIGNOFF OPEN, 28 passed; open electrical, on its row in signoff/pending;
nothing failed. runs/signoff.csv holds the recorded figures.

The following table gives the top's checks.

=============  ======  ====================================================
Check          Result  Figure
=============  ======  ====================================================
slack          pass    setup +0.2 ps at SS (g_pair[1].u_config_station
                       valid_out into u_slice2 cfg_clear); hold +14.6 ps
                       at SS, +8.2 ps at TT, +3.1 ps at FF (u_registers
                       blocks[13] into u_crossing cross_rdata[13]), in
                       func and shift
clocks         pass    port skew 34.7 ps at SS, 30.1 ps at TT, 33.8 ps at
                       FF; clock-pin slew 51.1 ps at TT
electrical     open    4 pins over 0.32 ns at SS, 2 at TT, 1 at FF;
                       place21673/A 0.407 ns
crossings      pass
equiv, rtl     pass
gatesim        pass    24 of 24 items; quad latency 15 cycles
drc            pass    0 markers
lvs, routing   pass    0 router markers, 0 opens of 49,045 nets
ir             pass    1.23% (8.62 mV) on VDD, 1.23% on VSS
power          pass    254.1 mW
mutants        pass
levels         pass
=============  ======  ====================================================

Own checks on the same databases:

==========================  ======  ==========================================
Check                       Result  Figure
==========================  ======  ==========================================
make flat-timing            pass    every register of both levels clocked in
                                    all four runs; func setup +4.4 ps at SS,
                                    hold +3.1 ps at FF; shift setup +201.5
                                    ps at SS, hold +3.1 ps at FF; every
                                    slice port path passes (+12.7 ps at
                                    worst, u_slice1 input hold at FF; +17.6
                                    ps setup on u_slice3's outputs)
make check-floorplan-top    pass    utilisation 75.8%, pins, layers, chains
make check-channel-top      pass    8.64 um
make check-slvt-top         pass    2.2%
make check-busplan-top      fail    15 layer items, as in the eleventh build
make check-slice            fail    port window +39.4 ps at SS against the
                                    project's 30 ps (+36.0 TT); floorplan and
                                    SLVT (0.7%) pass
make scan-flush-top         pass    13 of 13 chains without delays
make scan-flush-top-sdf     pass    13 of 13 chains with SDF delays at SS,
                                    13 of 13 at FF
==========================  ======  ==========================================

Against the eleventh build: setup -3.1 to +0.2 ps, hold at FF -5.3 to +3.1
ps (TT -0.8 to +8.2 ps), port skew 34.7 ps as before, slew unchanged (4
pins, 407.0 ps). Flat timing -29.7 to +4.4 ps at SS, and shift is now
timed over every register. The worst flat slice port setup fell from
+26.0 to +17.6 ps on u_slice3's outputs, since the setup pass made
u_slice3's clock pad slower to mend the top's u_slice3 cfg_clear input.

6 Open
======

- Top slew: 4 pins over 320 ps at SS on nets that the mend's whole route
  drew long, one of them a slice output. The routed passes can only swap
  flavours, and these drivers are of the SL flavour already or inside the
  slice. A wider slew margin before the route stopped the incremental
  global route (section 3.2), and repeaters by an incremental detailed
  route diverged (runs/top_build11.rst section 3.2). Repeaters followed
  by a whole route from the unchanged guides left no pin over 320 ps and
  moved timing by under a picosecond in a scratch run (section 3.3).
- Bus plan: 15 layer items, the router's choice as before.
- Slice port window against the project's own 30 ps: +39.4 ps, the tenth
  build's slice. The top's port pass could serve the slice too (flavour
  swaps on its routed database), but new slice views start the top again
  from its floorplan.
- Mutant survivor 18 and the naming of flow/top_ties.tcl, as before.
