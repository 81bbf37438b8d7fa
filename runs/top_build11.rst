.. ===========================================================================
.. top_build11.rst : late clock branches, eleventh top build
.. ===========================================================================

=====================================================
Eleventh top build: late clock branches hooked afresh
=====================================================

The tenth build (runs/top_build10.rst) missed the top's targets by more
than the ninth had. This record gives the cause of each figure that moved,
the change to the flow that mends it, the trials on the way, and the
eleventh top build, made by make from the tree stage on the tenth build's
placement and slice (neither of which changed).

1 What moved, and why
=====================

=================================  =====  =============  ==============
Figure                             Limit  Ninth build    Tenth build
=================================  =====  =============  ==============
top setup at SS                    0 ps   -16.1 ps       -36.3 ps
top port skew at SS                50 ps  63.9 ps        108.7 ps
top slew                           320    8 pins, 322.8  3 pins, 371.7
flat timing, slice port paths      0 ps   +9.4 ps        -5.6 ps
bus plan check, layer items        0      14             15
slice port window (own, 30 ps)     30 ps  +38.7 ps       +39.4 ps
=================================  =====  =============  ==============

The tenth build's top was synthesised from RTL that differs from the
ninth's only in the AHB-Lite front end, so its placement, and with it the
tree builder's clustering, was new. The records of the tree stage on that
placement (read with the stage's own estimate, clock wires on M5) show:

- Port skew. The tree builder hung u_mask_return's four mask gates, in the
  north strip, on one leaf net from a level-three node at y = 242 um, which
  its clock net repair buffered as a chain of ten wire buffers: their 96
  registers were the latest port registers, up to 121.3 ps after
  sign-off's mean at the tree stage's end (port registers -48.2 to +121.3
  ps). The ninth build's miss had another cause, the mend's pads towards
  the port registers' own late mean, which commit 53de4a9 removed; the
  pads can only delay early registers, and the flow had no step against a
  late branch.
- Setup. g_pair[1].u_quad_station's valid register, which drives both far
  slices' quad_valid, hung on leaf max_length24068 behind a level-four
  node and three wire buffers, 218.9 ps after the median register latency
  at the tree stage; at sign-off its clock arrived at 1,015.8 ps against a
  mean of about 814 ps, and the path missed by 36.3 ps. Its data path
  (234 ps from the clock pin to the slice pin) is the ninth build's. The
  mend's whole route took the path from -18.3 ps to -36.3 ps. The same
  late launch is the flat timing's -5.6 ps.
- Slew. The mend routes the whole top again after its repairs. Its route
  drew u_slice3's store_data[171] with 29.4 fF where the ECO's had 15.3 fF
  (place21617/A from 164 ps to 371.7 ps at SS), and left place21884 and
  place21301, already SL, at 322.8 ps. The routed pass can only swap a
  driver's flavour.
- Bus plan: the layer items are the router's choice on the whole route of
  the ECO and mend; 15 against 14 is that choice, not a change of the
  flow.
- Slice port window: the slice was built again from synthesis with the
  seventh build's RTL and flow; each stage up to the detailed route gave
  the seventh build's figures again and the ECO's whole route differed
  slightly (runs/top_build10.rst section 3). Sign-off's 50 ps passes.

2 Change
========

flow/top_cts.tcl, after the tree and before the SRAM clock pins are hooked
(commit 2d509d5):

- Clock gates whose registers the tree builder clocks on average more than
  TOP_CTS_LATE_GATE (40) ps after the median register latency are taken off
  their net, one group for each net, and driven by a buffer of their own
  at the group's centre, which hook_pin drives from a tap net at the median
  less the group's measured delay to its registers (as the SRAM and slice
  clock pins are driven).
- The driver of each leaf net of the ungated tree whose registers are
  clocked on average more than TOP_CTS_LATE_LEAF (60) ps after the median
  is hooked the same way.
- Taps are the tree's nets with at most a quarter of the registers below
  them, counted once on the tree as built, so that no hook's first wire
  loads the chain ahead of the tree's root (the tenth build's trial with
  every net as a tap moved the median by 92 ps). Buffers left driving
  nothing are removed.

3 Trials
========

3.1 The tree stage on the tenth build's placement
-------------------------------------------------

Scratch runs of the tree stage on the tenth build's placement and routed
slice views; figures from a session that reads the stage's database with
the stage's estimate (clock wires on M5) and sign-off's measure of port
registers (::clock_arrival, SS):

=====================  ===============  ===============  ==========  =========
Tree stage             Port registers   Mask return      quad_valid  Stage WNS
=====================  ===============  ===============  ==========  =========
tenth build            -48.2 to +121.3  up to +121.3 ps  -6.1 ps     -39.3 ps
late gates and leaves  -63.8 to +41.9   under +41.9 ps   +36.6 ps    -20.5 ps
=====================  ===============  ===============  ==========  =========

The stage hooked 8 groups of late gates (18 gates: the mask return's four,
the mask stations' data gates, the register file gates and others, 44 to
130 ps late) to within 13 ps of the median, and 43 late leaves (1 to 12
registers each, 74 to 357 ps late) to within 28 ps; 48 buffers that then
drove nothing were removed. Register latency at the stage: 774.5 to 948.2
ps (median 856.1 ps), against 798.1 to 1,141.3 ps (867.5 ps) in the tenth
build. After the stage's repair: setup -48.7 ps, hold -66.5 ps at SS and
-59.3 ps at FF (tenth: -32.3, -190.9, -165.4 ps). Counting the registers
below every tap afresh for each hook made the stage take 36 minutes; the
counts are now taken once (the same hooks, compared line by line on a
second scratch run).

A first scratch run stopped with STA-0341 (incomplete command at end of
file): its script was edited while it ran, and OpenROAD reads a script as
it goes.

3.2 Repeaters on slow nets after the mend
-----------------------------------------

A stage between the skew stage and the final one put a repeater midway on
each net over 305 ps (the tenth build's 7_skew.odb on the mend's
extraction: 4 nets, store_data[171] 371.6 ps, net21884 and net21301 322.8
ps, net20921 319.8 ps), legalised only the new cells and drew the changed
nets and their neighbours' again by incremental global and detailed
route, as flow/top_mend.tcl does. Ten nets were drawn again, yet the
detailed router worked over the whole die: 747 markers at the end of its
first iteration and 902 at 10% of its second, at 34 GB, much as the
mend's route of only its changed nets once stopped at 886 markers
(runs/top_mend.rst). It was stopped and is not in the flow.

4 The top
=========

``make top-final`` at commit 2d509d5, from the tree stage on (synthesis,
floorplan, power grid and placement are the tenth build's; the slice is
the tenth build's, its views unchanged); tree stage and global route at
eight threads, route, ECO and mend at fifteen:

- Tree stage (1,763 s): the scratch run's hooks again, line for line (8
  late gate groups, 43 late leaves, 48 buffers removed); clk register
  latency 774.5 to 948.2 ps, median 856.1 ps; slice clk pins 480.0 to
  483.7 ps against a target of 473.8 ps; 4 delay buffers ahead of the
  top's tree. Repaired: setup -48.7 ps, hold -66.5 ps at SS and -59.3 ps
  at FF.
- Global route (3,024 s): port registers -65.8 to +41.3 ps from sign-off's
  mean at SS before the port alignment, -38.7 to +39.3 ps after it (14
  buffers ahead of clock gates; tenth build: -14.7 to +131.2 ps after it).
  Repaired: setup -24.8 ps (TNS -766.5 ps, bin_store_ready into
  u_store_sequencer bin_store_data), hold -61.6 ps at SS on one endpoint;
  54,655 cells.
- Detailed route (3,090 s): 0 markers; setup -88.9 ps at SS (u_slice3 and
  u_slice2 quad_valid and cfg_clear, the slice clk pins early on the
  extracted trunk), hold -61.8 ps at SS, -56.4 ps at FF.
- ECO (3,318 s): 924 new cells, 154 resized, whole route with 0 markers;
  setup -61.8 ps (TNS -1,295.3 ps), hold -1.7 ps at SS and -20.5 ps at FF;
  55,579 cells.
- Mend (3,732 s): slice clk pins padded from 425.5 to 448.7 ps up to 495.2
  to 498.7 ps (10 pads, target 487.8 ps). Port registers -138.3 to +32.8 ps
  from sign-off's mean at SS on the ECO's extraction: the branches that the
  tree stage had hooked at the median on its estimate came out up to 138
  ps early once routed; 303 pads on 103 registers (at most three each)
  left them at -72.0 to +32.8 ps. repair_design 1,065 cells, repair_timing
  to -14.7 ps, hold +13.0 ps at FF before the route; 1,480 new cells, 51
  resized. After the whole route (0 markers): setup -42.5 ps, hold -13.9
  ps at SS, -13.3 ps at TT and -13.2 ps at FF; the flavour passes took
  them to -19.8 ps (172 cells faster) and hold +8.4, -0.8 and -7.4 ps (58
  cells slower); the slew pass swapped 8 drivers and left 1.
- Skew (164 s): 4 clock gates' buffers slower (u_store_sequencer's output
  gate clones, setup -19.8 to -3.1 ps); port pass 12 swaps up the clock
  paths, worst port register -78.1 to -34.7 ps from the mean at SS
  (u_mask_return blend_valid[2] -78.1 to -34.5 ps through its leaf and
  three hook repeaters), hold at FF -7.4 to -5.3 ps.
- Final (220 s): 57,059 cells, utilisation 75.8%, SLVT 2.1%; setup -3.1
  ps (TNS -6.0 ps: u_mask_return's g_slice[2] mask gate enable, then
  bin_store_data[178] and u_slice3 cfg_clear), hold +8.4 ps at SS, -5.3 ps
  at FF (TNS -11.3 ps, three scan SI pins of u_mask_return and
  u_registers); slew 4 pins over 320 ps (place21673/A 407.0 ps,
  place19037/A 347.7 ps, _0989_/B 330.1 ps, _0824_/B 324.6 ps).

5 Sign-off and own checks
=========================

To be completed.

6 Open
======

To be completed.
