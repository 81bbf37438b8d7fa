==================================================================
Eighth top build: truthful slice views, slice clock pads
==================================================================

This record covers the slice views' new input checks, the trials behind
the mend and skew stages' new steps, and the eighth build of the top from
synthesis by make on them. The slice is the seventh build's
(runs/closure_build7.rst), unchanged but for its views.

1 Why the top and flat timing disagreed
=======================================

The seventh build's mended top read -2.6 ps at SS against the slice views
and -91.2 ps flat (runs/top_mend.rst section 8), both on the path from
g_pair[1].u_config_station valid_out into u_slice2 cfg_clear and on to
u_bin bin_write_data[114]. Timing the slice alone (sta, the slice's final
netlist and SS SPEF, constraints/zrop_slice_func.sdc, the driving cell left
out as in the views) separated the 88.6 ps into three terms.

1.1 Derates missing from the view
---------------------------------

With every input at the clock edge (input delay 0) and no clock
uncertainty, the setup value of an input is the period less its worst
setup slack and the hold value the negative of its worst hold slack. With
the SDC's derates set to 1.0 this reproduces the views to the fifth
decimal; with the SDC's 5% derates it does not:

==========================  =========  ============  ===========
cfg_clear, SS               The view   Derates 1.0   5% derates
==========================  =========  ============  ===========
setup, rise                 139.09     139.09        181.81
setup, fall                 145.81     145.81        188.21
hold, rise                  209.63     209.63        237.23
hold, fall                  219.88     219.88        248.10
==========================  =========  ============  ===========

write_timing_model leaves the derates out of its input checks. The
difference, 5% of the data path plus the capture clock path inside the
slice, cannot be added back at the top, since a timing check takes no cell
derate. The views' clock-to-output arcs are cell arcs and take the top's
derates.

1.2 The edge at the slice pin
-----------------------------

The same path from cfg_clear (fall) with an input transition set on the
port, setup slack at SS in the slice's own constraints:

===============  ==========
Input edge (ps)  Slack (ps)
===============  ==========
0                +31.3
60               +10.2
100              -0.2
150              -10.6
204              -18.5
===============  ==========

The routed top drove cfg_clear of u_slice2 with 204 ps, so the edge cost
49.8 ps inside the slice that the view's sharp-edge scalar did not show.

1.3 The slice clock
-------------------

On the ECO route's extraction the slice clk pins arrived (late, SS) at
507.1 to 542.8 ps, against a target of 572.1 ps (the top's median register
latency of 949.8 ps less the slice's insertion of 377.7 ps, the mean of the
view's clock tree paths, as the tree stage computes it). The tree stage's
estimate had put them at 558.1 to 577.8 ps. Every path from a station into
a slice lost 29 to 65 ps; the mend's whole route kept the trunk's delays
(u_slice2/clk 507.9 ps late on the mended route).

2 Changes
=========

- flow/abstract.tcl: after write_timing_model every input's setup and hold
  value is timed again as in 1.1 with the derates, setup at an input edge
  of 100 ps (SLICE_VIEW_INPUT_SLEW) and hold at a sharp edge, and every
  input but the clock carries max_transition 100. On the slice's views the
  2,276 values moved by +22.8 to +73.8 ps at SS, +13.0 to +47.9 ps at FF
  and +16.6 to +59.5 ps at TT. The routed slow view written again by the
  corrected script is identical byte for byte to the one the build uses.
  On the top's own Liberty (make handoff-views) an input's worst slack
  also covers recovery checks: rst_n's setup reads +114.3 ps against the
  model's -803.1 ps (trial on the seventh build's final database).
- flow/top_mend.tcl: step 0 pads each slice clk pin with BUFx12_L buffers
  until it is within 12 ps of the target of 1.3, on the extracted clock;
  part 1 reports the pins after the route. The run-time copies of the views
  are gone, since the views carry the input limit.
- flow/top_skew.tcl: a port-register pass (below).

The seventh build's final top timed on the new views (sta, its SS SPEF)
reads setup -76.5 ps at SS on u_slice2 cfg_clear, -57.6 ps on u_slice3
cfg_clear, -45.9 ps on u_slice2 quad_valid, against -91.2 ps flat with the
pin's 204 ps edge.

3 Trials on the seventh build's databases
=========================================

Mend step 0 to 3 without legalising or routing (MEND_ROUTE=0) on the
seventh build's ECO database, with the new views, the slice inputs at 100
ps and a slew margin of 25%:

=========================  ========  =========  ========  =========
Step                       SS WNS    SS TNS     FF hold   FF hold
                           (ps)      (ps)       (ps)      TNS (ps)
=========================  ========  =========  ========  =========
start                      -78.5     -980.0     -14.3     -37.0
slice clock pads (8)       -33.4     -567.2     -14.3     -69.4
repair_design (3,525)      -33.4     -521.6     -25.6     -811.2
repair_timing, sizing      -15.2     -112.6     -25.6     -811.2
hold flavours and buffers  -15.2     -112.6     +3.0      0.0
=========================  ========  =========  ========  =========

The pads: u_slice0 2 (520.5 to 566.1 ps), u_slice1 1 (542.8 to 565.0),
u_slice2 3 (507.1 to 575.8), u_slice3 2 (529.2 to 574.6).

The skew stage's port pass on the seventh build's mend database read the
worst port register 44.1 ps from the mean at SS (u_store_sequencer
ready_port), where sign-off had read 53.0 ps on its own extraction; with a
target of 45 ps it changed nothing, so the stage runs with 35 ps.

4 The eighth build
==================

make top-final from synthesis (flow commit 6acbdcd; abstract.tcl's
comment of 80150fa leaves the views unchanged) on the seventh build's
slice with the new views. Figures of each stage's own timing, SS setup and
worst hold over SS and FF, in ps; the stamps' times:

=====================  =========  =========  ===============  =========  ======
Stage                  SS WNS     SS TNS     Hold SS, FF      Markers    Time
=====================  =========  =========  ===============  =========  ======
tree, repaired         -26.3      -2,844.8   -105.8, -110.9   --         325 s
global route,          -25.8      -217.9     -87.9, -71.2     --         1043 s
repaired
detailed route         -73.4      -1,374.6   -65.0, -82.4     0          2628 s
ECO (whole route)      -86.5      -944.4     -0.4, -2.1       0          2976 s
mend, before route     -45.7      -413.4     +19.0, +4.5      --         --
mend, routed           -56.6      -652.9     +2.3, -15.4      0          3472 s
mend, final            -56.7      -576.1     +3.9, -10.5      --         (both
                                                                         parts)
skew                   -56.7      -229.4     +3.9, -10.5      --         121 s
=====================  =========  =========  ===============  =========  ======

The tree stage put the slice clk pins at 507.3 to 511.1 ps against a
target of 496.9 ps (median register latency 877.7 ps); the ECO's route
left them at 445.9 to 459.3 ps (late, SS) against 502.7 ps, and the mend
added 2 pads to each (8 in all), after which the routed pins read 494.5
to 504.8 ps against 499.1 ps, within 6 ps of the target and of each other.
repair_design in the mend added 974 cells (slice inputs held to 100 ps),
the hold passes 4 buffers and 8 flavour swaps. The final database has
54,594 cells (16,208 logic), utilisation 75.7%, SLVT 2.3%.

4.1 Flat timing
---------------

make flat-timing on the final databases (the seventh build's slice
netlist and SPEF in each of the four instances):

============  =========  ========  ==================================
Mode, corner  Setup      Hold      Worst path
============  =========  ========  ==================================
func SS       -56.7      +3.9      u_reset core_rst_n_q into
                                   u_mask_return g_slice[2] mask gate
                                   ENA (top-internal)
func FF       +114.6     +3.5
shift SS      +820.7     +36.4
shift FF      +909.0     +4.8
============  =========  ========  ==================================

Every slice port path passes at SS and FF (setup into the slices +4.6 to
+61.2 ps, was -91.2 ps; out setup +24.2 to +297.5 ps; hold in +109.3 to
+208.3 ps, out +62.6 to +106.7 ps). The flat worst equals the top's own
-56.7 ps on the same top-internal path. Against the views the top reads
-26.1 ps at u_slice3 quad_valid where flat timing reads +4.6 ps: the
view's setup assumes the 100 ps edge allowed at the pin, and the routed
pin has 11.9 ps.

4.2 What misses, and why
------------------------

- Setup, -56.7 ps at SS on four endpoints: u_reset core_rst_n_q (the core
  reset synchroniser's output, clocked at 872.7 ps) reaches the enables of
  the four u_mask_return mask gates through 837 ps of buffered wire, all
  SL already (eight hops of 87 to 160 ps); the gates' clock pins arrive at
  719.4 ps early (795.6 ps late), about 80 ps before the median register.
  The whole route of the mend made the reset's hops longer than the
  estimate before it; the mend's routed edits change flavours only.
- Setup, -26.1 ps at u_slice2 and u_slice3 quad_valid against the views:
  the far pair's quad station drives both slices through 190 ps of wire;
  flat timing reads +4.6 ps (section 4.1).
- Hold at FF, -10.5 ps on two scan shift paths (u_store_sequencer
  g_entry[0].stored[7] SI, u_input block_y[3] SI) after the mend's whole
  route; the routed hold pass changes flavours only and found no cell
  with setup slack to spare on them.
- Port registers: the skew stage's own timing reads u_mask_return
  blend_valid[3] 60.4 ps before the mean at SS: the mask gates' registers
  are early, as their gates are; the pass found no slower flavour for the
  gate (ICGx1 R).

The mask return's gated branch is the common cause of the first and the
last: its gates and registers are clocked 60 to 80 ps early. The next
build's fix belongs in the tree stage (the gated branch of u_mask_return
balanced to the median), and the reset's enable path needs repeaters that
hold through the whole route (a buffering repair before the mend's route,
or a reset copy near the mask return).

5 Sign-off
==========

``signoff run signoff/zrop_top.toml --record -j 4 --out
build/signoff/zrop_top`` on the eighth build's final database (signoff
1.6d, 5,057 s): SIGNOFF FAIL, 24 passed; failed clocks; open drc, slack,
electrical and levels. runs/signoff.csv holds the recorded figures.

=============  ======  ==========================================================
Check          Result  Figure
=============  ======  ==========================================================
slack          open    setup -56.7 ps at SS on 8 of 16,045 endpoints (u_reset
                       core_rst_n_q into u_mask_return g_slice[2] mask gate ENA);
                       hold -10.5 ps at FF, -3.4 ps at TT on u_store_sequencer
                       g_entry[0].stored[7] SI, +3.9 ps at SS; shift setup +95.3 ps
clocks         fail    port skew 57.6 ps at SS on 18 of 746 (u_load_router
                       in_data[2] late), 61.8 ps at TT and 63.6 ps at FF on 1
                       (u_mask_return blend_valid[2]); clock-pin slew 44.1 ps at TT
electrical     open    8 pins at SS: slice_id of the four slices 0.29 to 1.24 ns
                       against the views' 0.1 ns; _0954_/A 0.358 ns
drc            open    294 M4.S.2 inside the slice instances (the slice's rule),
                       384 of 1,920 windows
ir             pass    VDD 1.35% (9.44 mV), VSS 1.25% (8.76 mV)
routing, lvs   pass    0 router markers
power          pass    253.6 mW
gatesim        pass    24 of 24; quad latency 15 cycles
levels         open    the slice's own sign-off is OPEN (drc)
=============  ======  ==========================================================

Against the seventh build's mended top (runs/top_mend.rst section 8):
the slice-port misses are gone from both the top's and the flat timing,
and the slice clk pins meet their target; the new views made the top's
timing agree with flat timing, which moved the worst path into the top
(the core reset into the mask return's gate enables, hidden at -2.6 ps
before by views 23 to 74 ps optimistic on every slice input); port skew
rose from 53.0 to 63.6 ps, and the slice_id pins are now held to the
views' 100 ps.

6 Own checks on the eighth build
================================

=========================  ======  ===============================================
Check                      Result  Figure
=========================  ======  ===============================================
make check-slvt-top        pass    1,061 of 45,174 cells SLVT, 2.3%
make check-channel-top     pass    8.64 um between stacked slices
make check-floorplan-top   pass    13 chains, 6,559 of 6,559 scan flops
make check-scan-func       pass    scan ports reach and leave scan pins only
make scan-flush-top        pass    13 of 13 chains, no delays
make scan-flush-top-sdf    pass    13 of 13 chains at SS (scan_out 0.304 to 1.958
                                   ns after the edge) and at FF (0.159 to 1.262 ns)
make check-busplan-top     fail    15 layer items, as on the seventh build
make flat-timing           fail    func SS -56.7 ps (section 4.1)
=========================  ======  ===============================================

The flush with FF delays passes on the chain whose SI path misses hold by
10.5 ps in sign-off's timing: the simulation takes the SDF's delays
without the 5% derates and the 8 ps hold uncertainty, so it does not
stand in for the hold check.

7 Next
======

- u_mask_return's gated branch: balance its gates and registers to the
  median in the tree stage (they sit 60 to 80 ps early), which the port
  skew and the reset-to-enable path both need.
- The core reset's distribution to u_mask_return: repeaters that hold
  through the whole route, or a reset copy beside the mask return.
- A tie cell at each slice_id pin (constants over long wires): written
  after this build as flow/top_ties.tcl, sourced by the top's floorplan
  stage. On this build's floorplan database it gives the 8 slice_id pins
  a tie cell each and removes the one tie cell left without loads; it has
  not run through a build.
- The port registers' alignment drifts past 50 ps after the global route
  stage (SS -33.8 to +56.3 ps there already); the skew stage's flavour
  pass cannot move gated registers whose gate is of the R flavour.
