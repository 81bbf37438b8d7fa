.. ===========================================================================
.. interface.rst : ports, registers and outcomes of backnang-zrop
.. ===========================================================================

===========================
backnang-zrop interface
===========================

1 Overview
==========

backnang-zrop tests one 4x4 pixel block of one primitive per core cycle
against a bin depth store. The block covers four 2x2 quads, two views and
two samples per pixel, so 64 depth samples are tested per cycle. The top
level (zrop_top) holds the AHB-Lite configuration slave, the plane buffer,
setup, the distributor and the spine stations. Four copies of the slice
(zrop_slice, u_slice0 to u_slice3) each handle one quad position of every
block. Slice s always receives quad s.

This document gives what is seen at the ports and registers. Every figure
that a testbench needs is given here once.

2 Clocks and resets
===================

The following table lists the clock and reset ports of zrop_top.

=========  =====  ==========================================================
Port       Dir    Description
=========  =====  ==========================================================
clk        in     core clock, 1.0 ns
rst_n      in     core reset, active low, asynchronous at the port
hclk       in     fabric clock, 2.5 ns, asynchronous to clk
hresetn    in     fabric reset, active low, asynchronous at the port
=========  =====  ==========================================================

2.1 Core reset
--------------

rst_n enters through a two-stage synchronizer. A reset pulse must stay low
across at least one rising edge of its clock to be seen, since no core
flip-flop has an asynchronous reset. Edge R0 is the first clk
edge at which the top's core logic takes its reset values. The synchronized
reset is stretched so that the core logic stays in reset until at least 16
edges after the synchronizer releases. Edge R1 is the first edge at which
the top is out of reset. R0 is the third clk edge after the first edge that
samples rst_n low, and R1 the nineteenth after the first edge that samples
it high. The slices receive the stretched reset through
registered stages, so their reset ends a few edges after R1.

A core reset alone clears the quad pipeline, the slices' pipelines, every
credit, any bin command and all configuration registers. The bin depth
store itself is not cleared. A location that a write-back, load beat or
clear had not yet written at R0 keeps its old value or takes the new one.
The plane buffer keeps its contents. From R0 until acceptance reopens,
rast_ready, bin_load_ready, blend_valid and bin_store_valid are 0. From R0
until the core side is unblocked (4.3), an AHB-Lite access gets an ERROR
response.

After R1, rast_ready rises once every slice has granted its first credit,
within 40 edges of R1. A block presented in the first cycle after R1 is held by
rast_ready until then. The tag counter restarts at 0.

2.2 Fabric reset
----------------

hresetn clears the front end's two-stage reset synchronizer as soon as it
falls, and its release passes through both stages. A fabric reset alone
returns the AHB-Lite front end to idle. From the first hclk edge after
hresetn falls until the front end leaves reset, it passes no request to the
crossing, and ahb_hreadyout is 1 with ahb_hresp 0 in every data phase
except that of an address phase presented during the reset (see below).
hresetn falling within the setup time of an hclk edge acts at that edge or
at the next one. The master must not see hresetn fall more than one hclk
period before the front end does. Configuration and block traffic in the
core domain continue unaffected. Registers written before the reset keep
their values.

An access is performed in full or not at all, never in part. The front end
samples a request's address and write data at one hclk edge and passes the
request to the crossing at the next edge if it is still out of reset then.
A request that is already in the crossing when hresetn asserts is carried
on by the crossing and performed in full, and its response is dropped. An
access that had not yet been passed to the crossing is not performed, so a
write whose data phase the reset cuts while it still waits for an earlier
request to end leaves no trace. A later access waits with ahb_hreadyout low
until the dropped request has ended on both sides.

The address phase of an access is served when hresetn was sampled high at
the hclk edge before it, while the rest of the front end may still be held
in reset by its synchronizer. Such an access is held with ahb_hreadyout low
until the front end can serve it, and then completes normally. A master may
therefore start its first transfer in the first cycle after hresetn rises.
An address phase presented while hresetn is low, which AHB-Lite forbids,
gets one wait state and OKAY and has no effect.

2.3 Clock ratio
---------------

The crossing decides every step from the state of its own handshake and
never from elapsed time. From rst_n falling until R1, the hclk period must
be at most seven clk periods. Outside that window either clock may stop for
any time. Within these limits, clock periods other than those in the table
above change only the number of wait states. The testbench runs the
AHB-Lite, reset and configuration tests with clk at 3.0 ns against hclk at
2.5 ns, and with clk at 1.0 ns against hclk at 0.8 ns.

2.4 Power-up contents
---------------------

Neither reset initializes the SRAMs. The bin depth store and the plane
buffer hold undefined values after power-up until a clear, a bin load or an
AHB-Lite write sets them. A testbench must not compare a location that has
not been written since power-up.

3 Ports of zrop_top
===================

All ports are synchronous to clk unless stated otherwise. Port budgets are
given in the plan. Every functional input is registered before any logic, and
every output port is driven straight from a register. The exceptions are
bin_store_ready (3.4) and the AHB-Lite address phase (3.5), which the
protocols require to act at the edge that samples them.

3.1 Rasterizer input (south edge)
---------------------------------

A block is accepted at a clk edge at which rast_valid and rast_ready are
both 1. rast_ready does not depend on rast_valid in the same cycle. While
rast_ready is 0 the rasterizer may change or withdraw its block.

===============  =====  =====  ===============================================
Port             Dir    Width  Description
===============  =====  =====  ===============================================
rast_valid       in     1      block offered
rast_ready       out    1      block can be accepted
rast_block_x     in     5      block column, 0 to 31 (pixel x = 4 * block_x)
rast_block_y     in     4      block row, 0 to 15 (pixel y = 4 * block_y)
rast_prim        in     6      primitive index into the plane buffer
rast_cov         in     64     coverage, quad q view v sample k at bit
                               16q + 8v + k
===============  =====  =====  ===============================================

Quad q of the block has its origin at pixel offset (2 * (q mod 2),
2 * (q / 2)) within the block. Within a quad, pixel p (0 to 3) lies at
offset (p mod 2, p / 2). Sample k of a quad is sample m = k mod 2 of pixel
p = k / 2. Sample 0 of a pixel lies at (0.75, 0.75) and sample 1 at
(0.25, 0.25) from the pixel's top-left corner.

The block's ports are registered at every edge at which rast_ready is 1,
and the acceptance is known only in the following cycle. rast_ready is
therefore decided as if a block were accepted at every edge at which it is
1. It is 0 during core reset, while a bin command is pending or running,
while any slice would be left without a credit by the blocks that are or
may be accepted up to the next edge, and in the single cycles taken by
plane buffer accesses from AHB-Lite (5.3).

3.2 Blend output (north edge)
-----------------------------

Each slice returns exactly one mask per accepted block, in acceptance
order. The blend unit has no ready.

===============  =====  =====  ===============================================
Port             Dir    Width  Description
===============  =====  =====  ===============================================
blend_valid      out    4      bit s: slice s presents a mask
blend_mask       out    64     bits 16s+15:16s: pass mask of slice s
blend_tag        out    32     bits 8s+7:8s: tag of slice s
===============  =====  =====  ===============================================

The mask has the coverage layout: bit 8v + k is 1 when sample k of view v
was covered and passed the depth test. The tag is the block's acceptance
number since the last core reset, modulo 256, the same on all four slices.
A quad with no coverage returns an all-zero mask. blend_mask and blend_tag
of slice s hold their last values while blend_valid[s] is 0, and a core
reset sets them to 0 at R0.

The latency of a quad is counted from its acceptance edge A to the edge at
which its mask is launched from the north output register, so blend_valid[s]
is first high in the cycle after that edge. It is at most 20 edges when the
quad is not held by its slice. A quad is not held by its slice when it finds
the slice's input FIFO empty and is not held at issue. The planned figures are 14 for slices 2 and 3
and 15 for slices 0 and 1. The input port registers take the block at edge
A itself, so they add no edge.

3.3 Bin load stream (south edge)
--------------------------------

=================  =====  =====  =============================================
Port               Dir    Width  Description
=================  =====  =====  =============================================
bin_load_valid     in     1      beat offered
bin_load_ready     out    1      beat can be accepted
bin_load_data      in     256    one quad of one view, 8 samples of 32 bits
bin_load_layer     in     11     array layer; selects the view
bin_load_index     in     11     beat index i within the view
=================  =====  =====  =============================================

A beat stays offered, unchanged, until it is taken.

3.4 Bin store stream (south edge)
---------------------------------

=================  =====  =====  =============================================
Port               Dir    Width  Description
=================  =====  =====  =============================================
bin_store_valid    out    1      beat presented
bin_store_ready    in     1      beat taken
bin_store_data     out    256    one quad of one view, 8 samples of 32 bits
bin_store_layer    out    11     array layer of the beat's view
bin_store_index    out    11     beat index i within the view
=================  =====  =====  =============================================

A presented beat and its fields stay unchanged until it is taken.
bin_store_ready is registered, and besides that it only selects whether the
output register holds its beat or loads the next one at the edge.

3.5 AHB-Lite slave (west edge, hclk)
------------------------------------

The address phase is decoded (ahb_hsel, ahb_hready and ahb_htrans[1]) at the
edge that samples it, because the data phase must already show the wait
state. Address, write, size and write data go straight to registers.

===============  =====  =====  ===============================================
Port             Dir    Width  Description
===============  =====  =====  ===============================================
ahb_hsel         in     1      slave select
ahb_haddr        in     12     byte address
ahb_htrans       in     2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite       in     1      write
ahb_hsize        in     3      transfer size; only 3'b010 (32 bits) is legal
ahb_hwdata       in     32     write data
ahb_hready       in     1      bus ready
ahb_hreadyout    out    1      slave ready
ahb_hrdata       out    32     read data
ahb_hresp        out    1      ERROR when 1
===============  =====  =====  ===============================================

3.6 Scan
--------

===============  =====  =====  ===============================================
Port             Dir    Width  Description
===============  =====  =====  ===============================================
scan_en          in     1      shift enable; 0 in functional mode
scan_in          in     13     chain inputs
scan_out         out    13     chain outputs
===============  =====  =====  ===============================================

The following table gives the chains.

=======  =====  ===============================================================
Chain    Clock  Path in the RTL
=======  =====  ===============================================================
0 to 7   clk    chain 2s+k is chain k of slice s, from scan_in to scan_out
8        hclk   registers of the AHB-Lite front end, stitched after placement
9 to 12  clk    the top's own core registers, stitched after placement
=======  =====  ===============================================================

In the RTL scan_in[12:8] is not read and scan_out[12:8] is 0.

4 Registers
===========

4.1 Map
-------

The AHB-Lite window is 4 KB. The following table lists the registers in
the lower 2 KB. Every register is 32 bits wide and lives in the core
domain.

=======  ============  ======  ============  ===================================
Offset   Name          Access  Reset         Description
=======  ============  ======  ============  ===================================
0x000    COMPARE       RW      0x0000_0001   [2:0] compare function
0x004    OFFSET0       RW      0x0000_0000   depth-plane offset of view 0
0x008    OFFSET1       RW      0x0000_0000   depth-plane offset of view 1
0x00C    LAYER0        RW      0x0000_0000   [10:0] array-layer base, view 0
0x010    LAYER1        RW      0x0000_0001   [10:0] array-layer base, view 1
0x014    CLEAR_VALUE   RW      0x00FF_FFFF   D24S8 value written by clear
0x018    COMMAND       RW      0x0000_0000   [1:0] bin command: 1 clear, 2 load,
                                                3 store. Reads the code of the
                                                pending or running command,
                                                else 0.
0x01C    STATUS        RW1C    0x0000_0000   [0] busy (RO), [1] layer_miss
0x020    BLOCKS        RO      0x0000_0000   blocks accepted since reset
=======  ============  ======  ============  ===================================

Unused bits read 0 and ignore writes. Other offsets below 0x800 read 0 and
ignore writes, with an OKAY response. Writes to BLOCKS and to STATUS bit 0
are ignored.

A block is counted in BLOCKS from the second clk edge after its acceptance.
A read takes the count at an edge between its address phase and its
response.

The compare functions are coded as follows: 0 never, 1 less, 2 equal,
3 less-equal, 4 greater, 5 not-equal, 6 greater-equal, 7 always. A sample
passes when new_depth OP stored_depth holds.

OFFSET0 and OFFSET1 are signed two's complement values in depth units
(one unit is one step of the 24-bit depth).

4.2 Plane buffer window
-----------------------

Offsets 0x800 to 0xFFF hold the plane buffer, eight words per primitive.
Word w of primitive p is at 0x800 + 32p + 4w.

====  =====  ==================================================================
Word  Name   Description
====  =====  ==================================================================
0     C0     view 0 depth at pixel (0, 0)
1     A0     view 0 depth step per pixel in x
2     B0     view 0 depth step per pixel in y
3     C1     view 1 depth at pixel (0, 0)
4     A1     view 1 depth step per pixel in x
5     B1     view 1 depth step per pixel in y
6     --     reserved, stored and read back
7     --     reserved, stored and read back
====  =====  ==================================================================

C, A and B are signed 32-bit two's complement values with 4 fractional
bits (units of 1/16 of a depth step).

4.3 Responses
-------------

* A transfer with ahb_hsize other than 3'b010, or with ahb_haddr[1:0]
  other than 0, gets an ERROR response and has no effect. A size or
  alignment error is answered after one OKAY wait state.
* A write of 1, 2 or 3 to COMMAND while a command is pending or running
  gets an ERROR response and has no effect. A write of 0 has no effect.
* An access that reaches the core side while the core is in reset gets an
  ERROR response and has no effect. An access that arrives at the front
  end while it sees the core side blocked gets the same response. The core
  side is blocked from a core reset until it has seen req low after the
  reset (plan, section 7).
* An access that is in the crossing when a core reset takes effect gets an
  ERROR response. It is performed in full or not at all. A register write
  cut this way leaves no register changed, because the reset clears the
  registers, but a plane buffer write may have been performed, and a
  command may have started (2.1).
* Every other transfer gets OKAY.

An ERROR takes two cycles: ahb_hreadyout 0 with ahb_hresp 1, then
ahb_hreadyout 1 with ahb_hresp 1. Each legal transfer to zrop_top takes
several hclk wait states while it crosses to the core domain. The number of
wait states is not fixed. IDLE and BUSY transfers get a zero-wait OKAY.

5 Depth test
============

5.1 Depth arithmetic
--------------------

For a block accepted at pixel origin (X, Y) = (4 * block_x, 4 * block_y)
with primitive p, and for view v with plane values C, A, B and offset O
from the configuration in force at the acceptance edge, every sample is
computed exactly in units of 1/64 of a depth step:

   zq = 4*C + 4*X*A + 4*Y*B + 64*O + A*dx + B*dy

where dx and dy are the sample's position from the block origin in quarter
pixels: dx = 8*(q mod 2) + 4*(p mod 2) + sx and dy = 8*(q / 2) +
4*(p / 2) + sy, with (sx, sy) = (3, 3) for sample 0 and (1, 1) for sample
1 of a pixel. The sample's depth is

   depth = clamp(floor((zq + 32) / 64), 0, 0xFFFFFF)

so values above the D24 range test as 0xFFFFFF and values below it as 0.
Every intermediate value fits in 44 bits, signed.

5.2 Test and update
-------------------

A stored sample is 32 bits, depth in bits 23:0 and stencil in bits 31:24.
For each covered sample, pass = depth OP stored_depth with the block's
compare function. A passing sample's depth replaces the stored depth. The
stencil byte is never changed by a block. An uncovered or failing sample
leaves the stored value unchanged.

Each block uses the configuration in force at its acceptance edge. A
register written at the same edge as a block is accepted applies only to
later blocks.

5.3 Plane buffer accesses from AHB-Lite
---------------------------------------

Setup reads the plane buffer entry of a block at the edge after its
acceptance. A plane write from AHB-Lite that meets a read of the same entry
in that cycle is held. If it is still held after one cycle, rast_ready is 0
for one cycle and the write takes that cycle. A block accepted before the
write sees the old entry and every later block sees the new one. An
AHB-Lite read of the plane buffer takes one read cycle from setup, and
rast_ready is 0 for that cycle.

5.4 Order and rate
------------------

Within a slice, quads are issued and masks returned in acceptance order.
Each bin location is read and written back once per covered quad, and a
quad's test always sees every earlier quad's write at that location. A
quad that reads a location whose earlier write is not yet in the SRAMs is
held until it is. A quad with no coverage in either view reads and writes
nothing, is never held, and returns an all-zero mask in order. A quad
without coverage takes no bank cycle and does not count in these rates.

Block column bit 0 selects the quad's bank pair. Consecutive blocks that
alternate bank pairs are accepted at one per cycle, whatever idle cycles
the stream contains. Consecutive blocks in one bank pair are accepted at
one every two cycles. A block that returns to a location within the
write-back window of an earlier block at that location waits for it. The
plan states the measured rate of such a stream.

6 Bin commands
==============

A bin command is written to COMMAND. From the edge at which the write takes
effect, rast_ready is 0 and STATUS.busy is 1. The command starts once every
block accepted before it has returned its four masks and every slice has
finished its write-backs. It starts at most 9 clk edges after the later of
the edge at which the write takes effect and the launch of the last mask of
an earlier block. The start is the first cleared row, bin_load_ready rising
or the first store request. Blocks accepted before the command are tested
against the bin as it was before the command. When the command ends,
STATUS.busy falls, COMMAND reads 0 and acceptance reopens.

The clear value and both layer bases are copied when the command is
written. Writes to CLEAR_VALUE, LAYER0 and LAYER1 during a command take
effect for later commands only.

* Clear writes the clear value to all 32 bits of every sample of both
  views in every slice.
* Load makes bin_load_ready 1 until it has accepted 4,096 beats, in any
  order. While one beat remains, bin_load_ready is 1 in every second cycle,
  so that the registered ready never admits a further beat. A beat with
  layer equal to LAYER0 is written to view 0. Otherwise, a beat with layer
  equal to LAYER1 is written to view 1. A beat whose
  layer matches neither is accepted and dropped, and sets STATUS.layer_miss.
  Beat index i is quad i mod 4 of block i / 4 in raster order (block
  i / 4 = 32 * block_y + block_x). A later beat to the same view and index
  replaces an earlier one. Dropped beats count towards the 4,096.
* Store presents 4,096 beats in order: view 0 indices 0 to 2047 with layer
  LAYER0, then view 1 indices 0 to 2047 with layer LAYER1. bin_store_ready
  may be held low for any number of cycles.

The samples of a beat are in the order of the coverage bits: bits
32k+31:32k hold sample k of the quad.

7 Ports of zrop_slice
=====================

zrop_slice has the parameter LANES, the number of sample lanes, 16 or 8.
At 8 a stereo quad takes two cycles in the sample stages. The default is
16 and is never overridden at an instance. Every slice port is synchronous
to clk.

7.1 Port list
-------------

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
clk                    in     1      core clock
rst_n                  in     1      synchronous reset from the top, active low
slice_id               in     2      quad position, tied at the top
quad_valid             in     1      quad payload valid
quad_location          in     9      {block_y, block_x}
quad_cov               in     16     coverage, view v sample k at bit 8v + k
quad_compare           in     3      compare function
quad_tag               in     8      block tag
quad_z0                in     88     view v at bits 44v+43:44v, see 7.2
quad_dzdx              in     64     view v at bits 32v+31:32v, plane A
quad_dzdy              in     64     view v at bits 32v+31:32v, plane B
quad_credit            out    1      one pulse per freed input entry
mask_valid             out    1      mask presented
mask_pass              out    16     pass mask, layout as quad_cov
mask_tag               out    8      tag of the quad
load_valid             in     1      load beat valid
load_view              in     1      view of the beat
load_location          in     9      location of the beat
load_data              in     256    samples of the beat
store_valid            in     1      store request valid
store_view             in     1      view to read
store_location         in     9      location to read
store_data_valid       out    1      store data valid
store_data             out    256    samples read; all zero when not valid
cfg_clear              in     1      one-cycle pulse: start a clear
cfg_clear_value        in     32     clear value, static during a clear
clear_done             out    1      one-cycle pulse: the clear has finished
idle                   out    1      no quad, write-back or bin operation held
scan_en                in     1      shift enable
scan_in                in     2      chain inputs
scan_out               out    2      chain outputs (0 in the RTL)
=====================  =====  =====  ==========================================

7.2 Quad link
-------------

quad_z0 of view v is 4*C + 4*X*A + 4*Y*B + 64*O (5.1), 44 bits
signed. The slice adds A*dx + B*dy for its own quad position
(slice_id = q) and each sample.

The top holds a credit counter for each slice. It is 0 after reset. After
its own reset has ended the slice grants QUAD_FIFO_DEPTH (12) credits, one
pulse per cycle. It returns one credit pulse for each entry that leaves its
input FIFO. A quad is sent only against a credit, so the FIFO never
overflows. quad_valid is a one-cycle pulse per quad.

7.3 Load, store and clear links
-------------------------------

These links are used only while a bin command runs, when no quad is in the
slice. A load beat is written to its bank at the next edge, so the load
link needs no flow control. A store request registered by the slice at
edge r returns its data with store_data_valid at edge r + STORE_LATENCY
(2). Requests may come every cycle. A clear writes every row of all four
banks in 256 cycles. clear_done is launched 256 edges after the edge that
registers cfg_clear.

idle is registered. It is 1 when the FIFO and every stage are empty, both
write buffers are empty and no clear, load or store is in progress. A load
beat, store request or cfg_clear may be sent once idle is sampled 1 at an
edge two or more edges after the edge that took the last quad, and a quad
may be sent from the edge after the last load beat or store request, or
after clear_done.

7.4 Bank mapping
----------------

Location {block_y, block_x} maps to bank pair p = block_x[0] and row
{block_y[3:0], block_x[4:1]}. View v uses bank 2p + (v xor block_y[0]).
Each bank is two fakeram_256x128: samples 0 to 3 in the first, 4 to 7 in
the second.

8 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

========================================================  ===============================
Case                                                      Outcome
========================================================  ===============================
Quad reads a location awaiting write-back                 held until the write reaches
                                                          the SRAMs (5.4)
Write-back meets a read of its bank pair                  write-back goes to the pair's
                                                          one-entry buffer
Buffer full, further write-back to that pair              buffer written to the SRAMs,
                                                          new write-back into the buffer;
                                                          reads of the pair are held
Plane write meets setup read of the same entry            write held, then takes a cycle
                                                          of rast_ready 0 (5.3)
AHB-Lite access during core reset                         ERROR, no effect (4.3)
AHB-Lite access behind a request cut by hresetn           waits until the cut request
                                                          has ended (2.2)
Bin command written under traffic                         waits for every earlier block
                                                          (6)
Second bin command while one is pending                   ERROR, no effect (4.3)
Load beat layer matches neither base                      accepted, dropped, layer_miss
Load beat misses while STATUS.layer_miss is written 1     layer_miss stays 1
Load beat layer matches both bases                        view 0
Two load beats to one view and index                      the later one is kept
Configuration write against blocks in flight              later blocks only (5.2)
Configuration write during a bin command                  later commands only (6)
bin_store_ready low                                       beat held, sequence waits
========================================================  ===============================
