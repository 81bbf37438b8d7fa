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

``signoff run signoff/zrop_slice.toml --record -j 2 --out
build/signoff/zrop_slice`` at commit 2d509d5 on the tenth build's slice
(beside the top's tree stage and global route, 3,000 s): SIGNOFF PASS, 28
passed, with the tenth build's figures (setup +10.6 ps at SS, hold +3.9 ps
at FF, port skew 40.0 ps, power 53.8 mW).

``signoff run signoff/zrop_top.toml --record -j 6 --out
build/signoff/zrop_top`` on the eleventh build's final database at commit
44c2f88 (3,936 s beside the own checks): SIGNOFF OPEN, 27 passed; open
slack and electrical, each on its row in signoff/pending; nothing failed.
runs/signoff.csv holds the recorded figures.

=============  ======  ====================================================
Check          Result  Figure
=============  ======  ====================================================
slack          open    setup -3.1 ps at SS (u_reset core_rst_n_q into
                       u_mask_return's g_slice[2] mask gate enable; 3 of
                       16,038 endpoints, -6.0 ps in all); hold -0.8 ps at
                       TT and -5.3 ps at FF (u_mask_return blend_valid[1]
                       into g_slice[0].tag[7] SI; 3 endpoints, -11.3 ps in
                       all), in func and shift
clocks         pass    port skew 34.7 ps at SS, 30.1 ps at TT, 33.7 ps at
                       FF (u_load_router in_layer[8] and u_mask_return
                       blend_valid[2], both early); clock-pin slew 51.1 ps
                       at TT
electrical     open    4 pins over 0.32 ns at SS, 2 at TT, 1 at FF;
                       place21673/A 0.407 ns
crossings      pass
equiv, rtl     pass
gatesim        pass    24 of 24 items; quad latency 15 cycles
drc            pass    0 markers
lvs, routing   pass    0 router markers, 0 opens of 49,045 nets
ir             pass    1.26% (8.79 mV) on VSS, 1.25% on VDD
power          pass    254.1 mW
mutants        pass
levels         pass
=============  ======  ====================================================

Own checks on the same databases:

==========================  ======  ==========================================
Check                       Result  Figure
==========================  ======  ==========================================
make flat-timing            fail    func SS -29.7 ps (bin_store_ready into
                                    u_store_sequencer bin_store_data[178],
                                    top-internal; the top's own timing reads
                                    -2.1 ps there); every slice port path
                                    passes (+26.0 ps at worst, u_slice3's
                                    outputs); func FF hold -5.3 ps (the
                                    top's scan SI pins); shift SS passes;
                                    shift FF hold -0.7 ps (blend_valid[0]
                                    output)
make check-floorplan-top    pass    utilisation 75.8%, pins, layers, chains
make check-channel-top      pass    8.64 um
make check-slvt-top         pass    2.1%
make check-busplan-top      fail    15 layer items, as in the tenth build
make check-slice            fail    port window +39.4 ps at SS against the
                                    project's 30 ps (+36.0 TT, +34.2 FF);
                                    floorplan and SLVT (0.7%) pass
make scan-flush-top         pass    13 of 13 chains without delays (6,558
                                    top flops, the slices' 8 chains); the
                                    SDF flushes were not run on this build
==========================  ======  ==========================================

make check-slice had not printed a floorplan verdict since its 'M6 bands
free of signals' item was written: the item called dbWire getShapes,
which this OpenROAD lacks, and the check stopped there (the tenth build's
record took the items printed before it for a pass). The item now walks
the wires with the wire decoder (commit c7aac72); it passes on the slice
and fails on a copy of it with one M6 wire put inside a band.

Against the tenth build: setup -36.3 to -3.1 ps, port skew 108.7 ps to
34.7 ps (clocks pass), hold +9.2 to -5.3 ps at FF (the mend's whole route
left three scan SI pins), slew 3 to 4 pins (371.7 to 407.0 ps), flat
func -17.1 to -29.7 ps on the same top-internal path, with every slice
port path now passing (u_slice3 quad_valid was -5.6 ps).

6 Open
======

- Top slack: setup -3.1 ps at SS on 3 endpoints and hold -5.3 ps at FF,
  -0.8 ps at TT on 3 scan SI pins. The mend's whole route moves routed
  timing by tens of ps (setup -14.7 to -42.5 ps, hold at FF +13.0 to
  -13.2 ps across it), and the flavour passes after it found nothing more
  (a second round on the skew stage's database, scratch run, changed
  nothing); the misses need buffers, that is new wires.
- Top slew: 4 pins over 320 ps on nets that the mend's route drew long;
  repeaters by an incremental route diverged (section 3.2).
- The tree stage hooks late branches at the median on its placement
  estimate; routed, the hooked branches came out up to 138 ps early, and
  the mend's three pads a register and the skew stage's flavours had to
  take them back. Hooking at the median of the routed estimate, or more
  pads, would leave less to the later stages.
- Flat timing: -29.7 ps on bin_store_ready into bin_store_data; bus plan
  layers; the slice's own 30 ps port window; mutant survivor 18.
