.. ===========================================================================
.. runs.rst : table of the runs of both levels
.. ===========================================================================

==============
Runs of record
==============

The following table gives the stage reached and the main figures of each run
that decided something. Setup and hold are the flow's own summaries at SS
(hold at FF where both are given), from estimated parasitics before detailed
routing and from extracted ones after it. Figures of the top rest on the
slice's views and are estimates. Area is the utilisation of the core,
standard cells and SRAMs together.

==============================  =====  ================  ========  =========  ================  ==========  =======  ======  ===================
Run                             Level  Stage reached     WNS (ps)  TNS (ps)   Hold (ps)         Overflow    DRC      Area    Record
==============================  =====  ================  ========  =========  ================  ==========  =======  ======  ===================
first placement                 slice  detailed place    0.0       0.0        22.4              --          --       54.0%   slice_place.rst
trial global route              slice  global route      -102.8    --         --                --          --       54.0%   slice_trial_route.rst
FIFO head register              slice  global route      -56.8     -233       --                --          --       54.2%   slice_rtl_timing.rst
first top placement             top    detailed place    0.0       0.0        11.6              --          --       --      top_place.rst
registered bank enables         slice  global route      -4.7      -4.7       32.9 SS, 7.8 FF   0           --       57.0%   slice_route.rst
slice to GDS                    slice  final, sign-off   -32.5     -698.6     30.4 SS, 6.5 FF   0           6        57.0%   slice_route.rst
top, clock tree views           top    global route      -745.6    -115,513   -234.8, -492.2    99,388      --       --      top_route.rst
top, first detailed route       top    stopped in DR     --        --         --                --          162,424  --      top_route.rst
second slice build              slice  final, sign-off   -14.8     -14.8      15.6 SS, -3.5 FF  0           0        57.6%   slice_final.rst
top to GDS, band 86.4 um        top    final, sign-off   -101.1    -1,094.8   -36.2, -139.2     0           0        75.4%   top_final.rst
top, clocks on M5-M7 (trial)    top    global route      -111.7    -1,061.7   15.5, 11.2        0           --       75.4%   top_final.rst
third slice build, route        slice  detailed route    -17.2     -43.0      -32.2, -64.0      0           0        57.6%   closure_build.rst
third slice build, sign-off     slice  final, sign-off   -17.2     -43.0      -32.2, -64.0      0           0        57.6%   closure_build.rst
slice ECO                       slice  stopped in DR     --        --         --                --          --       --      closure_build.rst
top trunk trials, tree stage    top    clock tree        --        --         --                --          --       75.4%   closure_build.rst
spine M7 adjustment (trial)     top    global route      --        --         --                left        --       --      closure_build.rst
third top build                 top    global route      -460.4    -7,231.3   -49.1, -76.3      0           --       75.5%   closure_build.rst
fourth slice build, route       slice  detailed route    0.0       0.0        -41.6, -46.8      0           0        57.5%   closure_build4.rst
fourth slice build, sign-off    slice  final, sign-off   4.1       0.0        -41.6, -47.0      0           0        57.5%   closure_build4.rst
fourth slice ECO                slice  stopped in DR     --        --         --                --          --       --      closure_build4.rst
top on tree views (trial)       top    global route      -5.0      -8.2       9.1, -55.4        0           --       75.3%   closure_build4.rst
fourth top build                top    global route      -11.8     -16.9      -89.6, -70.2      0           --       75.4%   closure_build4.rst
port register trials            slice  global route      --        --         --                --          --       --      closure_build5.rst
fifth slice build, route        slice  detailed route    0.0       0.0        -8.8, -7.2        0           0        57.5%   closure_build5.rst
fifth slice ECO, whole route    slice  ECO               0.0       0.0        16.8, 2.2         --          0        57.5%   closure_build5.rst
fifth slice build, sign-off     slice  final, sign-off   7.3       0.0        16.6, 2.2         0           0        57.5%   closure_build5.rst
top trunk at layer width        top    detailed route    -40.7     -140.3     -0.4, -18.7       0           0        75.4%   closure_build6.rst
sixth top ECO (three runs)      top    stopped in DR     --        --         --                --          --       --      closure_build6.rst
sixth top, sign-off, no ECO     top    final, sign-off   -40.7     -140.3     -0.4, -18.7       0           0        75.4%   closure_build6.rst
top port alignment (trial)      top    global route      --        --         --                --          --       --      closure_build6.rst
slice leaf reach 20 um (trial)  slice  global route      --        --         --                --          --       --      closure_build6.rst
slice slew rule (scratch)       slice  global route      0.0       0.0        16.1, -0.9        0           --       --      closure_build6.rst
seventh slice build, route      slice  detailed route    -1.5      -4.9       12.9, -8.0        0           0        57.3%   closure_build7.rst
seventh slice ECO and mend      slice  ECO, mend         0.0       0.0        14.1, 4.8         --          0        57.3%   closure_build7.rst
seventh slice build, sign-off   slice  final, sign-off   11.8      0.0        14.6, 4.8         0           0        57.3%   closure_build7.rst
seventh top build, GR           top    global route      -18.7     -467.8     -120.0, -86.4     0           --       75.5%   closure_build7.rst
seventh top build, route        top    detailed route    -72.9     -595.7     -113.7, -85.2     0           0        75.5%   closure_build7.rst
seventh top build, ECO          top    ECO, final        -33.4     -523.6     8.1, -14.3        --          0        75.5%   closure_build7.rst
top mend, changed nets only     top    stopped in DR     --        --         --                --          886      75.5%   top_mend.rst
top mend, whole route           top    mend, final       -7.8      -38.7      31.6, 3.5         --          0        75.5%   top_mend.rst
top skew stage                  top    skew              -2.6      -2.6       30.5, 3.5         --          0        75.5%   top_mend.rst
eighth top build, GR            top    global route      -25.8     -217.9     -87.9, -71.2      0           --       75.7%   top_build8.rst
eighth top build, route         top    detailed route    -73.4     -1374.6    -65.0, -82.4      0           0        --      top_build8.rst
eighth top build, ECO           top    ECO               -86.5     -944.4     -0.4, -2.1        --          0        75.7%   top_build8.rst
eighth top build, mend          top    mend              -56.7     -576.1     3.9, -10.5        --          0        75.7%   top_build8.rst
eighth top build, sign-off      top    final, sign-off   -56.7     -229.4     3.9, -10.5        --          0        75.7%   top_build8.rst
reset at die centre (trial)     top    placement         -81.8     -7,586.3   12.6              --          --       74.8%   top_build9.rst
slice, empty SRAM cells         slice  sign-off          11.8      0.0        14.6, 4.8         0           0        57.3%   top_build9.rst
ninth top build, GR             top    global route      -28.3     -1,267.8   -72.5, -64.4      0           --       --      top_build9.rst
ninth top build, route          top    detailed route    -95.8     -934.4     -78.0, -69.1      0           0        --      top_build9.rst
ninth top build, ECO            top    ECO               -124.0    -8,287.4   9.3, -7.7         --          0        75.8%   top_build9.rst
ninth top build, mend           top    mend              -16.1     -24.5      10.7, 3.0         --          0        75.9%   top_build9.rst
ninth top build, final          top    final             -16.1     -19.6      9.4, 3.0          --          0        75.9%   top_build9.rst
ninth top build, sign-off       top    final, sign-off   -16.1     -16.4      9.4, 3.3          --          0        75.9%   top_build9.rst
tenth slice build, GR           slice  global route      -12.5     -98.2      -51.4, -52.3      0           --       56.5%   top_build10.rst
tenth slice build, route        slice  detailed route    -1.5      -4.9       12.9, -8.0        0           0        57.3%   top_build10.rst
tenth slice ECO and mend        slice  ECO, mend         0.0       0.0        13.2, 3.9         --          0        57.3%   top_build10.rst
tenth slice build, sign-off     slice  final, sign-off   10.6      0.0        13.0, 3.9         0           0        57.3%   top_build10.rst
late branches (trials)          top    clock tree        --        --         --                --          --       --      top_build10.rst
tenth top build, GR             top    global route      -11.2     -351.4     -119.6, -82.3     0           --       75.7%   top_build10.rst
tenth top build, route          top    detailed route    -83.7     -1,728.8   -103.7, -67.9     0           0        75.7%   top_build10.rst
tenth top build, ECO            top    ECO               -89.5     -1,332.0   8.8, 3.2          --          0        75.7%   top_build10.rst
tenth top build, mend           top    mend              -36.3     -50.6      25.7, 9.2         --          0        75.7%   top_build10.rst
tenth top build, final          top    final             -36.3     -50.6      25.7, 9.2         --          0        75.7%   top_build10.rst
tenth top build, sign-off       top    final, sign-off   -36.3     -50.6      25.7, 9.2         --          0        75.7%   top_build10.rst
late branches, tree (scratch)   top    clock tree        -48.7     -4,411.3   -66.5, -59.3      --          --       75.6%   top_build11.rst
slew repeaters (trial)          top    stopped in DR     --        --         --                --          747      --      top_build11.rst
eleventh top build, GR          top    global route      -24.8     -766.5     -61.6, -54.6      0           --       --      top_build11.rst
eleventh top build, route       top    detailed route    -88.9     -3,721.1   -61.8, -56.4      0           0        --      top_build11.rst
eleventh top build, ECO         top    ECO               -61.8     -1,295.3   -1.7, -20.5       --          0        --      top_build11.rst
eleventh top build, mend        top    mend              -19.8     -85.9      8.4, -7.4         --          0        --      top_build11.rst
eleventh top build, final       top    final             -3.1      -6.0       8.4, -5.3         --          0        75.8%   top_build11.rst
mend, slew margin 40% (trial)   top    stopped in GR     --        --         --                --          --       --      top_build12.rst
skew passes, eleventh mend      top    skew              +0.2      0.0        14.6, 3.1         --          0        75.8%   top_build12.rst
twelfth top build, mend         top    mend              -19.8     -85.9      8.4, -7.4         --          0        --      top_build12.rst
twelfth top build, final        top    final, sign-off   +0.2      0.0        14.6, 3.1         --          0        75.8%   top_build12.rst
slew repeaters, whole route     top    detailed route    -0.5      -0.5       14.6, 2.3         --          0        75.8%   top_build12.rst
bus guides on M7 (trial)        top    global route      --        --         --                0           --       --      top_build13.rst
thirteenth build, GR            slice  global route      0.0       0.0        16.1, -0.9        --          --       57.3%   top_build13.rst
thirteenth build, route         slice  detailed route    -1.5      -4.9       12.9, -8.0        --          0        57.3%   top_build13.rst
thirteenth build, ECO           slice  ECO               0.0       0.0        14.1, -2.4        --          0        57.3%   top_build13.rst
thirteenth build, final         slice  final             0.0       0.0        7.7, 4.8          --          0        57.3%   top_build13.rst
thirteenth build, tree          top    clock tree        -50.9     -5,155.9   -69.2, -59.1      --          --       75.6%   top_build13.rst
thirteenth build, GR            top    global route      -35.6     -3,154.0   15.4, 12.1        0           --       --      top_build13.rst
thirteenth build, route         top    detailed route    -114.0    -3,609.5   5.6, -12.0        --          0        --      top_build13.rst
thirteenth build, ECO           top    ECO               -123.6    -1,622.1   15.5, 2.2         --          0        75.7%   top_build13.rst
==============================  =====  ================  ========  =========  ================  ==========  =======  ======  ===================

The DRC column counts the router's markers. The sign-off run of the first
routed slice read 6 M4 spacing markers in routing and 0 errors in the kit's DRC
deck, and that of the second read 0 router markers and 8 M4 spacing errors in
the deck (runs/slice_final.rst). The first top's overflow is after three
congestion rounds. The third top build's setup figure is a scan port path
of chains 0 to 7; its worst functional path read -60.6 ps
(runs/closure_build.rst).
