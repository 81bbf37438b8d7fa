.. ===========================================================================
.. bus_plan.rst : spine buses, stations, layers and feedthroughs
.. ===========================================================================

=============================
backnang-zrop spine bus plan
=============================

1 Design
========

Every long bus of zrop_top runs north and south along the spine, between the
south band, the four slices and the north strip. Each bus passes exactly one
register station per pair, so the near pair (u_slice0, u_slice1) and the far
pair (u_slice2, u_slice3) see the same number of edges on every link from
the launch register. The station of pair p is the generate block g_pair[p]
in zrop_top, and each near-pair slice has one more station on its way north
to the blend outputs. The stations stand in the spine, 41.472 um wide
between x = 96.768 and 138.24 um. No bus passes through a slice, so the
slices have no feedthrough ports and every slice pin is on its spine edge.

2 Buses
=======

The following table gives each bus of one pair with its width, station,
place and layer. The wire counts include the valid bits. A station name
with [p] stands for both pairs and one with [s] for both near-pair slices.
The layer is that of the long north-south runs, and the hops and drops are
given in section 3.

+---------------+-----------+-------+--------------------------------+----------------------+-------+--------------+
| Bus           | Direction | Wires | Station                        | Place                | Layer | Feedthroughs |
+===============+===========+=======+================================+======================+=======+==============+
| quad          | north     | 269   | g_pair[p].u_quad_station       | spine, south part of | M7    | none         |
|               |           |       |                                | the way to the quad  |       |              |
|               |           |       |                                | pins                 |       |              |
+---------------+-----------+-------+--------------------------------+----------------------+-------+--------------+
| load beat     | north     | 268   | g_pair[p].u_load_station       | spine, south of the  | M7    | none         |
|               |           |       |                                | load pins            |       |              |
+---------------+-----------+-------+--------------------------------+----------------------+-------+--------------+
| store request | north     | 12    | g_pair[p].u_store_request_     | spine, south of the  | M7    | none         |
|               |           |       | station                        | store pins           |       |              |
+---------------+-----------+-------+--------------------------------+----------------------+-------+--------------+
| clear         | north     | 33    | g_pair[p].u_config_station     | spine, south of the  | M7    | none         |
|               |           |       |                                | cfg pins             |       |              |
+---------------+-----------+-------+--------------------------------+----------------------+-------+--------------+
| slice reset   | north     | 1     | g_pair[p].u_reset_station      | spine, below the     | M7    | none         |
|               |           |       |                                | channel              |       |              |
+---------------+-----------+-------+--------------------------------+----------------------+-------+--------------+
| store data    | south     | 257   | g_pair[p].u_store_data_station | spine, south of the  | M7    | none         |
|               |           |       |                                | store pins           |       |              |
+---------------+-----------+-------+--------------------------------+----------------------+-------+--------------+
| status        | south     | 8     | g_pair[p].u_status_station     | spine, south of the  | M7    | none         |
|               |           |       |                                | cfg pins             |       |              |
+---------------+-----------+-------+--------------------------------+----------------------+-------+--------------+
| near mask     | north     | 25    | g_near_mask[s].u_mask_station  | spine, midway from   | M7    | none         |
|               |           |       |                                | the near pair's mask |       |              |
|               |           |       |                                | pins to the north    |       |              |
|               |           |       |                                | strip                |       |              |
+---------------+-----------+-------+--------------------------------+----------------------+-------+--------------+

The quad bus carries the payload common to the pair (236 bits: location,
compare function, tag, z0 and both slopes of both views), the coverage of
both slices (32 bits) and one valid bit. The load beat carries a valid bit
for each slice of the pair, the view, the location and 256 bits of data, and
the store request a valid bit for each slice, the view and the location. The
clear bus carries the clear pulse and the 32-bit clear value. Each pair has
its own reset station, kept by synthesis although both have the same input,
and it drives rst_n of the pair's two slices. The store data of
the two slices of a pair are ORed before the station, because a slice drives
zero while its data are not valid. The status bus carries, for each slice of
the pair, the mask valid line that counts returned blocks, the clear_done
pulse, the idle level and the quad credit. The far pair's masks go to the
north output registers without a station.

The following wires run along the spine without a station, because they
are static in functional operation or run at the 100 MHz shift clock.

=============================  =====  =========================================
Wires                          Count  Path
=============================  =====  =========================================
scan_in, scan_out of a slice   4      west scan ports to the slice's pins
scan_en                        1      west port to every slice and station
=============================  =====  =========================================

The clk trunk also runs in the spine, on M5 to M7 with double width and
spacing, from the clk port to one tap between the pairs and from there in
equal branches to the four slice clk pins (*backnang-zrop integration
notes*, section 4).

3 Hops and layers
=================

Every bus bit makes two hops, one into its station and one out of it. The
following table gives the layer of each part of a hop. A north-south run of
up to 20 um beside a station or a pin may use any layer. The global router
leaves most long runs on M3 and M5, so after each global route the flow
moves them to M7 in the route guides, narrow buses first, wherever M7 has a
track left in the router's usage within eight gcells of the run
(flow/bus_guides.tcl). Runs for which M7 has no track left stay on M3 or M5.

=============================  ===========  ====================================
Part of a hop                  Direction    Layer
=============================  ===========  ====================================
run along the spine            north-south  M7
drop into a slice pin          east-west    M4, since the slice pins are M4
                                            shapes on the spine edge
drop into a station or south   east-west    M2, M4 or M6
band register
local run beside a station     north-south  any, up to 20 um
=============================  ===========  ====================================

The following table gives the two hops of each bus and their ends.

===============  =============================  ================================
Bus              Hop into the station           Hop out of the station
===============  =============================  ================================
quad             u_distributor launch register  quad pins of both slices
load beat        u_load_router launch register  load pins of both slices
store request    u_store_sequencer              store pins of both slices
clear            u_command                      cfg pins of both slices
slice reset      u_reset stretcher              rst_n of all four slices
store data       store_data pins of both        u_store_sequencer merge
                 slices                         register
status           idle, clear_done, mask_valid   u_command and u_distributor
                 and quad_credit pins
near mask        mask pins of one near slice    u_mask_return north output
                                                registers
===============  =============================  ================================

The following table gives the places measured in the build of record (flow
at commit a0968e5): the height of each station's registers and of the slice
pins that it serves, from the routed top.

==========================  ===============  ===============  ==================
Station                     Pair 0 y (um)    Pair 1 y (um)    Slice pins y (um)
==========================  ===============  ===============  ==================
u_quad_station              105.8 to 116.1   283.0 to 292.7   87.4 to 184.6,
                                                              441.6 to 538.8
u_load_station              159.0 to 166.1   332.9 to 342.1   184.9 to 287.1,
                                                              539.2 to 641.4
u_store_data_station        204.4 to 216.3   382.1 to 393.7   287.5 to 385.8,
                                                              641.7 to 740.0
u_store_request_station     236.5 to 237.9   413.4 to 414.7   386.2 to 390.0,
                                                              740.4 to 744.3
u_config_station            240.3 to 241.7   417.7 to 419.0   390.4 to 402.7,
                                                              744.6 to 756.9
u_status_station            244.3 to 245.4   421.7 to 422.6   94.7 to 416.5,
                                                              449.0 to 770.7
u_reset_station                              423.6            403.8, 758.1
g_near_mask[s].u_mask_      598.0 to 602.1                    407.3 to 416.5
station
==========================  ===============  ===============  ==================

The launch registers lie in the south band (u_distributor at y 13.2 to
85.0 um) and the north output registers in the north strip (y 787.0 to
792.5 um).

4 Wires that reach the far pair
===============================

The following table counts the wires that cross the 8.64 um channel between
the pairs beside the spine.

=====================================  =====
Buses                                  Wires
=====================================  =====
quad, load beat, store request         549
clear and slice reset                  34
store data and status                  265
near masks (two slices)                50
scan_in and scan_out of the far pair   8
scan_en                                1
Total                                  907
=====================================  =====

The requirements plan about 1,200 such wires. The 907 of the link widths
leave 293 for stages or wires added later. The top is 235.008 um wide, 3,672
M7 tracks at a pitch of 0.064 um, and 648 of them lie over the spine. Two
0.544 um power straps in every 10.368 um take about 12% of the M7 tracks,
which leaves about 570 signal tracks over the spine. The 907 wires therefore
fill the spine and about 169 tracks, 10.8 um, over the inner edge of each
slice, and 1,200 wires would take about 20 um there. The slices route on M1
to M6 only, so M7 over them is free for these runs.

5 Stations within the latency bound
===================================

Let n_q be the stations of a pair on the quad link and n_m those on its mask
path to the north output registers. From the cycle table of the
specification, a quad enters the slice FIFO at edge 6 + n_q, leaves the
slice as a mask at edge 12 + n_q, reaches the north output register at edge
13 + n_q + n_m and is sampled by the blend unit one edge later. The bound of
20 cycles therefore requires

    14 + n_q + n_m + a <= 20,

where a is the number of stages that timing closure adds elsewhere on the
path. With the plan's n_q = 1, the far pair (n_m = 0) reaches the blend unit
at edge 15 and the near pair (n_m = 1) at edge 16. The specification keeps
a = 4 for timing closure, so no further station fits on the near pair's
path, and one more fits on the far pair's, either on its mask path or on
its quad link. Every station taken from that reserve leaves one stage fewer
for timing closure.

The credit loop limits the quad link further. A credit taken at acceptance
edge A is returned by the slice when the quad leaves its FIFO at A + 7 +
n_q, passes n_c stations on the status bus and serves acceptance at A + 9 +
n_q + n_c. The FIFO holds QUAD_FIFO_DEPTH = 12 entries, and one block per
cycle needs as many credits as the loop is long, so

    9 + n_q + n_c <= 12.

The plan's n_q = n_c = 1 gives a loop of 11 edges and leaves one register in
hand, which a second quad station of the far pair would take. A second
station on both the quad link and the status bus of a pair makes the loop
13 edges long and needs a FIFO of at least 13 entries to keep the full
rate.

6 Credit return
===============

Each slice returns one credit pulse per freed FIFO entry, at most one per
cycle, on its quad_credit pin at the south end of its spine edge. The pulse
passes the status station of its pair and reaches the slice's counter in
u_distributor in the south band, which is where the quad left. It therefore
crosses the same span as the quad, in the same number of register hops, and
a new pulse can follow in every cycle because each hop is a single-cycle
path. The following table gives the two ways for the far pair in the build
of record.

=======================  =================================  ===================
Way                      Hops (y in um)                     Length north-south
=======================  =================================  ===================
quad, u_slice2 and       launch 13 to 85, station 283 to    about 200 and 150
u_slice3                 293, quad pins 441.6 to 538.8      to 250 um
credit, u_slice2 and     pin 449.0, station 421.7 to        about 27 and 340
u_slice3                 422.6, counters 13 to 85           um
=======================  =================================  ===================

The station of the status bus sits beside the configuration station rather
than beside the quad station, so the credit makes one short hop and one long
one. The long hop, about 340 um of M7, is the longest single-cycle hop of
the spine. The following table gives the setup slack of each credit hop at
SS, read in OpenSTA from the build of record's final top with its extracted
parasitics and the slice's slow view. The worst path of the second hop runs
through the credit count into rast_ready.

========  ==========================  ===============================
Pair      Slice pin to station (ps)   Station to counters (ps)
========  ==========================  ===============================
0         422.7 and 454.9             379.1 and 402.5
1         304.9 and 389.8             261.4 and 329.0
========  ==========================  ===============================

Every hop closes within the cycle with at least 261 ps to spare, so a credit
pulse can cross from either pair in every cycle, and the loop of section 5
holds at the full rate. Should a later floorplan lose this margin, the
status station moves midway between the credit pins and the south band.

7 Check
=======

scripts/check_busplan.tcl (make check-busplan-top) reads the first table of
section 2 and the placed or routed top. For each bus and pair it checks that
the station instance exists, that its cells lie inside the spine and that
its register count equals the table's width. After routing it also checks,
for every bit, that its longest north-south segment runs on the table's
layer unless it is no longer than 20 um, and that no slice pin lies on the
slice's north or south edge.
