.. ===========================================================================
.. plan.rst : specification, floorplan and clocking of backnang-zrop
.. ===========================================================================

=========================
backnang-zrop design plan
=========================

1 Design
========

backnang-zrop is the multi-view depth test backend of an XR headset GPU, built
in ASAP7 for a 1.0 GHz core clock. In each core cycle it can take one 4x4
pixel block of one primitive from the rasterizer, evaluate the primitive's
depth plane for both views, and test the block's 64 depth samples (four 2x2
quads, two views, 2x MSAA) against a bin depth store of 128 x 64 pixels per
view. The pass mask of each quad goes to the blend unit. The GPU contains two
backends, eight slices in all, and this plan covers one of them.

This document is the specification of the backend with its floorplan and
clocking. What is seen at the ports and registers, and the outcome wherever
two requests meet, is specified in *backnang-zrop interface* (cited below as
interface and a section number). Figures given there are not repeated here.

The design has two levels. The top, zrop_top, contains the AHB-Lite
configuration slave, the plane buffer, setup, the distributor and the spine
stations. The slice, zrop_slice, is a hardened partition placed four times
(u_slice0 to u_slice3). Slice s receives quad s of every block and holds the
bin depth store of that quad position. The following table gives the size of
each level, planned and measured in the first synthesis (logic
cells, without ties, port buffers and taps).

===========  =========  ========  ========  ===================================
Level        Instances  Planned   Measured  SRAMs
===========  =========  ========  ========  ===================================
zrop_top     1          14,000    15,577    4 fakeregfile_64x64 (two-port)
zrop_slice   4          26,000    32,956    8 fakeram_256x128 (single-port)
Total                   118,000   147,401   36
===========  =========  ========  ========  ===================================

The slice parameter LANES gives the number of sample lanes. At 16 a slice
tests one stereo quad per cycle. At 8 the sample stages take two cycles per
stereo quad (view 0, then view 1), which halves the block rate. LANES is 16,
the slice's default, and is never overridden at an instance. LANES = 8 would
bring the slice nearer the planned 26,000 cells, but the required rate of one
block per cycle in an alternating stream rules it out.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The design has the two clocks listed in the following table. Their names are
used by the constraints, the sign-off limits and all scripts.

=====  ======  ===============================================================
Clock  Period  Domain
=====  ======  ===============================================================
clk    1.0 ns  all logic of both levels except the AHB-Lite front end
hclk   2.5 ns  AHB-Lite front end of zrop_top, asynchronous to clk
=====  ======  ===============================================================

clk enters on the south edge at the foot of the spine. A buffer beside the
port drives two branches. The first is the slices' trunk, which runs north in
the spine to one tap between the pairs, halfway between the near pair's clk
pins and the far pair's. Equal branches reach the four slice clk pins from
the tap, each pin lying at the middle of its slice's spine edge (172.7 um up
the 345.6 um edge), so that the four pins are clocked within a few
picoseconds of each other. The second branch is the top's own tree, which sits
behind delay buffers until its median register latency, less the slices'
insertion delay as given by their timing views, reaches the slice clk pins
(flow/top_cts.tcl). Each slice builds its own tree, with its SRAMs on the
register tree. hclk serves only the front end at the west end of the south
band.

The trunk and its branches are drawn by script with repeaters (BUFx12)
TOP_CTS_TRUNK_SPACING apart, on a double width and spacing rule, and are
routed on M5 to M7 like every top clock net. The tree stage estimates clock
wires on M5 (19.3 ohm and 0.172 fF per um in the kit's RC table). At 120 um a
stage of single-width M5 has 2.3 kohm and 21 fF, an Elmore delay of about
24 ps in the wire and a slew of about 55 ps at the next repeater, inside the
60 ps clock pin limit. On double-width M7 (12.5 ohm per um at single width)
the routed stage has about a third of that RC, so the estimate is the bound.
At 150 um the same calculation gives about 80 ps.

A register group with a load enable is clocked through zrop_clock_gate (ICGx1,
with SE on scan_en). The gate's enable is the group's load enable ORed with
the group's reset. A synchronous reset then reaches the registers even while
the group is idle.

2.2 Modes and corners
---------------------

The following table lists the two modes.

=====  =======  ==============================================================
Mode   scan_en  Clocks
=====  =======  ==============================================================
func   0        clk at 1.0 ns, hclk at 2.5 ns
shift  1        clk and hclk at 10 ns, both from the tester
=====  =======  ==============================================================

Timing is signed off at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with 5%
on-chip variation, and with 30 ps setup and 8 ps hold uncertainty in both
modes. The kit's SRAM views have a single timing table (read data 218 ps after
the clock edge at all corners). The SRAM arcs are therefore estimates and are
derated as typical-only views.

2.3 Core reset alone
--------------------

rst_n passes a two-stage synchronizer (zrop_sync) and a stretcher, which holds
the top's core logic in reset for at least 16 edges after the synchronizer
releases. The slices receive the stretched reset through three registered
stages (launch register, the pair's spine station, slice input register), the
same number for both pairs. The two pairs' stations carry equal values and
are marked to be kept, so synthesis does not merge them. Every flip-flop has a
synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous
reset. The two stages of the fabric reset synchronizer (section 2.4) are the
only exception, and are left out of the scan chains.

The following table gives the planned sequence. R0 is the first clk edge at
which the top's core logic takes its reset values and R1 the first edge at
which it is out of reset. The port values from R0 on are those of interface
2.1.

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

The stretch exceeds the three-edge delay to the slices plus the 11-edge credit
loop (section 8). A credit or mask launched before the reset can therefore
reach only registers that are still in reset, and each counter starts from 0
with no credit in flight.

A core reset alone clears the quad pipeline of both levels, all credits, any
bin command and the configuration registers. The bin depth store and the plane
buffer keep their contents, because the SRAMs have no reset. The AHB-Lite
front end keeps running and answers ERROR while it sees the core side blocked
by the reset (section 7).

2.4 Fabric reset alone
----------------------

hresetn clears a separate two-stage reset synchronizer (zrop_sync_reset) as
soon as it falls, and its release passes both stages, whose first drives only
its second. The front end therefore starts no request and answers with
ahb_hreadyout high from the first hclk edge after hresetn falls, while the
core domain goes on with configuration and block traffic. The handshake of
section 7 takes no fabric reset, so a request that is in the crossing runs to
its end and only its response is dropped. The held address and data are
loaded at one edge, whatever the fabric reset, and req rises at the next
edge only if the front end is still out of reset. A master that sees
hresetn before the front end does may already drive other write data at the
loading edge, and the front end then sees the reset by the next edge.

The address phase is captured at every hclk edge, in reset as well, and has
no reset of its own. A captured transfer is served only if the synchronizer
shows the front end out of reset in the cycle after the capture, which means
that hresetn was high at the edge before the address phase. A transfer
presented at the second hclk edge after hresetn rises is therefore captured
while the front end is still in reset, and is held with ahb_hreadyout low
until the front end can serve it (interface 2.2). A transfer presented while
hresetn is low is dropped after one wait state. This timing assumes that
hresetn is released synchronously to hclk, as AHB-Lite requires of the
system.

3 Data flow and pipeline
========================

3.1 Units of the top
--------------------

The following table lists the top's units in data-flow order with their place
in the floorplan (section 9).

=========================  ===========  ========================================
Unit                       Place        Function
=========================  ===========  ========================================
rasterizer port registers  south band   sample the block, the compare function
                                        and both offsets whenever rast_ready
                                        is 1, and count the tag (acceptance
                                        count mod 256)
plane buffer               south band   four fakeregfile_64x64, one 256-bit
                                        entry per primitive
setup                      south band   three stages, z0 of each view at the
                                        block origin
distributor                south band   credit counters, launch register with
                                        a valid and 16 coverage bits per slice
spine stations             spine        one register stage for each pair on
                                        every link, mask station for the near
                                        pair
mask return                north strip  north output registers
bin command control        south band   outstanding-block counter, idle wait,
                                        copies of the command's configuration
bin load router            south band   layer match and routing of beats
bin store sequencer        south band   requests, data merge, output FIFO
AHB-Lite front end         south band   address capture on hclk, crossing to
                                        the core domain
configuration registers    south band   register map of interface 4.1
reset synchronizers        south band   both synchronizers, core stretcher;
                                        the core reset's output register at
                                        the die's centre (flow/top_place.tcl)
=========================  ===========  ========================================

3.2 Units of the slice
----------------------

The slice contains, in data-flow order: the input FIFO with a registered
head (adds the offset of the slice's quad position in carry-save form),
quad-origin interpolation, per-sample
interpolation (constant offsets of the two MSAA samples of each pixel), the
issue stage (scoreboard and bank-busy check), bank access, depth rounding and
clamp, compare, read-modify-write merge, one write buffer per bank pair, the
mask output and the bin engine for clear, load and store. The idle output is 1
when the FIFO and all stages are empty, both write buffers are empty and no
clear, load or store is in progress.

3.3 Cycle table
---------------

The following table gives the clk edge at which each stage is registered,
counted from the edge A = 0 at which a block is accepted (rast_valid and
rast_ready both 1). Edges 0 to 13 are the same for all four slices because
each pair has one spine station on the quad link.

====  =========================================================================
Edge  Stage
====  =========================================================================
0     rasterizer port registers (block, primitive, coverage, compare
      function and both offsets). The acceptance is formed from the
      registered rast_valid and the registered copy of rast_ready, and the
      tag counter holds the block's tag
1     plane buffer read address applied (registered primitive index)
2     plane data registered, setup stage 1
3     setup stage 2, products 16 * block_x * A and 16 * block_y * B
4     setup stage 3, z0 of both views
5     distributor launch register (payload, per-slice valid and coverage)
6     spine station of each pair
7     slice input FIFO written straight from the quad\_ ports. A quad that
      finds the FIFO empty is also loaded into the head register, with the
      quad-position offsets added to z0 in carry-save form
8     quad-origin add, FIFO pop, credit pulse registered
9     per-sample interpolation, 16 lanes
10    bank read address applied (issue decided in the cycle before)
11    read data registered, sample depths rounded and clamped
12    compare, pass mask and merged rows registered
13    merged rows written to the SRAMs or to the pair's write buffer, slice
      mask output register
14    far pair (u_slice2, u_slice3): north output register.
      Near pair (u_slice0, u_slice1): mask station
15    near pair: north output register
====  =========================================================================

The bound is 20 cycles from acceptance at the south port to the mask leaving
the north port. The near pair's mask leaves at edge 15, so five cycles remain
for stages that timing closure adds. Interface 3.2 and the testbench count a
quad's latency to that edge (A + 15 for the near pair), and timing closure is
planned against four added stages. Every stage
added is entered in this table with the edges that it moves.

3.4 Depth arithmetic
--------------------

Each sample's depth is computed exactly, by the formula and rounding rule of
interface 5.1, and clamped to the D24 range before the compare. Setup forms z0
of each view at the block origin (interface 7.2). The slice adds the offset of
its quad position to z0 in carry-save form as the quad enters the FIFO's head
register, completes the quad origin at edge 8 and adds the offset of each
sample at edge 9. The
following table gives the format of each value.

================  ===========================================  ==============
Value             Format                                       Registered at
================  ===========================================  ==============
C, A, B           32 bits signed, 4 fractional bits            plane buffer
O (offset)        32 bits signed, whole depth steps            edge 0
z0                44 bits signed, 6 fractional bits            edge 4
quad origin       44 bits signed, 6 fractional bits            edge 8
sample            44 bits signed, 6 fractional bits            edge 9
depth             24 bits unsigned, clamped                    edge 11
stored sample     depth in bits 23:0, stencil in bits 31:24    SRAM
================  ===========================================  ==============

With each plane value and offset at its largest magnitude, 2^31, and the block
at (31, 15), the terms of C, the block position, the offset and the sample
position add up to (4 + 16*31 + 16*15 + 64 + 15 + 15) * 2^31 = 834 * 2^31,
which is below 2^41. The 44-bit format therefore has a factor of four in hand,
and no stage wraps. The full 44-bit z0 crosses the spine (88 wires for both
views), so the clamp in the slice sees the true sign and magnitude. Rounding
adds 32 and shifts right arithmetically by six bits.

4 Slice issue rules
===================

4.1 Issue decision
------------------

The candidate is the quad in stage 9. In the cycle before edge 10 the issue
stage decides whether it reads its bank pair at edge 10 or is held, from two
inputs and in one cycle. Issue is in order and there is no bypass. While the
candidate is held, stages 8 and 9 and the FIFO pop stall through their
clock-gate enables, and no credit is returned.

The scoreboard holds the location of every covered quad from its issue until
its own SRAM write takes place. These are the quads in stages 10, 11 and 12
and the entries of the two write buffers, at most five locations. A candidate
whose location equals one of them is held. An entry is cleared when its own
write reaches the SRAMs, never when a write-back merely moves into a buffer.

Bank pair p is location bit 0 (block_x[0]). Bank-busy holds a read of pair p
while p's write buffer is full.

4.2 Write buffers
-----------------

Each bank pair has a one-entry write buffer. A covered quad reads at edge E
and its merged rows are ready at edge E + 3. At each edge the following table
decides, for each pair, what is written. At most one write reaches a pair's
SRAMs at any edge.

+------------------------------------+--------------------------------------------+
| State at the edge                  | Action                                     |
+====================================+============================================+
| write-back arrives, pair read      | write-back into the buffer, which is empty |
|                                    | because a full buffer holds every read of  |
|                                    | the pair                                   |
+------------------------------------+--------------------------------------------+
| write-back arrives, pair not read, | write-back to the SRAMs                    |
| buffer empty                       |                                            |
+------------------------------------+--------------------------------------------+
| write-back arrives, pair not read, | buffered entry to the SRAMs, write-back    |
| buffer full                        | into the buffer, which stays full          |
+------------------------------------+--------------------------------------------+
| no write-back, pair not read,      | buffered entry to the SRAMs                |
| buffer full                        |                                            |
+------------------------------------+--------------------------------------------+

The third row is the case of a one-pair stream, in which the full buffer holds
the read of the cycle and a second write-back arrives. Writing both would put
two rows on the same single-port SRAMs at one edge, so only the older one is
written.

4.3 Quads without coverage
--------------------------

A quad with no coverage in either view keeps its issue slot and returns an
all-zero mask in order. It reads nothing, writes nothing, takes no scoreboard
entry and is never held by the scoreboard or bank-busy, although it waits
behind a held quad because issue is in order.

4.4 Rates
---------

A location can be read again four edges after its previous read at the
earliest, when the write-back at E + 3 goes straight to the SRAMs. Each slice
sees one quad of each block, and its quad rate is therefore also the block
rate. The following table gives the rate of each kind of stream at the
default LANES = 16 and at LANES = 8, in quads per cycle, with the testbench
run that measures it (figures in blocks per 1,000 cycles).

+-----------------------------------------+-------------+-----------+----------------------------------+
| Stream in one slice                     | LANES = 16  | LANES = 8 | Measured at 16 and 8             |
+=========================================+=============+===========+==================================+
| consecutive quads alternate bank pairs, | 1 / cycle   | 1 / 2     | 1,000 and 500 (workload), 1,000  |
| with any idle cycles                    |             |           | and 531 (review_rate, idle gaps) |
+-----------------------------------------+-------------+-----------+----------------------------------+
| consecutive quads in one bank pair      | 1 / 2       | 1 / 2     | 500 and 500 (workload)           |
+-----------------------------------------+-------------+-----------+----------------------------------+
| two locations in turn (L0, L1, L0, L1)  | 1 / 2       | 2 / 5     | 506 and 400 (review_rate)        |
+-----------------------------------------+-------------+-----------+----------------------------------+
| one location repeated                   | 1 / 4       | 1 / 5     | 250 and 200 (review_rate)        |
+-----------------------------------------+-------------+-----------+----------------------------------+

The LANES = 8 figures come from the same runs on a copy of the RTL whose
slice has LANES = 8, where every mask is correct and the latency check fails
(up to 30 edges), since the slice is never built that way.

One quad per cycle is 1,000 blocks per 1,000 cycles. A rotation over four or
more locations in alternating pairs runs at full rate, because each location
returns no sooner than four edges after its previous read.

5 Memories
==========

5.1 Bin depth store
-------------------

Each slice holds 512 quad locations (32 x 16 blocks) for each view, 32 KB of
D24S8 in eight fakeram_256x128. Bank b (0 to 3) is two SRAMs side by side, 256
bits a row, samples 0 to 3 in one and 4 to 7 in the other. The mapping from
location and view to bank and row is given in interface 7.4. Block column bit
0 selects the bank pair, so blocks adjacent in x alternate pairs. Block row
bit 0 swaps the two views within the pair. A quad's two views therefore always
lie in different banks, and each bank holds both views. A covered quad reads
and writes all four SRAMs of its pair, 512 bits each way.

The SRAMs serve quads only while no bin command runs, and the bin engine only
while no quad is in the slice. A clear writes the 256 rows of all four banks
in parallel and then pulses clear_done. An SRAM is enabled only for an access
named here (a quad's read or write-back, a clear row, a load beat or a store
request), never in an idle cycle, because an unused access only costs power (section
11). A clear therefore enables each SRAM in exactly 256 cycles. A load beat is written at the edge
after it reaches the slice. A store request registered at edge r reads the
SRAMs at r + 1 and returns its data at r + 2.

The SRAMs stand in two columns of four. The following table gives their places
in the left-hand instance, from north to south.

========  ==========================  ==========================
Position  West column (pair 0)        East column (pair 1)
========  ==========================  ==========================
4 north   bank 1, samples 4 to 7      bank 3, samples 4 to 7
3         bank 1, samples 0 to 3      bank 3, samples 0 to 3
2         bank 0, samples 4 to 7      bank 2, samples 4 to 7
1 south   bank 0, samples 0 to 3      bank 2, samples 0 to 3
========  ==========================  ==========================

The same bank slot and half of both pairs face each other across the logic
channel. The compare and merge logic of each position sits between them,
selects the pair and writes back to the same two SRAMs. Only the new sample
depths and the pass bits move between positions, selected by block_y[0],
instead of the 128-bit rows.

5.2 Plane buffer
----------------

The plane buffer holds one 256-bit entry per primitive (interface 4.2) in four
fakeregfile_64x64, whose read and write ports are both clocked by clk. The
following table gives the contents of each quarter.

=======  ===========  =====  =========================================
Quarter  Entry bits   Words  Contents
=======  ===========  =====  =========================================
0        63:0         0, 1   C0, A0
1        127:64       2, 3   B0, C1
2        191:128      4, 5   A1, B1
3        255:192      6, 7   reserved words, stored and read back
=======  ===========  =====  =========================================

Setup reads all four quarters at edge 1. An AHB-Lite write updates one 32-bit
word, through wmask in one quarter. A write that meets the setup read of the
same entry follows the rule of interface 5.3. The model therefore needs no
defined result for a read and a write of one entry in the same cycle.

5.3 Wrappers and models
-----------------------

Each SRAM, clock gate and synchronizer is instantiated only inside its wrapper
module (zrop_sram_256x128 and a plane buffer wrapper, zrop_clock_gate,
zrop_sync). The kit's simulation model of fakeregfile_64x64 has the ports of a
single-port memory, while its LEF and Liberty have separate read and write
ports (raddr_in, rclk, ren_in, rdata_out, waddr_in, wclk, wen_in, wdata_in,
wmask_in). The project therefore writes a model from the LEF and Liberty pin
lists and names it as the macro's model for simulation and sign-off.

6 Configuration and bin commands
================================

6.1 Configuration
-----------------

All configuration registers live in the core domain (interface 4.1). A block
samples both offsets at its acceptance edge, and its compare function travels
with it to the slices in the quad payload. Configuration can therefore change
between draws at full rate with blocks in flight, and each block uses the
configuration in force when it was accepted.

6.2 Command sequence
--------------------

A write of 1, 2 or 3 to COMMAND takes effect at a core edge C. From C,
rast_ready is 0 and STATUS.busy is 1, and the clear value and both layer bases
are copied into registers of the command control. The command uses these
copies until it ends, so a later write to CLEAR_VALUE, LAYER0 or LAYER1
applies only to later commands. A second command written while one is pending
or running gets an ERROR response and has no effect (interface 4.3).

The command starts when both of the following hold:

* The outstanding-block counter is 0. It is incremented at the edge after
  each acceptance and decremented when a block has returned all four masks
  to the north output registers. In the cycle after an acceptance, before
  the counter has moved, the acceptance itself holds the command back.
* Each slice's idle line, seen through its station, has read 1 for IDLE_WAIT
  consecutive cycles.

Idle alone cannot show that the slices have drained, because a block accepted
just before C spends edges 0 to 6 in setup and the spine while all slices
still read idle. The counter covers those blocks, and idle then covers
write-backs that are still in a write buffer after the mask has left.
IDLE_WAIT is the idle path delay plus two. With the planned idle path of three
registers (slice idle register, station, top input register) it is 5.

The following table shows how each command runs and ends. When it ends,
STATUS.busy falls, COMMAND reads 0 and acceptance reopens.

=======  ============================================  =========================
Command  Runs                                          Ends when
=======  ============================================  =========================
clear    one cfg_clear pulse to each slice, which      all four clear_done
         writes the copied clear value to 256 rows     pulses have arrived
         of its four banks
load     bin_load_ready 1, each beat routed to its     4,096 beats are taken
         slice (6.3)                                   and every slice has read
                                                       idle for IDLE_WAIT cycles
store    4,096 requests in index order, data through   beat 4095 is taken at
         the output FIFO (6.3)                         the port
=======  ============================================  =========================

A load can end while its last beat is still on its way to a slice. This is
harmless, because a beat is written four edges after it is taken and any later
access needs longer to reach the SRAMs (a block reads at edge 10).

6.3 Load and store paths
------------------------

A load beat passes the bin_load port registers, the layer match against the
copied bases, the launch register, the pair's station and the slice input
register, and is written to its bank at the next edge. Beat i goes to slice
i[1:0] at location i[10:2]. A beat whose layer matches neither base is taken
and dropped and sets STATUS.layer_miss. One beat is taken per cycle and the
slice needs no flow control (section 8).

The store sequencer issues requests in index order, view 0 indices 0 to 2047
and then view 1, to slice i[1:0] at location i[10:2]. It issues a request only
while the output FIFO has an entry that no request in flight has reserved. The
request and data paths have the same number of registers for both pairs, so
data return in request order and at most one slice drives data in any cycle.
The far pair's data are ORed at the far station, and the result is ORed with
the near pair's, which works because store_data is zero when not valid. With
the planned stages (request register, station, slice request register, SRAM
read, slice data register, station, merge register) a beat is written to the
FIFO six edges after its request is issued. Its entry stays reserved until the
edge after the beat moves to the output register, eight edges in all, so eight
entries keep the stream at one beat per cycle. bin_store_ready may stay low
for any number of cycles, and the sequencer then waits. bin_store_ready is
registered, and apart from that it only selects whether the output register
holds or loads. The FIFO learns of a taken beat from the registered copy, one
edge later.

7 Clock-domain crossing
=======================

The AHB-Lite front end captures the address phase on hclk and holds the data
phase with ahb_hreadyout low while one four-phase request and acknowledge
handshake carries the transfer to the core domain. The following table lists
the signals that cross between the domains.

===============================  =========  ======================  ==========
Signal                           Direction  Synchronizer            Reset
===============================  =========  ======================  ==========
req                              to clk     two stages (zrop_sync)  core
address, write flag, write data  to clk     none, held              none
ack                              to hclk    two stages (zrop_sync)  none
read data, response              to hclk    none, held              none
blocked (core side)              to hclk    two stages (zrop_sync)  none
===============================  =========  ======================  ==========

The handshake follows these rules. Each step waits for a level of the other
side, never for a number of cycles, so the handshake holds at any ratio
within the limit of interface 2.3.

1. The front end loads the address, write flag and data into held
   registers and raises req at the next hclk edge. The held registers stay
   unchanged until it sees ack high.
2. The core side detects req rising and performs the access once. It then
   raises ack with the read data and response, which stay unchanged while
   ack is high, and lowers ack when req falls.
3. The front end raises the next req only while it sees req, ack and blocked
   all low, that is once the core side has seen the previous req fall.
4. A core reset blocks the core side, which stays blocked until it sees req
   low. While the front end sees it blocked, it keeps req low and answers
   ERROR. A request raised before the reset is therefore never taken for a
   new one. A plane buffer write that the core performed just before its
   reset can end with ERROR, and the plane buffer keeps the written word.
5. A fabric reset returns the bus side of the front end to idle but leaves
   req and both synchronizers alone. A request in flight completes in the
   background and its response is dropped, and the next access waits for it
   by rule 3.
6. Size and alignment errors are decided on hclk without a crossing. A
   COMMAND write while busy and an access during core reset are decided in
   the core.
7. The address-phase capture works while the hresetn synchronizer releases
   (section 2.4).

The held registers carry no reset, because a reset of one domain must not
change a value that the other domain may be sampling. Every path from one
domain to the other, held registers and synchronizer inputs alike, is bounded
by a datapath-only set_max_delay of 1.0 ns. The held values therefore settle
at least one edge before the synchronized handshake lets them be sampled, and
this is the written reason for the exception. The two clocks are otherwise
asynchronous groups.

8 Links between the top and the slices
======================================

Every link between the top and a slice uses a valid and, where it needs flow
control, a credit, but no ready. Stations can then be added without a
combinational loop. The following table lists the links.

=========  =========  ============================  ===========================
Link       Direction  Flow control                  Rate
=========  =========  ============================  ===========================
quad       to slice   credit, 12 per slice          one quad per cycle
mask       to top     none, blend has no ready      one mask per quad, in order
load       to slice   none                          one beat per cycle
store      both       reserved output FIFO entries  one request per cycle
clear      both       cfg_clear and clear_done      one clear per command
idle       to top     level                         every cycle
=========  =========  ============================  ===========================

Credits are counted at acceptance, not at launch, and setup therefore does not
stall. The top holds one counter per slice, which resets to 0, is incremented
by each credit pulse after the station and decremented at the edge after each
accepted block. rast_ready is registered, and it is set only while each
counter, less a block accepted at the last edge and not yet counted and one
more that rast_ready may still admit at the next edge, stays at least 1. The
loop keeps its length. For a credit taken at
acceptance edge a, the quad enters the FIFO at a + 7 and is popped at a + 8
with its credit pulse registered. The pulse passes the station at a + 9 and is
counted at a + 10, so the credit serves the acceptance at a + 11. The loop is
11 edges, and 11 credits sustain one block per cycle. The FIFO has 12 places
(QUAD_FIFO_DEPTH), a head register and 11 slots, one place more than the loop, so that one register added later in
the quad or credit path costs no rate. Both pairs have the same loop because
each has one station. When its reset ends, a slice grants its 12 credits, one
pulse per cycle.

The load link has no credit. During a load no quad is in the slice, so the
SRAMs are free and each beat is written at the edge after it arrives, at one
beat per cycle.

9 Floorplan
===========

9.1 Outline
-----------

The top is a tall rectangle with the spine running north and south between two
stacked pairs of slices. The right slice of each pair is mirrored about the
spine (MY), so one netlist and one pin plan serve both twins. The following
table gives the first outline, to be derived again from the first synthesis.

=============  ===========================  =================================
Region         Place (um)                   Contents
=============  ===========================  =================================
top            235.008 x 794.88             whole block
south band     y 0 to 86.4, full width      input register, plane buffer,
                                            setup, distributor, bin command
                                            control, load router, store
                                            sequencer and FIFO, AHB-Lite
                                            front end at the west end
lower pair     y 86.4 to 432.0              u_slice0, u_slice1
channel        y 432.0 to 440.64            routing only beside the spine
upper pair     y 440.64 to 786.24           u_slice2, u_slice3
north strip    y 786.24 to 794.88           north output registers
spine          x 96.768 to 138.24           stations, mask return,
                                            repeaters, clock trunk
=============  ===========================  =================================

The width is two slices and the spine, 2 * 96.768 + 41.472 = 235.008 um. The
height is the south band, two slices, the channel and the north strip, 86.4 +
2 * 345.6 + 8.64 + 8.64 = 794.88 um. The spine is 24 steps of the 1.728 um
grid wide. It holds the stations and repeaters, and leaves most of its M7
tracks to the long buses (section 10).

The south band is ten steps of the 8.64 um grid. The first outline gave it six
(51.84 um), and its global route did not converge: about 12,000 cells and the
700 south-edge ports shared 209 x 50 um, and the nets that leave the band for
the spine detoured over the lower pair, where only M6 bands and M7 are free.
With 86.4 um and the plane buffer SRAMs 17.28 um apart, the same netlist
routed globally without overflow (top_route record, section 6). The plane
buffer SRAMs stand in the middle of the band's height, pins facing the spine
axis.

The following table gives the slice instances.

==========  ====  ==================  ===========
Instance    Quad  Origin (um)         Orientation
==========  ====  ==================  ===========
u_slice0    0     (0, 86.4)           R0
u_slice1    1     (138.24, 86.4)      MY
u_slice2    2     (0, 440.64)         R0
u_slice3    3     (138.24, 440.64)    MY
==========  ====  ==================  ===========

The near pair's station sits in the spine just north of the south band. The
far pair's station sits in the spine about halfway between the launch register
and the far pair's quad pins, so each of its hops is about 220 um of M7. The
mask station of the near pair sits about halfway between the near pair's mask
pins and the north strip.

9.2 Placement grid
------------------

Every row, site and horizontal track of a slice must line up with the top's in
all four instances. Slice origins and sizes, the channel and the top outline
are therefore multiples of 1.728 um in x and 8.64 um in y, the least common
multiples of the pitches in the following table.

=========  =========  ==========  ==============  ==============
Item       Direction  Pitch (um)  Per 1.728 um x  Per 8.64 um y
=========  =========  ==========  ==============  ==============
site       x          0.054       32
row        y          0.270                       32
M1, M3     x          0.036       48
M4         y          0.048                       180
M5         x          0.048       36
M6         y          0.064                       135
M7         x          0.064       27
=========  =========  ==========  ==============  ==============

Mirroring keeps all y positions, and rows and the tracks of M2, M4 and M6
therefore line up in the mirrored twins as well. The kit's vertical tracks
start a quarter pitch from the origin, so in a mirrored slice the M1, M3 and
M5 tracks lie half a pitch off the top's. This does no harm because all slice
pins are on M4 or M6 and the top routes no vertical layer below M7 over a
slice. A feedthrough port on the north or south edge, if the bus plan adds
one, is an M6 shape at least 0.128 um long, so that a top M7 track crosses it
in both orientations.

9.3 Slice floorplan
-------------------

The slice outline is 96.768 x 345.6 um. Its height is set by a column of four
SRAMs, 4 * 84.0 = 336.0 um, rounded up to 40 steps of 8.64 um with about 4.8
um above and below. Its width follows from 53% utilisation. The first
placement measured 6,433 um2 of cells and taps beside 11,236 um2 of SRAM
(8 * 16.72 * 84.0), so the width is (11,236 + 6,433) / (0.53 * 345.6) =
96.6 um, rounded up to 56 steps of 1.728 um, which gives 52.9% before repair
and 54.0% after placement repair (record slice_place.rst). A step of 1.728 um
moves the utilisation by about 0.9 points. The following table gives the
regions across the left-hand instance, from west to east.

=============  ================  ==========  ==================================
Region         x (um)            Width (um)  Contents
=============  ================  ==========  ==================================
west column    0 to 16.72        16.72       samples 0 to 3 of banks 0 to 3,
                                             mirrored so their pins face east
logic channel  16.72 to 70.038   53.318      interpolation, issue, compare,
                                             merge, write buffers, bin engine
east column    70.038 to 86.758  16.72       samples 4 to 7 of banks 0 to 3,
                                             pins facing west
I/O strip      86.758 to 96.768  10.01       input FIFO, credit, mask, load
                                             and store registers
=============  ================  ==========  ==================================

Each column holds one SRAM of every bank, banks 0 to 3 from south to north,
so each half of the logic channel reads one column. The keep-out on the pin
side of each SRAM is 1.08 um wide, room for the hold buffers at its inputs.
The SRAMs obstruct M1 to M4, so signals cross the east column on M5 and M6.

9.4 Pins
--------

The following table gives the pin sides of the top. Pins on the south and
north edges use M5 and M7, pins on the west edge M4 and M6.

+----------------------------------+-------+----------------------------------------+
| Ports                            | Edge  | Place                                  |
+==================================+=======+========================================+
| rast\_, bin_load\_, bin_store\_, | south | along the south band, clk and rst_n at |
| clk, rst_n                       |       | the foot of the spine                  |
+----------------------------------+-------+----------------------------------------+
| blend\_                          | north | along the north strip                  |
+----------------------------------+-------+----------------------------------------+
| ahb\_, hclk, hresetn, scan\_     | west  | within the south band                  |
+----------------------------------+-------+----------------------------------------+

The west pins stay within the south band because the slices reach the west
edge above it. Every slice pin is on the spine edge, on M4 or on the part of
M6 that the slice keeps. The following table gives their order along that
edge.

+-----------------------------------------+-------+------------+
| Pins                                    | Count | Place      |
+=========================================+=======+============+
| quad\_ and quad_credit                  | 254   | south end  |
+-----------------------------------------+-------+------------+
| load\_                                  | 267   | south half |
+-----------------------------------------+-------+------------+
| store\_ request and data                | 268   | south half |
+-----------------------------------------+-------+------------+
| cfg_clear, cfg_clear_value, clear_done, | 38    | south half |
| idle, rst_n, slice_id                   |       |            |
+-----------------------------------------+-------+------------+
| clk, scan_en, scan_in, scan_out         | 6     | middle     |
+-----------------------------------------+-------+------------+
| mask\_                                  | 25    | north end  |
+-----------------------------------------+-------+------------+

The 858 pins need one M4 track in eight on the 345.6 um edge. The quad, load
and store pins face the stations south of the slice and the mask pins face the
north output registers and the mask station.

9.5 Routing layers
------------------

Slices route on M1 to M6 and leave a third of the M6 tracks over their area to
the top's east and west routes. In every 8.64 um of slice height a band of 45
M6 tracks (2.88 um) is blocked for the slice's router and left open in its LEF
abstract. The bands repeat with the 8.64 um grid, so they lie on the same top
tracks in all four instances. The top routes on M1 to M7, and M8 and M9 carry
power only.

10 Spine buses
==============

The long buses run north and south on M7 over the spine and the inner edges of
the slices, and pass one station for each pair. The following table counts the
wires that cross the channel between the pairs, from the link widths of
interface 7.1. *backnang-zrop spine bus plan* gives each bus's stations, layer
and feedthroughs, and is checked against the placed top.

+-------------------------------------------+-----------+-------+----------+
| Bus                                       | Direction | Wires | Station  |
+===========================================+===========+=======+==========+
| quad payload (location, compare function, | north     | 236   | far pair |
| tag, z0, dzdx, dzdy), common to the pair  |           |       |          |
+-------------------------------------------+-----------+-------+----------+
| quad valid and coverage, per slice        | north     | 34    | far pair |
+-------------------------------------------+-----------+-------+----------+
| quad credit, per slice                    | south     | 2     | far pair |
+-------------------------------------------+-----------+-------+----------+
| load beat (valid per slice, view,         | north     | 268   | far pair |
| location, data)                           |           |       |          |
+-------------------------------------------+-----------+-------+----------+
| store request (valid per slice, view,     | north     | 12    | far pair |
| location)                                 |           |       |          |
+-------------------------------------------+-----------+-------+----------+
| store data, merged at the far station     | south     | 257   | far pair |
+-------------------------------------------+-----------+-------+----------+
| clear pulse and clear value               | north     | 33    | far pair |
+-------------------------------------------+-----------+-------+----------+
| clear_done and idle, per slice            | south     | 4     | far pair |
+-------------------------------------------+-----------+-------+----------+
| core reset to the slices                  | north     | 1     | far pair |
+-------------------------------------------+-----------+-------+----------+
| near pair masks (valid, mask, tag)        | north     | 50    | mask     |
+-------------------------------------------+-----------+-------+----------+
| block returned, from the north output     | south     | 1     | mask     |
| registers to the command control          |           |       |          |
+-------------------------------------------+-----------+-------+----------+
| scan_en, scan_in and scan_out of the      | both      | 9     | none     |
| far pair                                  |           |       |          |
+-------------------------------------------+-----------+-------+----------+
| Total                                     |           | 907   |          |
+-------------------------------------------+-----------+-------+----------+

This count from the link widths is below the requirements' planning figure of
about 1,200, which is kept as the margin for stages added later. The top is
3,672 M7 tracks wide (235.008 / 0.064 um), 648 of them over the spine. With a
fifth of the tracks planned for the M7 power straps, the 907 wires fill the
spine and about 16 um over the inner edge of each slice.

11 Power
========

Each level has a separate grid, and the 3% static IR drop limit of each rail
is divided between them because their drops add. The top takes 2.0% from its
feed points to every cell, SRAM and slice pin, and the slice 1.0% from its
M6 pins. The slice's own drop was measured at 0.53%, so a rail may lose at
most 2.47% in the top before the sum reaches 3%, and the top's own limit of
2.0% binds first. The following table gives the grids.

==========  =============================================  =====================
Level       Grid                                           IR drop budget
==========  =============================================  =====================
zrop_slice  M1 and M2 rails, M5 and M6 straps, M5 straps   1.0% from its M6
            over each SRAM column to the SRAMs' M4         power pins
            supply pins, M6 straps outside the reserved
            bands as the power pins of the LEF
zrop_top    rails and M5 and M6 straps in the south band,  2.0% from the feed
            spine and north strip, M5 to M7 straps over    points to every cell,
            each plane buffer SRAM, M7 straps onto its     SRAM and slice pin
            own grid and the slices' M6 pins, M8 and M9
            mesh fed by bumps
==========  =============================================  =====================

11.1 Load
---------

The following table gives the SRAM power taken for the IR analysis. These
figures are estimates from the requirements, because the kit's SRAM views
carry no real power.

==================  ==========  =====  ============
SRAM                Each        Count  Total
==================  ==========  =====  ============
fakeram_256x128     3.0 mW      32     96 mW
fakeregfile_64x64   1.5 mW      4      6 mW
==================  ==========  =====  ============

Each slice carries 24 mW of SRAM power. On the workload of the first routed
top, sign-off measured 253.2 mW at TT: 53.9 mW in each slice, 7.0 mW in each
plane buffer SRAM with its estimate, and 9.4 mW in the top's cells. That is
362 mA on each rail at 0.7 V. A plane buffer SRAM draws its 10 mA through an
area of 8.36 x 28 um, about twenty times the current density of a slice.

11.2 Top grid
-------------

The following table gives the top's straps. Pitches are per supply, and
every layer carries a VDD and a VSS strap in each pitch.

=====  ========  ==========  =====================================================
Layer  Width     Pitch       Extent
=====  ========  ==========  =====================================================
M1     0.018 um  rows        the top's rows
M2     0.018 um  rows        the top's rows
M5     0.12 um   5.184 um    south band, spine and north strip
M6     0.288 um  8.64 um     south band, spine and north strip
M7     0.544 um  10.368 um   whole die, onto the slices' M6 pins
M8     1.6 um    5.4 um      whole die
M9     1.6 um    5.4 um      whole die, a VDD strap on the spine axis
M5     0.12 um   2.16 um     over each plane buffer SRAM, onto its M4 supply pins
M6     0.288 um  2.304 um    over each plane buffer SRAM
M7     0.544 um  4.16 um     over each plane buffer SRAM, up to the M8 straps
=====  ========  ==========  =====================================================

M8 and M9 carry power only and have 0.4 ohm per square in sign-off's
extraction. Straps of 1.6 um keep the 1.0 um spacing that wide M8 and M9
need with a VDD and VSS pair every 5.4 um, and cover 30% of each layer for
each supply. The M1 and M2 rails are 18 nm wide, so a cell's drop grows
quickly with its distance along the rail to the next M5 strap. The M5 pitch
is half the first grid's for that reason. At a bump pitch of 43.2 um, a row
of clock delay buffers in the spine read 13.5 mV on VSS with 10.368 um and
6.7 mV with 5.184 um. The straps over each SRAM replace the core's M5 to M7
straps there, and together with the M5 change took the worst SRAM from
14.4 mV to 5.5 mV.

Vias from M6 to M7 use a cut pitch of 0.078 um, which leaves 46 nm between
V6 cuts against the deck's 45 nm. Vias from M8 to M9 use 0.114 um. The halo
of the SRAM grids is 1.08 um north and south, so that the cut core M7 straps
end between M8 straps and no V7 array is narrower than its cut.

11.3 Bumps
----------

Each supply has bumps on a square grid of pitch p, and the VSS grid is
offset by p/2 in x and y, so the nearest bumps of opposite rails stand
p/sqrt(2) apart. The combined grid is centred on the die with every 16 um pad
on the M9 straps. A bump feeds every M9 strap of its own net under its pad,
at points 2 um apart along the strap. Half the bump pitch must be a multiple
of the 5.4 um mesh pitch, so that every bump column lands on straps of its
net.

The pitch was derived by static analysis of the grid above (OpenROAD
analyze_power_grid with sign-off's layer resistances) on the first routed
top's placement and its sign-off power per instance. The following table
gives the worst drop of each rail.

=========  ===========  =========  =========
Pitch p    Bumps        VDD drop   VSS drop
           (VDD, VSS)
=========  ===========  =========  =========
86.4 um    27, 27       1.47%      2.02%
64.8 um    48, 36       1.15%      1.25%
43.2 um    90, 90       0.92%      0.96%
=========  ===========  =========  =========

The pitch is 64.8 um. At 86.4 um VSS misses the top's 2.0%. At 64.8 um each
VSS bump carries about 10 mA, the top keeps 0.75 points of its limit for the
clock tree and repair cells still to come, and with the slice's 0.53% a rail
drops at most 1.78% of the 3%. Halving the pitch to 43.2 um gains 0.3 points
for more than twice the bumps, because at that pitch the drop inside the
grid under the mesh dominates. The 7 columns of the combined grid that fit
across the 235.008 um width give VDD four columns and VSS three.

12 Test
=======

Every flip-flop is scanned. The scan flip-flop is SDFHx1, which has only a QN
output, so every chain inverts at each stage. A project script replaces the
flip-flops after synthesis because the flow's scan replacement fails on ASAP7.
The clock gates are ICGx1 with SE on scan_en. Chains stay within one clock
domain, so no lockup latch is needed, and no chain ends on the first stage of
a synchronizer. The following table gives the chains.

=======  =====  ==============================================================
Chain    Clock  Path
=======  =====  ==============================================================
0, 1     clk    chains 0 and 1 of u_slice0
2, 3     clk    chains 0 and 1 of u_slice1
4, 5     clk    chains 0 and 1 of u_slice2
6, 7     clk    chains 0 and 1 of u_slice3
8        hclk   AHB-Lite front end
9 to 12  clk    the top's core registers
=======  =====  ==============================================================

Each slice has two chains (scan_in[1:0], scan_out[1:0]), wired port to port
in the RTL, so the slice pins of the synthesized and the stitched netlists
are the same. The top's core registers form their own TOP_CORE_SCAN_CHAINS
(4) chains, and the hclk registers chain 8. These five chains are stitched
after placement, by location, and in the RTL their scan_in bits are not read
and their scan_out bits are 0. Chain lengths are to be measured after
stitching. A full load takes one shift cycle of 10 ns per flip-flop of the
longest chain.

13 Budgets
==========

The following table collects the sizes and margins that the floorplan and the
flow are planned against, with their derivation.

================================  ====================================  ===================
Budget                            Derivation                            Value
================================  ====================================  ===================
slice SRAM area                   8 * 16.72 * 84.0 um2                  11,236 um2
slice cell area                   first placement, cells and taps       6,433 um2
slice outline                     section 9.3                           96.768 x 345.6 um
slice utilisation                 (11,236 + 6,433) / 33,391             52.9%, 54.0% after
                                                                        placement repair
top outline                       section 9.1                           235.008 x 794.88 um
channel between pairs             at most 12 um                         8.64 um
wires across the channel          section 10                            907
M7 tracks, whole top / spine      235.008 and 41.472 um / 0.064 um      3,672 / 648
block to mask latency             section 3.3                           15 of 20 cycles
credit loop and FIFO depth        section 8                             11 edges, 12
static IR drop                    3% divided between the levels         top 2.0%,
                                                                        slice 1.0%
SLVT share                        limit per level                       at most 35% of
                                                                        cells
================================  ====================================  ===================

The following table gives the port budgets of zrop_top. An input budget is the
delay outside the block after the clock edge, and an output budget the time
needed outside the block before the next edge. Each port is driven by a
BUFx2_ASAP7_75t_R and loaded with 10 fF.

+-------------------------+-------+-------+--------+--------+---------------------------------+
| Ports                   | Mode  | Clock | Input  | Output | Reason                          |
+=========================+=======+=======+========+========+=================================+
| rast\_                  | func  | clk   | 450 ps | 450 ps | rasterizer                      |
+-------------------------+-------+-------+--------+--------+---------------------------------+
| blend\_                 | func  | clk   |        | 500 ps | blend unit                      |
+-------------------------+-------+-------+--------+--------+---------------------------------+
| bin_load\_, bin_store\_ | func  | clk   | 550 ps | 550 ps | memory controller, farther away |
+-------------------------+-------+-------+--------+--------+---------------------------------+
| ahb\_                   | func  | hclk  | 1.0 ns | 1.0 ns | of the 2.5 ns period            |
+-------------------------+-------+-------+--------+--------+---------------------------------+
| all inputs and outputs  | shift | both  | 2.0 ns | 2.0 ns | of the 10 ns period             |
+-------------------------+-------+-------+--------+--------+---------------------------------+

One set of slice port budgets holds for all four instances. Every functional
slice input except the tied slice_id goes straight to a register, with at most
buffering between, and each slice output comes straight from a register. The
budget gives the top 350 ps of the period on each side (input delay 350 ps,
output delay 350 ps in func), which covers a station register and up to 250
um of repeated M7, as derived in *backnang-zrop integration notes*, section
10.2.

14 Verification
===============

The specification and a reference model come before the RTL. The credit
link through one station with its reset, and the slice's read-modify-write
pipeline with the rules of section 4, are model-checked in Murphi. The
models, what they check and what they leave out are described in
*backnang-zrop protocol models*. One self-checking top-level testbench runs
the whole design. Its workload run measures the rates of section 4.4 and the
latency of section 3.3, gives the activity for power, and prints these
figures::

   FIGURE blocks_per_kcycle_alternating N
   FIGURE blocks_per_kcycle_colliding N
   FIGURE quad_latency_cycles N

The testbench fails any run in which a quad that its slice did not hold takes
more than 20 cycles to the edge that launches its mask from the north output
register. The faults found in the
review of this plan, and the run that covers each, are listed in
*backnang-zrop design review*. A short script (make check-ports) holds
each port's name, direction and width at zrop_top, and at zrop_slice with
LANES = 16 and with LANES = 8, to the port tables of *backnang-zrop
interface*.

15 RTL freeze
=============

The RTL is frozen at commit bec7867. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit, and
coverage runs in CI beside the bench and mutants.

The last changes before the freeze came from the slice's trial global route:
a registered FIFO head for the quad-origin stage (run record
slice_rtl_timing.rst) and registered bank enables for the bin engine's write
path (slice_route.rst). After them no path of the routed slice misses by more
than 32.5 ps at SS.

The following table gives the slice's measured area and the outline that 53%
utilisation gives, with the 345.6 um height kept.

=========================================  ============  ============  ===========
Netlist                                    Cells (um2)   SRAMs (um2)   53% width
=========================================  ============  ============  ===========
synthesized with scan and taps             6,618         11,236        97.6 um
routed, with tree, repair and hold cells   7,625         11,236        103.0 um
=========================================  ============  ============  ===========

On the 1.728 um grid the synthesized netlist allows 96.768 um (53.5%) or
98.496 um (52.6%). The outline stays at 96.768 x 345.6 um, because the top's
floorplan is built on it. The routed slice fills 57.0% of its core.
