=======================================================================
Ninth top build: core reset trunk, port register pads, empty SRAM cells
=======================================================================

This record covers the changes made on the eighth build's findings
(runs/top_build8.rst section 4.2), the trials behind them, the slice's new
GDS and sign-off, and the ninth build of the top by make from its
floorplan stage (flow/top_ties.tcl, new there, is an input of that stage).
The slice's netlist, database and views are the seventh build's
(runs/closure_build7.rst); only its GDS is new.

1 Changes
=========

- flow/top_place.tcl, core reset trunk: the loads of the core reset
  (u_reset core_rst_n_q, behind its inverter) above 0.6 of the die's
  height (TOP_RESET_TRUNK_NORTH; 106 of 836 loads: u_mask_return, the
  near pair's mask stations and the top stations) move behind a chain of 9
  BUFx12f SL repeaters 100 um apart (TOP_RESET_TRUNK_SPACING), east along
  the south band, north up the spine and on to the loads' centre; the
  other 730 loads move behind one buffer beside the driver
  (reset_rest). The 41 buffers that the global placement's repair had put
  on the net come off first, and repair_design buffers both parts again.
- flow/top_mend.tcl: step 0b pads the clock pin of each port register
  that arrives more than 30 ps before the port registers' mean (late, SS)
  with up to 3 BUFx2 R buffers beside it; step 2 may rebuffer
  (MEND_SETUP_BUFFERING=1); hold is mended to 12 ps over its target before
  the mend's route (MEND_ROUTE_HOLD_MARGIN).
- flow/top_skew.tcl, port pass: a register is found through the timer
  (the database escapes the brackets in its names, so that the eighth
  build's pass found no driver for any port register with a bracket in
  its name and swapped none); a swap stays where the worst deviation of
  the driver's own port registers falls and the worst over all does not
  rise; a driver may step twice (SL to L to R).
- flow/gds.py and flow/top_gds.py: the kit's SRAM cells (fakeram_256x128
  in the slice, fakeregfile_64x64 in the top) stay empty in the GDS
  (MACRO_LAYOUT=empty), as the kit's own platform leaves them
  (GDS_ALLOW_EMPTY = fakeram.* in its config.mk). Up to the eighth build
  they were streamed from their LEFs with the pins as drawn metal.

2 Trials
========

2.1 The reset register at the die's centre
------------------------------------------

The first change tried moved the reset register and its inverter to the
die's centre (117.5, 397.4) um before repair_design. On the eighth build's
global placement the placed top then met setup at placement (ideal
clocks), but on the ninth build's global placement (which differs by the
tie cells of flow/top_ties.tcl) repair_design's tree of the whole net ran
990 ps from the register to the mask gate enables, with a first hop of
244 ps to a wire buffer, and the placed top read -81.8 ps there. That
build was stopped after its tree stage and the change replaced by the
trunk. With the trunk, on the same global placement, the mask gate
enable of g_slice[2] is reached 709 ps after the clock edge at placement:

::

   u_reset/core_rst_n_q$_DFF_P_/QN    59.1
   u_reset/_26_/Y                     83.3
   reset_trunk_1/Y .. reset_trunk_9/Y 144.0 .. 591.5  (53 to 61 ps a hop)
   u_mask_return/load_slew23120/Y     649.2
   u_mask_return/_427_/Y              709.0
   slack (ideal clocks)               +199 ps (was -81.8 with the move)

A tree stage run on the eighth build's global placement with the register
moved (scratch folder) gave a median register latency of 877.8 ps, as the
eighth build's 877.7 ps: the move itself did not change the tree. The
ninth build's tree stage gave 981.9 ps (section 4).

2.2 The skew stage's port pass on the eighth build
--------------------------------------------------

Run again on the eighth build's mended database (scratch folder) with the
two fixes of section 1, the pass swapped 3 clock drivers where it had
swapped none: two u_load_router leaf drivers L to SL for in_data[102] and
in_data[114] (+50.3 and +50.5 ps from the mean), and wire24244 SL to L
for blend_valid[1] (-60.4 ps), the worst deviation going from -60.4 to
-56.5 ps. The early blend_valid registers have no slower flavour left,
hence the mend's pads.

2.3 The mend's port pads on the eighth build
--------------------------------------------

Step 0b alone, on the eighth build's ECO database and extraction (scratch
folder, the session stopped after the step): 7 pads on 4 of 747 port
registers, u_distributor rast_ready 846.3 to 896.5 ps, u_mask_return
blend_valid[0] 849.8 to 873.5, blend_valid[1] 840.2 to 881.5 and
blend_valid[3] 839.4 to 881.4 ps, against a mean of 887.7 ps.

2.4 The slice with empty SRAM cells
-----------------------------------

The seventh slice build's GDS with the fakeram_256x128 cell's 1,242 shapes
cleared (a scratch copy) was given to ``signoff run --only drc,lvs`` with
a scratch configuration naming that GDS: drc passed (3 of 3 items; "black
boxes with no layout, taken as their LEF pins: fakeram_256x128"; the 8
M4.S.2 markers of every slice build are gone) and lvs passed. The
markers had lain between pin squares and power stripes 24 nm apart inside
the kit's abstract as the flow had streamed it, a layout that the kit
itself does not draw. The zrop_slice:drc 'tool:' row therefore had no
cause in the command, and is removed.

3 The slice's sign-off
======================

``make slice-views`` ran the slice's final stage again for the new
flow/gds.py (the database, netlist, extraction and the four views came out
byte for byte as before; the views' SHA-256 sums were compared), and
``signoff run signoff/zrop_slice.toml --record -j 2 --out
build/signoff/zrop_slice`` at commit d14e0bd gave SIGNOFF PASS, 28 passed
(not applicable: frozen, antenna, rebuilt, levels, faults, record), in
2,938 s beside the top's detailed route:

=============  ======  ====================================================
Check          Result  Figure
=============  ======  ====================================================
drc            pass    0 markers (24,499 in the 14 rules that stock blocks
                       break too, not judged); 70 of 350 windows
lvs            pass    7 of 7 items; fakeram_256x128 a black box of its LEF
                       pins
slack          pass    setup +11.8 ps at SS, hold +4.8 ps at FF
clocks         pass    port skew 39.5 ps, clock-pin slew 54.0 ps
ir             pass    0.42% (2.95 mV)
power          pass    53.8 mW
gatesim        pass    22 of 22 items; quad latency 15 cycles
=============  ======  ====================================================

The recorded figures equal those of the seventh build's run, so
runs/signoff.csv is unchanged. scripts/sram_drc_case.sh now needs a GDS
streamed with MACRO_LAYOUT=metal and fails on an empty SRAM cell (seen on
the new fakeram.gds).

4 The ninth build
=================

make top-final from the floorplan stage (flow commit e37a31d; the final
stage at d92cce5 for the empty SRAM cells and again at 8961322, below) on
the seventh build's slice. Figures of each stage's own timing, SS setup and
worst hold at SS and FF, in ps, with the stamps' times:

=====================  =========  =========  ===============  =========  ======
Stage                  SS WNS     SS TNS     Hold SS, FF      Markers    Time
=====================  =========  =========  ===============  =========  ======
placed (ideal clocks)  0.0        0.0        +12.6            --         76 s
tree, repaired         -13.7      -679.0     -163.2, -126.5   --         647 s
global route,          -28.3      -1,267.8   -72.5, -64.4     --         2168 s
repaired
detailed route         -95.8      -934.4     -78.0, -69.1     0          2998 s
ECO (whole route)      -124.0     -8,287.4   +9.3, -7.7       0          3078 s
mend, before route     -6.8       -115.2     +17.8, -1.8      --         --
mend, routed           -22.2      -711.4     +10.7, +1.4      0          --
mend, final            -16.1      -24.5      +10.7, +3.0      --         3029 s
skew                   -16.1      -19.6      +9.4, +3.0       --         111 s
final                  -16.1      -19.6      +9.4, +3.0       --         179 s
=====================  =========  =========  ===============  =========  ======

- Reset trunk (placement): 41 buffers removed from core_rst_n, 106 loads
  behind 9 repeaters over 821.9 um from (25.2, 56.5) to (117.4, 786.0) um,
  730 behind reset_rest. The mask gate enables are not among the 20
  worst setup endpoints of the clk group in the global route, detailed
  route, ECO and final reports; the worst paths there are port paths.
- Tree stage: median register latency 981.9 ps (eighth build 877.7 ps;
  section 2.1 shows that the reset register's place did not cause this),
  slice clk pins 601.2 to 605.0 ps against a target of 601.5 ps with 5
  pads each.
- Global route: port registers -77.3 to +68.6 ps from the mean at SS
  before the port alignment, -39.4 to +67.0 ps after it (17 buffers ahead
  of clock gates); 1,850 hold endpoints before the repair.
- ECO: the worst path was bin_store_ready into u_store_sequencer
  bin_store_data[245], -124.0 ps, through ECO hold buffers (BUFx2 R) on
  the enable's fanout net (one driving 9 loads at 164 ps of slew),
  captured by registers clocked 72 ps before the port budget's reference;
  u_slice2 and u_slice3 quad_valid -86.9 and -90.1 ps.
- Mend: the slice clk pins took 2 or 3 pads each (538.5 to 559.4 ps to
  603.4 to 609.2 ps; after the route 604.3 to 609.8 ps against 618.5 ps);
  316 port register pads on 228 of 747 port registers (mean 1001.6 to
  1011.4 ps); repair_design 1,004 cells; repair_timing with rebuffering
  took setup at SS from -124.0 to 0.0 ps before the route; hold 409
  flavour swaps and 736 buffers in eight rounds (the port pads had taken
  hold at FF from -7.4 to -27.1 ps); after the whole route 627 cells to a
  faster flavour and one slew driver to SL.
- Skew: 2 clock gates' buffers to a slower flavour (u_store_sequencer
  output gate clones 4 and 6); the port pass swapped none: the worst port
  register, u_mask_return blend_valid[1] at -56.0 ps from the mean (SS),
  has a leaf driver with no slower flavour, and no swap lowered the
  deviation of a driver's own registers without raising the worst.
- Final: 58,701 cells (16,206 logic), utilisation 75.9%, SLVT 1.9%. The
  first final stage wrote a netlist in which the 8 slice_id tie cells of
  flow/top_ties.tcl and their nets had one name each; iverilog and the
  sign-off's rtl, structure, crossings, equiv and gatesim checks stopped
  on it ("already been declared"), so that sign-off run was stopped. The
  final stage now renames such nets (suffix _net, commit 8961322) and was
  run again; its timing is unchanged. The worst paths at SS: u_slice3
  quad_valid -16.1 ps against the views, u_store_sequencer
  bin_store_data[147] and [89] -2.6 and -0.9 ps; 8 pins over the 320 ps
  slew limit by up to 2.8 ps, all on one repeater's net into
  u_store_sequencer (wire40139).

4.1 Flat timing
---------------

make flat-timing on the final databases (the seventh build's slice
netlist and SPEF in each of the four instances), run again after the
final stage's rename with the same figures:

============  =========  ========  ==================================
Mode, corner  Setup      Hold      Worst path
============  =========  ========  ==================================
func SS       -28.1      +9.4      bin_store_ready into
                                   u_store_sequencer
                                   bin_store_data[147] (top-internal)
func FF       +120.4     +0.3
shift SS      +823.6     +40.5
shift FF      +909.5     +0.5
============  =========  ========  ==================================

Every slice port path passes at SS and FF: setup into the slices +9.4
(u_slice3) to +75.5 ps, out of them +35.6 to +207.2 ps; hold into them
+104.7 to +119.1 ps at SS and +6.3 to +21.5 ps at FF, out of them +7.5 to
+68.3 ps at FF. The top's own final timing reads -2.6 ps on the flat
worst path; flat timing takes the port budget's reference, the mean clock
arrival of the port registers, as 1007.7 ps at SS. The cause of the 25.5
ps between the two was not examined.

5 Sign-off
==========

``signoff run signoff/zrop_top.toml --record -j 4 --out
build/signoff/zrop_top`` on the ninth build's final database at commit
8961322 (signoff 1.6d, about 4,500 s): SIGNOFF FAIL, 26 passed; failed
clocks; open slack and electrical. runs/signoff.csv holds the recorded
figures. A first run on the final stage's first netlist was stopped after
rtl, structure, crossings, equiv and gatesim stopped on the tie nets'
names (section 4).

=============  ======  ==========================================================
Check          Result  Figure
=============  ======  ==========================================================
slack          open    setup -16.1 ps at SS on 2 of 16,040 endpoints
                       (g_pair[1].u_quad_station valid_out into u_slice3
                       quad_valid, against the views); hold passes at every
                       corner (+9.4 ps SS, +8.0 ps TT, +3.3 ps FF)
clocks         fail    port skew 63.9 ps at SS on 183 of 746 port registers
                       (u_load_router in_data[252] late, mean 922.0 ps); TT
                       46.4 ps and FF 36.6 ps pass; clock-pin slew 42.6 ps
electrical     open    8 pins over 0.32 ns at FF (func and shift), worst
                       u_store_sequencer/_12972_/B 0.3228 ns; the slice_id
                       inputs no longer appear
drc            pass    0 markers on 384 of 1,920 windows; fakeregfile_64x64 a
                       black box of its LEF pins (294 M4.S.2 markers inside
                       the slices on the eighth build)
levels         pass    the slice's own sign-off is SIGNOFF PASS
routing, lvs   pass    0 router markers
ir             pass    1.26% (8.80 mV)
power          pass    254.1 mW
gatesim        pass    24 of 24; quad latency 15 cycles
equiv, rtl     pass
=============  ======  ==========================================================

Against the eighth build: setup -56.7 to -16.1 ps (the core reset path is
gone), hold -10.5 to +3.3 ps at FF, drc and levels now pass, electrical 8
pins at SS to 8 pins at FF by up to 2.8 ps; port skew rose from 57.6 ps on
18 registers to 63.9 ps on 183 at SS: the ninth build's tree put the
registers 104 ps later at the median (981.9 against 877.7 ps) and the
port registers wider apart already at global route (-77.3 to +68.6 ps
against -33.7 to +56.4 ps), and the mend's 316 pads lifted the early
registers but left the late u_load_router input registers over the new
mean.

6 Own checks on the ninth build
===============================

=========================  ======  ===============================================
Check                      Result  Figure
=========================  ======  ===============================================
make check-slvt-top        pass    953 of 49,281 cells SLVT, 1.9%
make check-channel-top     pass    8.64 um between stacked slices
make check-floorplan-top   pass    13 chains, 6,559 of 6,559 scan flops
make check-scan-func       pass    scan ports reach and leave scan pins only
make scan-flush-top        pass    13 of 13 chains, no delays (after the rename)
make scan-flush-top-sdf    pass    SS: 13 of 13 chains; the FF run was still
                                   running at the record's commit, not recorded
make check-busplan-top     fail    14 layer items (15 on the eighth build)
make flat-timing           fail    func SS -28.1 ps (section 4.1)
=========================  ======  ===============================================

The first scan-flush-top, on the final stage's first netlist, failed in
iverilog's compile on the tie nets' names (section 4); it passed on the
renamed netlist.

7 Next
======

- Port skew: the late port registers (u_load_router in_data, +63.9 ps at
  SS) need an earlier leaf, which neither the mend's pads nor the flavour
  pass give; the tree stage should balance the port registers to their own
  mean before the global route, where they already spread over 146 ps.
- u_slice3 quad_valid -16.1 ps against the views: one station drives both
  far slices; a copy of the valid register per slice, or a repeater on the
  hop before the mend's route.
- bin_store_ready into bin_store_data: flat timing reads -28.1 ps where the
  top reads -2.6 ps; the ECO's hold buffers on the enable's fanout net
  (section 4) are the path's first cost.
- 8 pins at FF on one repeater's net: the mend's slew pass judges SS only.
- flow/top_ties.tcl should name the tie nets apart from their cells at the
  source (the final stage's rename covers it now).
- Bus plan layers, mutant survivors 18, 91 and 108, and the slice's port
  skew against the project's own 30 ps stay open.
