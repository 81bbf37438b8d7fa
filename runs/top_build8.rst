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

(to follow)
