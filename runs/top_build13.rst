.. ===========================================================================
.. top_build13.rst : slew stage, spine bus guides and slice port clocks
.. ===========================================================================

=================================================================
Thirteenth build: slew stage, spine bus guides, slice port clocks
=================================================================

The twelfth build left three figures behind those listed for the ninth:
the top's slew (4 pins over 320 ps, 407.0 ps worst), the bus plan's layer
items (15) and the slice's own port window (+39.4 ps against 30 ps). This
record gives the cause of each, the change made in the flow at that cause,
the trials that judged the changes, and the thirteenth build, which make
runs from synthesis at both levels on an empty build folder.

1 Causes and changes
====================

- Slice port window. The global route stage's port pass
  (flow/port_clock.tcl) puts delay buffers ahead of port registers that
  the placement estimate shows early, and leaves late ones alone. After
  the route and the ECO, u_fifo write_select[8] lay +38.7 ps from the mean
  at SS behind such a buffer, and no later stage moved a clock edge. The
  slice's mend (flow/slice_mend.tcl) now ends with a port pass on the
  ECO's extraction: for each port register over 25 ps from the mean, worst
  first, the clock buffers and gates ahead of it take the next faster
  flavour where it is late and the next slower where it is early. A swap
  stays only where the register comes closer to the mean, no port register
  moves further out than it was (0.5 ps allowed for the mean's own shift)
  and than the window, functional setup and hold (scan_en free) stay where
  they were or at their targets, and the clock pins stay within 55 ps.
- Top slew. The mend's whole route draws some long hops up to twice as
  long as the ECO's, and their drivers are of the SL flavour already or
  a slice output, so the routed flavour passes cannot mend them. A new
  stage (flow/top_slew.tcl, make top-slew) puts one BUFx6f repeater midway
  between the driver and its loads' centre on each net over 305 ps at any
  corner on the mend's extraction, legalises only the repeaters, draws the
  changed nets and their neighbours' again by an incremental global route,
  and then draws every signal wire again by the detailed router from the
  guides. make top-reskew then runs the skew stage's passes on its
  extraction, and top-final takes that database.
- Bus plan layers. The plan puts every spine bus's long north-south runs
  on M7. On a trial global route of this build's placed top (section 2.1)
  the router's usage map shows every gcell over the slices with its M7
  and M6 tracks used, while no M7 guide lies there, and the spine's M7 is
  partly taken by other nets. The router assigns layers from the bottom up,
  so most runs stay on M3 and M5 over the spine. flow/bus_guides.tcl now
  moves, after each global route (the global route stage, the ECO, the
  mend and the slew stage), each vertical guide of a bus bit's net on M3
  or M5 longer than 20 um to M7, with via guides at both end gcells, in its
  own column or up to 8 gcells beside it with M6 jogs at both ends, where
  every gcell under it has an M7 track left in the router's usage. Narrow
  buses go first. The guides are written in the router's own form, so that
  the incremental routes of the later stages read them back.

2 Trials before the build
=========================

2.1 Bus guides on a trial global route
--------------------------------------

A global route of the thirteenth build's placed top (4_place.odb, without
its clock tree; the route stage's layers and adjustments, 83 s, no
overflow) was measured on its guides, counting a bit as off M7 where the
longest north-south guide of its nets is on another layer and over 20 um,
as make check-busplan-top counts wires. Before the lift 15 of the 16
stations had bits off M7, as the twelfth build's routed check reads.

=====================================  ======================  ================
Lift                                   Runs lifted (left)      Stations off M7
=====================================  ======================  ================
none                                   --                      15
own column, bus order as found         1,930 (3,855)           15
own column, narrow buses first         1,828 (3,957)           12
up to 8 gcells beside, narrow first    2,151 (3,634)           8
up to 20 gcells beside                 2,208 (3,577)           8
up to 40 gcells beside                 2,272 (3,513)           8
=====================================  ======================  ================

With 8 gcells, every bit of the slice reset, status, store request, clear
and near mask stations runs on M7 except 6 of g_pair[0]'s 33 clear bits and
1 of its 8 status bits; the quad, load beat and store data stations of both
pairs keep 93 to 242 bits off M7. The probe's figures for one row at half
height: M7 9 of 9 tracks used in every gcell over a slice and 2 to 8 of 9
over the spine.

A detailed route of the 10,507 bus nets alone from the lifted guides (every
other net marked special and without guides, four threads) went from 3,412
markers after its first iteration to 290, 134 and 0; the same route from
the unlifted guides had 641 after its first. The session then stopped in a
double free after the route, so its wires were not checked.

2.2 Slice port pass on the route's extraction
---------------------------------------------

The pass ran on the thirteenth build's 7_route.odb and its extraction
before the ECO finished (hold loop left out):

=========================================================  ========  ================
Rule for keeping a swap                                    Swaps     Worst (ps, SS)
=========================================================  ========  ================
driver's own registers and all port registers no worse     24        39.1 to 32.2
no port register further out (no tolerance)                0         39.1 to 39.1
no port register further out, 0.5 ps for the mean's shift  20        39.1 to 32.3
=========================================================  ========  ================

Without a tolerance nothing was kept, because each swap moves the mean and
with it every other register outside the window. With the tolerance the
late side ended within 25 ps (+24.5 ps); the early side kept
u_fifo/g_entry[0].entry[143] at -32.3 ps. Its leaf buffer also drives
entry[146] behind a delay buffer of the global route's port pass, which the
route left +31.0 ps late, so no flavour of a shared driver moves one without
pushing the other out.

3 The build
===========

make slice-views, make check-slice and make top-final ran from synthesis
on an empty build folder (flow of commit ca68b30), the top's placement
beside the slice's route.

3.1 Slice
---------

The following table gives the slice's stages, from the flow's summaries.

==================  =======  ==============================================================
Stage               Time     Figures
==================  =======  ==============================================================
synthesis           64 s     34,328 logic cells, 42,588 in all
global placement    134 s
placement           86 s     52,262 cells, utilisation 54.9%
clock tree          401 s
global route        1,685 s  60,679 cells, SLVT 0.7%, utilisation 57.3%; FF hold -0.9 ps
detailed route      2,375 s  0 markers
ECO                 2,443 s  FF hold -2.4 ps
mend                1,120 s  1 hold swap; port pass 22 swaps, worst 38.7 to 33.3 ps
final               186 s    60,699 cells, SLVT 0.8%; setup met at SS, hold +7.7 ps SS, +4.8 ps FF
==================  =======  ==============================================================

``signoff run signoff/zrop_slice.toml --record`` at commit ca68b30 (1,234 s
beside the top's tree stage): SIGNOFF PASS, 28 passed. Setup +11.8 ps at SS
(u_sample view_z[23] into u_depth new_depth[195]), hold +4.8 ps at FF, port
skew 30.5 ps at SS (u_fifo/g_entry[0].entry[143]; 40.0 ps on the tenth
build), 23.9 ps at TT and 24.3 ps at FF, clock-pin slew 54.0 ps at TT, IR
drop 0.42%, power 53.9 mW, drc, lvs, routing, gatesim and mutants pass.

make check-slice on the final database: floorplan and SLVT (0.8%) pass;
the port window, which counts from the late arrival where sign-off takes
the midway one, fails at SS and passes at TT and FF.

======  ==================  ====================================================
Corner  Twelfth build       Thirteenth build
======  ==================  ====================================================
SS      +39.4 ps (fail)     -33.3 ps at u_fifo/g_entry[0].entry[143] (fail)
TT      +36.0 ps (fail)     -26.0 ps at u_fifo/g_entry[3].entry[142] (pass)
FF      --                  -26.3 ps at u_fifo/g_entry[3].entry[142] (pass)
======  ==================  ====================================================

3.2 Top
-------

The top was placed against the slice's tree views while the slice routed,
and its tree stage read the slice's routed views. The following table
gives its stages as they ran, from the flow's summaries (setup at SS, hold
at SS and FF).

=================  =======  =========  ===========  ==============  ==========================================
Stage              Time     WNS (ps)   TNS (ps)     Hold (ps)       Notes
=================  =======  =========  ===========  ==============  ==========================================
synthesis          29 s     --         --           --              16,211 logic cells
placement          83 s     0.0        0.0          12.7            ideal clocks; power grid 202 s, global
                                                                    placement 273 s
clock tree         1,557 s  -50.9      -5,155.9     -69.2, -59.1    repaired; 51,933 cells, SLVT 1.4%
global route       2,270 s  -35.6      -3,154.0     15.4, 12.1      repaired; 0 congested places, 54,392 cells
detailed route     2,848 s  -114.0     -3,609.5     5.6, -12.0      0 markers (12,950, 1,529, 946, 16, 1, 1,
                                                                    0); FF hold misses on 27 SI, 4 D pins
ECO                2,888 s  -123.6     -1,622.1     15.5, 2.2       737 new cells, 190 resized; whole route 0
                                                                    markers (15,458 after its first iteration)
=================  =======  =========  ===========  ==============  ==========================================

After the ECO's incremental global route the bus guides lifted 451 more
runs (347 beside their column) and left 2,876. The ECO's worst paths end
at the far pair's slice inputs: g_pair[1].u_config_station valid_out into
u_slice3 and u_slice2 cfg_clear (-123.6 and -122.1 ps; launch clock 923.3
ps, 44 ps after the tree's median, and 280 ps through four repeaters on
the hop), then quad_dzdy[63] (-99.7 ps) and quad_z0[32] (-70.6 ps). The
same endpoint read -30.4 ps on the global route's estimate (the router's
own layers, before the lift) and -114.0 ps on the detailed route; the
eleventh build's route moved its worst path by a similar 64 ps. The mend
and the skew stage mend such paths by new repeaters and clock flavours.
The mend's first session read -59.9 ps (TNS -270.0 ps) at SS and +15.0 ps
hold at FF before its whole route, with 1,338 new cells, 67 resized and 591
flavour swaps, and its bus guide pass lifted 522 more runs; its route was
running when this record was written.

The bus guides lifted 2,081 runs on M3 and M5 to M7 (974 beside their
column) and left 3,076. Counted on the guides as in section 2.1, 7 of the
16 stations keep bits off M7: the quad and load beat stations of both
pairs (241 and 218 bits of g_pair[0]'s, 185 and 116 of g_pair[1]'s), the
store data stations (30 and 79 bits) and g_pair[0]'s clear station (4 of
33 bits).

The detailed route drew the lifted guides to 0 markers in 2,848 s (the
seventh build's route went from 10,639 markers after its first iteration
to 0 in 3,442 s); of the 12,950 markers after its first iteration, 379
were shorts on M7 and 295 cut spacings on V6. ``make check-busplan-top`` on the
detailed route (6_route.odb):

===========================  ==================  ==================
Station                      Twelfth build       Thirteenth, route
===========================  ==================  ==================
g_pair[0].u_quad_station     39 of 269 on M7     33 of 269
g_pair[1].u_quad_station     fail                85 of 269
g_pair[0].u_load_station     fail                55 of 268
g_pair[1].u_load_station     fail                163 of 268
g_pair[0] store data         fail                231 of 257
g_pair[1] store data         fail                183 of 257
g_pair[0].u_config_station   fail                29 of 33
other 9 stations             8 fail, 1 pass      all bits on M7
layer items failed           15                  7
===========================  ==================  ==================

Stations, places, widths and feedthroughs pass as before.

4 Not run or open
=================

- The top's mend, skew, slew, reskew and final stages, the top's
  sign-off, flat timing, the own checks of the final top and the scan
  flushes of the top were not run to their end in this session. The slew
  stage has therefore not yet run on a top build.
- The route of the bus nets alone (section 2.1) stopped with a double free
  after its last iteration, so its wires were not checked; the build's
  own route (section 3.2) is the routed evidence.
- The slice's own port window still misses 30 ps at SS by 3.3 ps, on a leaf
  shared by an early register and one behind a global-route delay buffer.
