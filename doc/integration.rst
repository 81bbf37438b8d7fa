.. ===========================================================================
.. integration.rst : notes for integrating backnang-zrop into the GPU
.. ===========================================================================

================================
backnang-zrop integration notes
================================

1 Design
========

backnang-zrop is the multi-view depth test backend of the XR headset GPU. It
is delivered as one hard block, zrop_top, which contains four hardened
slices (zrop_slice) around a central spine and four plane buffer SRAMs. The
GPU places zrop_top twice and so holds eight slices. Both copies use the
same views, and each has its own rasterizer, blend, bin stream and AHB-Lite
connections and its own 4 KB AHB-Lite window. Ports and registers are
specified in *backnang-zrop interface*, and the floorplan, budgets and
clocking in *backnang-zrop design plan*.

These notes describe the design after four changes to the build of record:
the slice clk pin moves to the middle of its spine edge, the top gets 13
scan chains, every zrop_top port gets a register, and the clk trunk becomes
a scripted trunk on M5 to M7. Measured figures come from the build of
record (flow at commit a0968e5, RTL at bec7867) or from the run named with
them, and are to be replaced from the next build of record. A figure that
is marked planned has not been measured yet.

2 Instances and outline
=======================

zrop_top measures 235.008 x 794.88 um. The following table gives its slice
instances. The right slice of each pair is the left one mirrored about the
spine (MY), with the same netlist, LEF and timing views.

==========  ====  ==================  ===========
Instance    Quad  Origin (um)         Orientation
==========  ====  ==================  ===========
u_slice0    0     (0, 86.4)           R0
u_slice1    1     (138.24, 86.4)      MY
u_slice2    2     (0, 440.64)         R0
u_slice3    3     (138.24, 440.64)    MY
==========  ====  ==================  ===========

The pins of zrop_top lie on its own track grid, so an origin on a grid of
1.728 um in x and 8.64 um in y keeps them on the GPU's tracks in both
copies. The following table gives the pin sides. South and north pins are
on M5, west pins on M4.

================================  =====  =====================================
Ports                             Edge   Place
================================  =====  =====================================
rast\_, bin_load\_, bin_store\_   south  along the south band
clk, rst_n                        south  at the foot of the spine (x 98.7 um)
blend\_                           north  along the north strip
ahb\_, hclk, hresetn, scan\_      west   within the lowest 86.4 um
VDD, VSS                          M9     bumps, section 6
================================  =====  =====================================

The LEF of zrop_top obstructs M1 to M9 over the whole block. The GPU routes
nothing over it and joins its supply at the bumps.

3 Slice pins and mirroring
==========================

Every signal pin of zrop_slice is an M4 shape on the spine edge (x = 96.672
to 96.768 um in the slice's own frame), one pin on every eighth M4 track,
0.384 um apart, in groups that face the stations they serve. The following
table gives the groups from south to north with their places in the build
of record, measured from the slice origin.

=======================================  =====  ===================  ==========
Pins                                     Count  y (um)               Faces
=======================================  =====  ===================  ==========
quad\_ and quad_credit                   254    1.008 to 98.184      quad
                                                                     station
load\_                                   267    98.544 to 200.712    load
                                                                     station
store\_ request and data                 268    201.072 to 303.624   store
                                                                     stations
cfg_clear, cfg_clear_value, clear_done,  38     303.984 to 318.216   config and
idle, rst_n, slice_id                                                status
                                                                     stations
scan_en, scan_in, scan_out               5      318.960 to 320.520   scan ports
mask\_                                   25     320.880 to 330.120   mask
                                                                     station
=======================================  =====  ===================  ==========

clk moves to the slot nearest the middle of the edge, 172.8 um up the 345.6
um edge (planned, flow/slice_floorplan.tcl reports its place), so that the
slice's tree reaches half the height each way. The pins above it move one
slot north, and the order is otherwise unchanged.

Mirroring keeps every y position. The pins of u_slice1 and u_slice3 lie on
their west edge at the same heights as those of u_slice0 and u_slice2 on
their east edge, and the M2, M4 and M6 tracks and the rows of all four
instances lie on the top's tracks and rows. The vertical M1, M3 and M5
tracks of a mirrored slice lie half a pitch off the top's, which does no
harm because no slice pin is on a vertical layer and the top routes no
vertical layer below M7 over a slice. The slices have no feedthrough ports.

4 M6 tracks over the slices
===========================

A slice routes on M1 to M6 and leaves a third of its M6 tracks to the top's
east-west routes. In every 8.64 um of slice height a band of 45 M6 tracks
(2.88 um) is blocked for the slice's router and left open in its LEF, 1,800
of 5,400 tracks over the 345.6 um height (40 bands). The bands repeat with
the 8.64 um grid, so they lie on the same top tracks in all four instances
and in both orientations. The slice's M6 power straps and power pins lie
outside the bands. M7 over the slices is free for the top, which uses it for
the spine buses and the M7 power straps.

5 Clocks
========

5.1 Clock entry
---------------

The following table lists the clocks that the GPU provides.

=======  ===========  ========================================================
Port     Frequency    Requirement
=======  ===========  ========================================================
clk      1.0 GHz      running whenever rst_n is low, because every flip-flop
                      is reset synchronously
hclk     400 MHz      asynchronous to clk, running whenever hresetn is low
both     100 MHz      from the tester in scan shift, with scan_en at 1
=======  ===========  ========================================================

clk enters at the foot of the spine. A scripted trunk of repeaters about 150
um apart runs north in the spine on M5 to M7, with double width and spacing,
to one tap between the pairs that lies as far from the near pair's clk pins
as from the far pair's. Equal branches run from the tap to the four slice
clk pins, and one branch runs back south to the root of the top's own tree.
Delay buffers at that root and pads at the slice pins balance the slices
against the top's registers. hclk feeds only the AHB-Lite front end at the
west end of the south band.

5.2 Insertion delay
-------------------

The top drives each slice clk pin at the top's median register latency less
the slice's own insertion delay, so that the registers of both levels are
clocked together. The following table gives the slice's insertion delay
from its timing views (build of record), the clock tree paths of the clk
pin.

======  ===================  ===================
Corner  Shortest path (ps)   Longest path (ps)
======  ===================  ===================
SS      343.6                480.7
TT      253.3                384.8
FF      204.8                328.6
======  ===================  ===================

The following table gives the arrival at each slice clk pin from the clk
port at SS. In the build of record the trunk was routed on M2 to M7, and
u_slice2's pin arrived about 840 ps after the port after routing, against
559 ps at the tree stage (run record top_final, section 4). The scripted
trunk on M5 to M7 makes the four arrivals equal by construction.

==========  ==============================  ================================
clk pin     Build of record, tree stage     Scripted trunk
==========  ==============================  ================================
u_slice0    546.2 ps                        planned equal to the others
u_slice1    560.6 ps                        planned equal to the others
u_slice2    558.6 ps, about 840 ps routed   planned equal to the others
u_slice3    549.8 ps                        planned equal to the others
==========  ==============================  ================================

The top's median register latency at the tree stage of the build of record
was 973.0 ps at SS. The next build of record gives all four pins from the
tree stage's report and from the routed database.

6 Power
=======

6.1 Hookup
----------

zrop_top has one supply pair, VDD and VSS. Its grid has M1 and M2 rails, M5
and M6 straps in the south band, the spine and the north strip, M7 straps
(0.544 um, two in every 10.368 um) over the whole block that drop onto the
slices' M6 straps, and an M8 and M9 mesh (1.6 um straps, 10.8 um apart per
supply) that the bumps feed. The following table gives the bumps.

======  ============  =====  ==========================  =====================
Supply  Pitch         Count  Columns x (um)              Rows
======  ============  =====  ==========================  =====================
VDD     86.4 um       30     35.68, 122.08, 208.48       10, from y = 0.64 um
VSS     86.4 um       27     41.12, 127.52, 213.92       9, half a pitch north
                                                         of the VDD rows
======  ============  =====  ==========================  =====================

Each bump has a 16 um pad on an M9 strap of its own net. The sign-off
configuration of the top lists the feed points on M9 under each pad, 2 um
apart. The LEF of the build of record gives VDD and VSS only as M8 pins at
the east and west die edges. The M9 pins under the bump pads are planned
for the hand-off LEF, and until then the GPU takes the bump places from
this table.

A slice carries M1 and M2 rails, M5 and M6 straps, and M5 straps over each
SRAM column to the SRAMs' M4 supply pins. Its M6 straps (0.288 um, one pair
in every 8.64 um, outside the reserved bands) are the power pins of its LEF,
and the top's M7 straps reach them through vias at a cut pitch of 0.078 um.

6.2 Static IR drop
------------------

The 3% limit is shared between the levels because their drops add: 2.0% for
the top from the bumps to every cell, SRAM and slice pin, and 1.0% for the
slice from its M6 pins. The GPU's drop up to the bumps comes on top. The
following table gives the measured drops.

==========  ======  ===============================================================
Level       Limit   Build of record
==========  ======  ===============================================================
zrop_slice  1.0%    0.53% (VSS)
zrop_top    2.0%    3.54% (VSS, at a plane buffer SRAM); VDD not judged, because
                    one feed point lay beyond the straps' ends
==========  ======  ===============================================================

6.3 Power
---------

``make power-activity`` simulates both final netlists in the bench's
workload (+test=workload) and reads the activity of 1,000 cycles of its
alternating stream, one block accepted in every cycle, into OpenSTA with the
extracted parasitics at TT. The SRAMs count at the figures of the IR
analysis, 3.0 mW per fakeram_256x128 and 1.5 mW per fakeregfile_64x64,
because the kit's SRAM views are typical-only and carry no real power. Every
figure that includes them is an estimate. The following table gives the
result on the build of record's final netlists (1,000 blocks and 4,000 masks
in the window, 826,043 pins annotated, 36,446 not).

============  ======  ==========  =====================  =====================
Level         SRAMs   Logic (mW)  SRAM (mW, estimate)    Total (mW, estimate)
============  ======  ==========  =====================  =====================
u_slice0      8       19.72       24.0                   43.72
u_slice1      8       19.75       24.0                   43.75
u_slice2      8       19.76       24.0                   43.76
u_slice3      8       19.75       24.0                   43.75
top's cells   4       10.85       6.0                    16.85
zrop_top      36      89.84       102.0                  191.84
============  ======  ==========  =====================  =====================

Two backends therefore take about 384 mW (estimate) at the full block rate.
The unannotated pins belong mostly to inverters and buffers that the
simulator folded into their neighbours, and OpenSTA propagates activity to
them. The simulation has no delays, so glitch power is not included.

7 Resets
========

7.1 Sequence
------------

Each reset is asynchronous at its port, active low, and enters through a
two-stage synchronizer. hresetn clears its synchronizer at once, and rst_n
is sampled by its own. Each must stay low across at least one rising edge
of its clock. The following table gives the core reset sequence, where R0 is
the first clk edge at which the top's core logic takes its reset values and
R1 the first at which it is out of reset (planned edges, from the design
plan's section 2.3).

=========  ===================================================================
Edge       Event
=========  ===================================================================
R0         top core logic, stations and credit counters reset
R0 + 3     slices reset (pipeline, FIFO, write buffers, bin engine)
R1         top out of reset, at least R0 + 16, tag counter and BLOCKS at 0
R1 + 3     slices out of reset
R1 + 4     first of the 12 credit pulses from each slice
R1 + 6     credits counted at the top, rast_ready may rise
=========  ===================================================================

The slices receive the stretched reset through three registered stages
(launch register, the pair's own g_pair[p].u_reset_station, slice input
register), the same for both pairs. After R1, rast_ready rises within 40 edges.

hresetn must be released synchronously to hclk, as AHB-Lite requires, so
that a transfer presented in the first cycle after release is captured.

7.2 One domain alone
--------------------

The following table gives what a reset of one domain alone does.

=========  =======================================  ===========================
Reset      Cleared                                  Kept running or unchanged
=========  =======================================  ===========================
rst_n      quad pipeline of both levels, every      AHB-Lite front end, which
           credit, any bin command, all             answers ERROR while the
           configuration registers; rast_ready,     core is in reset; bin depth
           bin_load_ready, blend_valid and          store and plane buffer
           bin_store_valid are 0 until acceptance   contents
           reopens
hresetn    AHB-Lite front end, returned to idle     configuration, block
           with ahb_hreadyout high                  traffic and bin commands in
                                                    the core domain
=========  =======================================  ===========================

A request that is in the crossing when hresetn asserts is performed in full
and its response dropped, and one that had not reached the crossing is not
performed. The port behaviour is specified in *backnang-zrop interface*,
sections 2.1 and 2.2.

8 Scan
======

Every flip-flop is scanned, with SDFHx1 flops whose only output is QN,
except the two stages of the fabric reset synchronizer, which hresetn
clears asynchronously and no ASAP7 scan flop can hold. hresetn must be high
in scan shift and capture, so that they stay at 1. The
ports are scan_en, scan_in[12:0] and scan_out[12:0] on the west edge. Chains
stay within one clock domain and need no lockup latch. The following table
gives the 13 chains.

=======  =====  ===============================  =====================================
Chain    Clock  Path                             Length (flops)
=======  =====  ===============================  =====================================
0 to 7   clk    scan_in[2s+k], chain k of slice  4,024 each, measured on the slice of
                s, scan_out[2s+k]                the build of record
8        hclk   AHB-Lite front end               103 in the tenth build
9 to 12  clk    the top's own core flops, port   planned a quarter each of the top's
                registers included               clk flops, 6,454 in the build of
                                                 record before the port registers
=======  =====  ===============================  =====================================

A full load takes as many 10 ns shift cycles as the longest chain has flops,
about 40.2 us for 4,024. Whether a chain inverts depends on the number of
flops and inverters in it; ``make scan-flush-top`` traces each chain, reports
its parity and flushes it.

Outside shift (scan_en at 0) the GPU must leave scan_out unread and may drive
scan_in with any value: the scan flops then pass their D inputs and ignore SI.
On that ground the func constraints make the setup checks of chains 0 to 7
false (they cross about 650 um of the die and a slice); their hold checks stay,
and shift mode times them in full. ``make check-scan-func`` shows on the final
databases that scan_in[0..7] reach only the slices' scan_in pins and, inside
the slice, only SI pins, and that every scan_out is driven by a scan flop.

9 Spine buses
=============

The long buses of the top run north and south over the spine on M7 and pass
one station per pair, as *backnang-zrop spine bus plan* gives with their
widths, stations, layers and places. 907 wires cross the channel between
the pairs, against about 1,200 in the requirements. Every link between the
top and a slice uses valid and credit, never ready, and each quad credit
returns through its pair's status station, so the credit loop is 11 edges
for both pairs and the slice FIFO of 12 keeps one block per cycle. The bus
plan derives how many stations fit within the 20-cycle bound and gives the
slack of each credit hop. It is held to the routed top by ``make
check-busplan-top``, which on the twelfth build's routed top passes every
station, place and width and fails the layer of 15 station groups, whose
north-south runs went to M3 and M5. After each global route the flow now
moves such runs to M7 in the route guides where M7 has tracks left
(flow/bus_guides.tcl).

10 Port budgets
===============

10.1 zrop_top
-------------

The following table gives the budgets that the hand-off SDCs carry. An input
budget is the delay outside the block after the clock edge, an output
budget the time needed outside the block before the next edge. Each port is
timed with a BUFx2_ASAP7_75t_R driver and a 10 fF load, against the register
nearest the mean clock arrival. Every port has a register of its own at the
block edge.

==================================  =====  =====  ======  ======
Ports                               Mode   Clock  Input   Output
==================================  =====  =====  ======  ======
rast\_                              func   clk    450 ps  450 ps
blend\_                             func   clk            500 ps
bin_load\_, bin_store\_             func   clk    550 ps  550 ps
ahb\_, scan chain 8                 func   hclk   1.0 ns  1.0 ns
scan chains 0 to 7 and 9 to 12      func   clk    450 ps  450 ps
every port                          shift  both   2.0 ns  2.0 ns
==================================  =====  =====  ======  ======

10.2 Slices
-----------

One set of budgets holds for all four slice instances. In func every slice
port has an input delay of 350 ps and an output delay of 350 ps, and in
shift 2.0 ns, with a BUFx2_ASAP7_75t_R driver and a 10 fF load. Every
functional slice input goes straight to a register, with at most buffering
between, and every slice output comes straight from a register.

The budget is derived from the top's side of a port path at SS. A path
outside the slice has a station's clock-to-output of about 60 ps, about 80
ps of buffered M7 and up to 60 ps of clock skew between the levels, 200 ps
at worst. 350 ps leaves 150 ps for the top's repair and gives the slice 1,000
- 350 - 30 = 620 ps after the setup uncertainty. The same budget applies
to all four instances, although the far pair's quad station stands up to
about 250 um south of its quad pins, farther than the wire of this
derivation. The flat timing below shows how each instance fares.

``make flat-timing`` times both final netlists flat with their SPEF and
prints the worst path through each instance's inputs and outputs. The
following table gives its figures in func, setup at SS and hold at FF, in
ps, for the tenth build's slice and the twelfth build's top
(runs/top_build12.rst section 5).

==========  ==========  ==========  ==========  ==========
Instance    In setup    In hold     Out setup   Out hold
==========  ==========  ==========  ==========  ==========
u_slice0    52.8        14.3        211.9       78.0
u_slice1    51.1        12.7        166.3       62.7
u_slice2    31.9        86.5        60.4        18.6
u_slice3    38.6        95.8        17.6        26.2
==========  ==========  ==========  ==========  ==========

The seventh build's top, before the slice views carried the derates and
the input edge described below, read -10.0 to -91.2 ps of input setup
(runs/top_mend.rst section 6).

The seventh build's input misses had two causes, both in the slice's
views as then written, and a third in the top's clock:

- Derates. write_timing_model gives each input's setup and hold as a scalar
  timed without the SDC's timing derates (5% early and late), and the top
  cannot add them back, since a timing check takes no cell derate. On the
  seventh build's slice at SS, cfg_clear (fall) had a setup value of 145.8
  ps in the view and 188.2 ps with the derates; the views' inputs were 23
  to 74 ps optimistic at SS.
- Input edge. The scalars were timed for a sharp edge, and the views set no
  slew limit on the inputs. The worst path above, from
  g_pair[1].u_config_station into u_slice2 cfg_clear, had 204 ps of slew at
  the pin, which costs 49.8 ps inside the slice against a sharp edge.
- Slice clock. The routed trunk reached the slice clk pins 29 to 65 ps
  (late arrival at SS) before the tree stage's target (the top's median
  register latency less the slice's insertion delay), which its estimate
  had met; every path into a slice lost that much.

The views are now written with both fixed (flow/abstract.tcl): after
write_timing_model, every input's setup and hold value is timed again with
the derates, from the input at the clock edge with no clock uncertainty
(the top adds its own), setup with an input transition of 100 ps
(SLICE_VIEW_INPUT_SLEW in flow/slice.mk) and hold with a sharp edge, and
every input except clk carries max_transition 100 ps. With these views the
top's timing of the seventh build's final database reads -76.5 ps at SS on
u_slice2 cfg_clear, against -91.2 ps flat with that pin's 204 ps edge and
-2.6 ps against the earlier views. The budget of this section is therefore
a contract of three terms: 350 ps of input delay, at most 100 ps of
transition at every slice input, and the slice clk pin within about 12 ps
of the top's median register latency less the insertion delay of the
view's clock tree paths. The top's mend stage pads the slice clk pins to
that target on the extracted clock. An integrator who places the slice
holds the same three terms; the views' max_transition makes any
repair_design see the second.

11 AHB-Lite
===========

Every legal transfer inserts hclk wait states while it crosses to the core
domain, and their number is not fixed. A transfer waits longer while a plane
buffer access meets a setup read, and one that follows another at once also
waits for the previous handshake to return to idle. Masters must not rely
on a count. Errors take the usual two cycles, IDLE and BUSY transfers get a
zero-wait OKAY, and every transfer during a core reset gets ERROR.

12 Hand-off views
=================

``make handoff`` builds both levels to their final databases and the
slice's views, each stage only when its inputs changed, and then collects
the views of each level into build/handoff/LEVEL/. ``make handoff-views``
collects them from the databases as they stand, without a rebuild. The views
are copies, never committed, and build/handoff/manifest.txt lists them with
their checksums. The following table gives the views and the target that
makes each.

=======  ===============================  ==========================================
View     Files                            Made by
=======  ===============================  ==========================================
GDS      zrop_top.gds (slices merged),    make top-final; zrop_slice.gds by make
         zrop_slice.gds                   slice-final
LEF      zrop_top.lef                     make handoff-views (flow/handoff.tcl)
LEF      zrop_slice.lef, M6 bands open    make slice-views (flow/abstract.tcl)
         for the top
Liberty  LEVEL_slow.lib (SS),             zrop_slice: make slice-views;
         LEVEL_typical.lib (TT),          zrop_top: make handoff-views
         LEVEL_fast.lib (FF)              (flow/abstract.tcl), each corner in a
                                          session of its own
netlist  LEVEL.v, LEVEL.pg.v (with        make slice-final, make top-final
         supplies), routed, with scan
SPEF     LEVEL_SS.spef, LEVEL_TT.spef,    make slice-final, make top-final
         LEVEL_FF.spef
SDC      LEVEL_func.sdc, LEVEL_shift.sdc  make handoff-views (flow/handoff.tcl)
=======  ===============================  ==========================================

Each Liberty view is written with only its own corner loaded, so that a
fast view never takes the slow clock-to-output. The top's Liberty is timed
on the slice view of the same corner. The kit has one set of extraction
rules, so the three SPEF files of a level hold the same extraction. The
hand-off SDC is written by OpenSTA from the project's constraints on the
final database: each budget names the clock pin of the register nearest the
mean clock arrival, and the file reads without the sign-off command's
helpers. The bus plan and the budgets of section 10 go with the views.

In the test of ``make handoff-views`` on the build of record the whole
collection took 9 minutes at four threads.
