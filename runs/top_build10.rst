.. ===========================================================================
.. top_build10.rst : fabric reset mend, tenth build of both levels
.. ===========================================================================

=======================================================
Tenth build: fabric reset asserted at once, both levels
=======================================================

This record covers the mend of the AHB-Lite front end's fabric reset, the
review of the crossing that followed it, the trials on the top's clock
tree, and the tenth build of both levels by make from synthesis. The build
folder was empty at the start, so the slice was built again from its RTL,
which did not change.

1 Changes
=========

1.1 Fabric reset
----------------

The front end saw hresetn only through a plain two-stage synchronizer, so
fabric_rst_n fell two hclk edges after hresetn. At those edges the front
end went on serving an abandoned transfer: a write whose first data-phase
cycle met hresetn was loaded with the bus's reset-time data once the
previous handshake ended, and an IDLE in the first cycle after a one-edge
fabric reset got a wait state.

- rtl/zrop_sync_reset.sv: hresetn clears both stages of the front end's
  reset synchronizer at once (DFFASRHQNx1, the design's only flops with an
  asynchronous clear, not scanned); the release passes both stages as
  before. The top's synthesis may map DFFASRHQNx1 (flow/top.mk).
- rtl/zrop_top_ahb.sv: the held address and data are loaded at one hclk
  edge and req rises at the next only if fabric_rst_n is still high and
  blocked is not seen (state STATE_LOAD, one more wait state). A master
  that sees hresetn before the front end does could otherwise have its
  reset-time data written (section 2.1).
- tb/zrop_tests.sv, run fabric_reset: cut writes after LAYER0 with 0, 2 or
  12 idle cycles to OFFSET0/OFFSET1/CLEAR_VALUE, the 8 words of plane
  entry 9 and COMMAND written 0, with hresetn low across 1 to 4 edges and
  other data on ahb_hwdata, must leave the old value and start no
  command; an IDLE after a one-edge fabric reset must get hreadyout 1.

The new cases were run on the RTL of fd90e2f (a scratch worktree): the
fabric_reset run fails at all three clock ratios (IDLE: 8 of 8 cases; cut
writes after 2 or 12 idle cycles: 15 to 24 of 24 each). With no idle
cycle none fails there, because the old synchronizer had reset the front
end before the previous handshake ended. On the new RTL the bench passes
16 of 16 items.

1.2 Flow
--------

- flow/top_mend.tcl step 0b and flow/top_skew.tcl's port pass measure port
  registers against their clock's mean register latency over every clk
  register, midway between early and late, as sign-off does
  (::clock_arrival of the SDC's sdc.tcl). Up to the ninth build they took
  the port registers' own mean of late arrivals, about 40 ps after that
  reference at SS, and padded towards it.
- flow/top_mend.tcl: the routed slew pass swaps the drivers of nets over
  305 ps at any loaded corner (TOP_MEND_SLEW_CHECK); the ninth build's
  sign-off read 8 pins at FF up to 2.8 ps over the Liberty's 320 ps.
- scripts/flat_timing.tcl: the slices' fakeram_256x128 take the 10% derate
  of the slice's own constraints in both modes (was 5%).

2 Trials
========

2.1 Review of the crossing
--------------------------

A directed Icarus harness swept hresetn and rst_n across every phase of a
register and a plane write at clk/hclk 1.0/2.5, 3.0/2.5, 1.0/0.8 and slow
hclk, with setup-window subsets of the front end's flops and optional
crossing-path delays. On the RTL of 114a4b4 (reset asserted at once, no
load stage) every fabric-reset case held, but a master that saw hresetn
0.4 ns before the front end's flops had 0x5A5 written over 0x222, and a
core reset at hclk 8.0 ns with 0.6 ns on the req and blocked paths, or at
9.0 ns with none, gave ERROR with the write performed. The load stage and
the seven-period limit of interface 2.3 followed. The harness is kept as
make crossing-review (28 runs, 38,526 cases); it fails on the RTL of
114a4b4 (5 master-skew runs), on start_request without fabric_rst_n (15
runs) and at hclk 9 clk periods (3 core runs), and passes on this RTL.

2.2 Late port branches at the tree stage
----------------------------------------

A tree stage run on this build's placement with the slice's tree-stage
views (scratch folder) put the port registers -54 to +150 ps from the mean
at SS (placement estimate) and -50 to +130 ps at global route before the
alignment, -15.6 to +128.5 ps after it. The late ones are the north
strip's u_mask_return mask gates (96 registers, +148 to +151 ps): the
tree builder hung them on one leaf net from a level-three net at y = 242
um, 550 um south, which its clock net repair buffered as a chain of 12
small buffers. Three variants of a step that drives late branches afresh
through repeaters (hook_pin, as the SRAM clock pins) were tried:

==========================================  ===========================  ============================
Variant                                     Median register latency      Mask gates at the stage's end
==========================================  ===========================  ============================
no such step                                --                           +148 to +151 ps
every branch over 40 ps late (49 hooks)     733.8 to 794.2 ps            not measured
port branches, taps anywhere (14 hooks)     733.8 to 825.4 ps            +35 to +110 ps
port branches, taps within 300 um           733.8 to 733.9 ps            +285 to +287 ps
==========================================  ===========================  ============================

Taps anywhere loaded the delay chain ahead of the tree's root with the
hooks' first wires and moved the whole tree later; taps near the pins
gained little at the hook (25 to 35 ps) and the stage's later repair left
the gates later than without the step. None of the variants was kept.

2.3 Command start and LANES = 8
-------------------------------

A probe bound into the bench (scratch build) timed every bin command of
the bin, config, workload, random and core_reset runs: a clear or store
starts 4 edges after the COMMAND write when the slices are idle and 8 or
9 edges after the last earlier mask's launch under traffic, a load 1 edge
after the write. Interface 6 gives 9. The same bench on a copy of the RTL
with LANES = 8 gave 500, 500, 400 and 200 blocks per 1,000 cycles for
alternating pairs, one pair, L0/L1 in turn and one location (plan 4.4),
with correct masks and latency checks failing (up to 30 edges).

3 The slice
===========

``make slice-abstract-placed slice-views-cts slice-views`` built the slice
from synthesis at commit 114a4b4 (its RTL and flow are those of the
seventh build). Each stage up to the detailed route gave the seventh
build's figures again; the ECO's whole route differed slightly.

==============  ==========  ==========  ==================  ========
Stage           WNS (ps)    TNS (ps)    Hold SS, FF (ps)    Markers
==============  ==========  ==========  ==================  ========
global route    -12.5       -98.2       -51.4, -52.3        --
detailed route  -1.5        -4.9        12.9, -8.0          0
ECO             0.0         0.0         13.2, -1.6          --
mend, final     0.0         0.0         13.2, 3.9           0
==============  ==========  ==========  ==================  ========

``signoff run signoff/zrop_slice.toml --record -j 2 --out
build/signoff/zrop_slice`` at commit ec3193e (about 3,600 s beside the
top's tree stage and global route): SIGNOFF PASS, 28 passed (not
applicable: frozen, antenna, rebuilt, levels, faults, record). Setup
+10.6 ps at SS, hold +3.9 ps at FF (+13.0 ps at SS), port skew 40.0 ps,
clock-pin slew 54.2 ps, IR 0.42% (2.95 mV), power 53.8 mW, drc 0 markers,
lvs pass, gatesim 22 of 22, mutants pass. make scan-flush-slice: 2 of 2
chains (4,024 flops each). make check-slice: floorplan and SLVT (0.7%)
pass; the project's own 30 ps port window fails at +39.4 ps at SS
(u_fifo/write_select[8]), as in the seventh build (+38.7 ps).

4 The top
=========

``make top-place`` (commit 12fb28b) and ``make top-final`` (from the tree
stage on, with the slice's routed views; the route, ECO and mend at
fifteen threads from commit 0eba08d, the tree stage and global route at
eight as before):

- Synthesis: 16,135 logic cells, two DFFASRHQNx1 (the fabric reset
  synchronizer).
- Tree stage: clk register latency 798.1 to 1,141.3 ps, median 867.5 ps;
  slice clk pins 480.0 to 483.7 ps against a target of 485.1 ps (the
  slice's insertion 377.7 ps); 5 delay buffers ahead of the top's tree.
- Global route: port registers -47.7 to +132.7 ps from the mean at SS
  before the port alignment, -14.7 to +131.2 ps after it (9 buffers ahead
  of clock gates); the late ones are u_mask_return's 96 registers
  (section 2.2). Repaired: setup -11.2 ps, hold -119.6 ps at SS (one
  endpoint).
- Detailed route: 0 markers; setup -83.7 ps, hold -103.7 ps at SS.
- ECO: setup -89.5 ps at SS, hold +8.8 ps at SS and +3.2 ps at FF; 16,211
  logic cells, 54,419 cells.
- Mend: port registers -13.2 to +104.0 ps from the mean of 819.2 ps at SS
  (sign-off's measure), so no pad; repair_design 1,060 cells,
  repair_timing to -18.3 ps before the route; hold +15.0 ps at FF before
  the route; 1,086 new cells, 432 flavour swaps. After its whole route
  setup read -36.3 ps at SS on u_slice3 quad_valid (and -14.3 ps on
  u_slice2 quad_valid) against the views, as in the ninth build; 27 cells
  to a faster flavour; the slew pass swapped 5 drivers and left 2, with
  place21617/A at 371.7 ps and _0963_/A, _0986_/B at 322.8 ps.
- Skew: 13 port clock drivers to the SL flavour (u_mask_return leaves),
  worst port register 109.1 to 108.7 ps from the mean of 813.8 ps at SS;
  no capture clock change.
- Final: 16,211 logic cells, 55,505 cells, utilisation 75.7%, SLVT 2.1%;
  setup -36.3 ps (TNS -50.6 ps) at SS, hold +25.7 ps at SS and +9.2 ps at
  FF; 8 tie nets renamed. runs/zrop_top_gds.png is its merged GDS.

5 Sign-off and own checks
=========================

``signoff run signoff/zrop_top.toml --record -j 6 --out
build/signoff/zrop_top`` on the tenth build's final database at commit
ea3cd1e (about 4,400 s beside the own checks): SIGNOFF FAIL, 26 passed;
failed clocks; open slack and electrical. runs/signoff.csv holds the
recorded figures.

=============  ======  ====================================================
Check          Result  Figure
=============  ======  ====================================================
slack          open    setup -36.3 ps at SS, g_pair[1].u_quad_station
                       valid_out into u_slice3 quad_valid against the views
                       (2 of 16,038 endpoints); hold +25.7 ps SS, +13.7 ps
                       TT, +9.2 ps FF
clocks         fail    port skew 108.7 ps at SS, 89.0 ps at TT, 79.1 ps at
                       FF, all on u_mask_return's 96 registers (mean 813.7
                       ps at SS); clock-pin slew 46.7 ps
electrical     open    3 pins over 0.32 ns at SS, place21617/A 0.3717 ns
crossings      pass    the fabric reset's synchronizer with its
                       asynchronous clear is accepted
equiv, rtl     pass
gatesim        pass    24 of 24 items; quad latency 15 cycles
drc            pass    0 markers on 384 of 1,920 windows
lvs, routing   pass    0 router markers
ir             pass    1.25% (8.77 mV)
power          pass    253.4 mW
mutants        pass    survivor 18 of the draw, as before
=============  ======  ====================================================

Own checks on the same databases:

==========================  ======  ==========================================
Check                       Result  Figure
==========================  ======  ==========================================
make flat-timing            fail    func SS -17.1 ps (bin_store_ready into
                                    u_store_sequencer bin_store_data[116]);
                                    u_slice3 input -5.6 ps (quad_valid into a
                                    FIFO entry gate); func FF hold +3.9 ps;
                                    shift SS and FF pass
make check-floorplan-top    pass    utilisation 75.7%, pins, layers, chains
make check-channel-top      pass    8.64 um
make check-slvt-top         pass    2.1%
make check-busplan-top      fail    15 layer items
make check-scan-func        pass
make scan-flush-top         pass    13 of 13 chains without delays and with
                                    SDF at SS and at FF
make crossing-review        pass    28 runs, 38,526 cases
==========================  ======  ==========================================

Against the ninth build: setup -16.1 to -36.3 ps (the same quad_valid
path; the mend's whole route took it from -18.3 ps), hold +3.3 to +9.2 ps
at FF, port skew 63.9 to 108.7 ps (now all on the mask return, since the
mend and skew stages measure as sign-off does), electrical 8 to 3 pins,
flat -28.1 to -17.1 ps with the slices' SRAMs derated by 10%.

6 Open
======

- Port skew: the north strip's mask return needs a branch of its own,
  built apart from the tree builder's clustering (its clock pins off the
  net for the build and hooked from the trunk afterwards, as the slice
  pins and SRAMs are); section 2.2 records what did not work.
- quad_valid into the far slices: one station register drives both slices
  over one long hop; a copy of the valid register per slice is the
  remaining means.
- Three slew pins that the mend's pass could not swap; flat timing's
  bin_store_ready path; bus plan layers; the slice's own 30 ps port
  window; mutant survivor 18.
