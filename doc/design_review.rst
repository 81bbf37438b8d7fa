.. ===========================================================================
.. design_review.rst : review findings on the backnang-zrop plan
.. ===========================================================================

===========================
backnang-zrop design review
===========================

1 Findings
==========

The architecture plan of backnang-zrop was reviewed before design work, from
the requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. A first review found R1 to R11, and a second review
of the same plan found S1 to S5. Every finding below held for the plan. Each
is fixed in the specification except R2, where the requirements decide the
behaviour. C1 to C3 come from a review of the crossing after its fabric
reset was made to assert at once, with resets of one domain swept across
every phase of an access and the slowest allowed hclk. That review's
sweeps are kept as make crossing-review.

The following table gives each finding with the run or check that covers it.
A +test= entry names a run of the top-level testbench, and the pipeline model
is the Murphi model of the slice's read-modify-write pipeline described in
*backnang-zrop protocol models*.

+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| ID  | Failing case                         | Severity | Fix or reason for none               | Covered by               |
+=====+======================================+==========+======================================+==========================+
| R1  | An alternating-pair stream with one  | high     | One-entry write buffer per bank      | +test=review_rate        |
|     | idle cycle, from a rasterizer gap or |          | pair, drained at the first edge at   | (single idle cycles in   |
|     | a plane read, puts every later read  |          | which the pair is not read.          | an alternating stream),  |
|     | on the edge at which the quad two    |          | Bank-busy holds a read only while    | pipeline model           |
|     | ahead writes back. The slice then    |          | its pair's buffer is full. There is  |                          |
|     | runs at half rate for as long as its |          | no bypass.                           |                          |
|     | FIFO holds quads.                    |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| R2  | Two primitives over the same two     | medium   | None. The requirements ask the       | +test=review_rate        |
|     | blocks (L0, L1, L0, L1) hold each    |          | scoreboard to hold such a quad. The  |                          |
|     | return to a location until the       |          | plan states the rate of such         |                          |
|     | earlier write-back has reached the   |          | streams.                             |                          |
|     | SRAMs, six cycles for four quads.    |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| R3  | A slice of 90 x 350 um gives 48%     | medium   | Slice outline 96.768 x 345.6 um,     | floorplan check in CI,   |
|     | utilisation instead of 53%.          |          | derived again from the first         | utilisation of the slice |
|     |                                      |          | synthesis and held to 53% at RTL     | placement run            |
|     |                                      |          | freeze.                              |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| R4  | With the pairs 362 um apart, the     | medium   | Slice origins and sizes on a grid of | floorplan check in CI    |
|     | upper pair's pins and the M6 tracks  |          | 1.728 um in x and 8.64 um in y,      |                          |
|     | left to the top fall off the top's   |          | channel 8.64 um.                     |                          |
|     | track grid.                          |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| R5  | A one-cycle fabric reset during a    | high     | The handshake runs on through a      | +test=fabric_reset       |
|     | read clears req and the ack          |          | fabric reset. req, the ack and       | (pulse during a read and |
|     | synchronizer while ack is still      |          | blocked synchronizers and the held   | during a write, access   |
|     | high. The next access then completes |          | address and data take no fabric      | in the next cycle)       |
|     | on the stale ack with old data.      |          | reset, so a request in flight        | make crossing-review     |
|     |                                      |          | completes and the next one waits     |                          |
|     |                                      |          | until req, ack and blocked are all   |                          |
|     |                                      |          | seen low. A core reset blocks the    |                          |
|     |                                      |          | core side until it sees req low.     |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| R6  | A one-cycle core reset reaches the   | medium   | Synchronized core reset stretched to | +test=core_reset (pulse  |
|     | far slices an edge after the top. A  |          | at least 16 edges, longer than the   | in mid-traffic, block in |
|     | credit in flight lifts a counter     |          | delay to the slices plus the credit  | the first cycle after)   |
|     | above the FIFO depth, and a stale    |          | loop. Port behaviour stated from the |                          |
|     | mask leaves after the reset.         |          | edge at which the reset acts.        |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| R7  | With traffic stopped and every       | high     | Every clock gate's enable is its     | +test=core_reset (reset  |
|     | credit returned, a core reset cannot |          | group's load enable ORed with the    | after idle), four-state  |
|     | reach the credit counter through its |          | group's reset.                       | Icarus run               |
|     | closed clock gate, and the counter   |          |                                      |                          |
|     | then grows to twice the FIFO depth.  |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| R8  | Under a stream of one primitive, a   | medium   | The write is held while its entry    | +test=plane              |
|     | plane write to that primitive's      |          | equals the read address. If still    |                          |
|     | entry, delayed by a cycle, meets the |          | held after one cycle, rast_ready     |                          |
|     | read of the next block.              |          | drops for one cycle and the write    |                          |
|     |                                      |          | takes it.                            |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| R9  | A load written under full traffic    | medium   | Acceptance stops at the edge at      | +test=bin                |
|     | starts before acceptance stops, and  |          | which the command is written, and    |                          |
|     | blocks accepted meanwhile write over |          | the command waits for the slices     |                          |
|     | loaded beats.                        |          | (completed by S1).                   |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| R10 | A compare function changed between   | high     | Each block uses the configuration in | +test=config             |
|     | draws reaches blocks already in      |          | force at its acceptance edge.        |                          |
|     | flight, and one block can mix the    |          | Offsets are sampled with the block   |                          |
|     | offsets and function of two draws.   |          | and the compare function travels in  |                          |
|     |                                      |          | its payload.                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| R11 | On strip triangles a quad with no    | medium   | A quad with no coverage keeps its    | +test=review_rate (strip |
|     | coverage reads its bank and takes a  |          | slot and returns a zero mask in      | of primitives that share |
|     | scoreboard entry, holding the next   |          | order, but reads nothing, writes     | blocks)                  |
|     | primitive's covered quad. The rate   |          | nothing and takes no scoreboard      |                          |
|     | falls to one block every four        |          | entry.                               |                          |
|     | cycles.                              |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| S1  | A clear written one cycle after a    | high     | The top counts accepted blocks       | +test=bin (command in    |
|     | block is accepted starts at once,    |          | against returned masks. A command    | the cycle after a block, |
|     | because every slice still reports    |          | starts only when none is outstanding | with no pause)           |
|     | idle while the block is in setup and |          | and every slice has read idle for    |                          |
|     | the spine. The block is then tested  |          | IDLE_WAIT cycles. A clear ends on    |                          |
|     | against the clear value and writes a |          | the four clear_done pulses.          |                          |
|     | result of the old draw into the      |          |                                      |                          |
|     | cleared bin.                         |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| S2  | A clear value or layer base written  | medium   | The clear value and both layer bases | +test=bin, +test=ahb     |
|     | while a command runs changes the     |          | are copied when the command is       |                          |
|     | rest of that command, and a second   |          | written. A second command while one  |                          |
|     | command written during the first has |          | is pending or running gets ERROR and |                          |
|     | no stated outcome.                   |          | has no effect.                       |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| S3  | A master released by the same        | high     | The address-phase capture works      | +test=fabric_reset       |
|     | hresetn starts a write at the second |          | while the hresetn synchronizer       | (transfer in the first   |
|     | hclk edge, while the front end is    |          | releases, and a captured access is   | cycle after hresetn      |
|     | still in reset with ahb_hreadyout    |          | held with ahb_hreadyout low until    | rises)                   |
|     | high. The write is accepted and      |          | the front end can serve it.          | make crossing-review     |
|     | lost.                                |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| S4  | A sample depth of 0xFFFFF0 with an   | medium   | Fixed-point formats stated, 44-bit   | +test=overflow           |
|     | offset of 0x20 wraps to 0x000010     |          | signed values through setup, the     |                          |
|     | when cut to 24 bits, and passes a    |          | quad link and interpolation, and     |                          |
|     | less test against a nearer surface.  |          | each sample's depth clamped to 0 to  |                          |
|     |                                      |          | 0xFFFFFF before the compare.         |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| S5  | In a one-pair stream the full buffer | high     | When a write-back meets a full       | +test=review_rate (one-  |
|     | holds a read, a second write-back    |          | buffer, the buffered entry is        | pair stream, then the    |
|     | arrives, and both go to the same     |          | written and the write-back takes its | same locations again),   |
|     | single-port SRAMs at one edge. One   |          | place. A scoreboard entry is cleared | pipeline model           |
|     | update is lost, which shows only     |          | only when its own write reaches the  |                          |
|     | when the location is tested again or |          | SRAMs.                               |                          |
|     | stored.                              |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| C1  | A master that sees hresetn 0.4 ns    | high     | The held address and data are loaded | make crossing-review     |
|     | before the front end's flops, at the |          | at one hclk edge, and req rises at   | (master 0.1 ns, 0.4 ns   |
|     | hclk edge that raises req, already   |          | the next only if fabric_rst_n is     | and 0.85 hclk periods    |
|     | drives its reset-time HWDATA. The    |          | still high (one more wait state).    | ahead, four ratios),     |
|     | core writes that data instead of the |          |                                      | +test=fabric_reset       |
|     | transfer's own.                      |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| C2  | With hclk at 8 clk periods and the   | medium   | From rst_n falling until R1 the hclk | make crossing-review     |
|     | req and blocked paths at 1.0 ns, or  |          | period must be at most seven clk     | (core reset at hclk 7.0  |
|     | at 9 with no path delay, req rises   |          | periods (interface 2.3).             | ns with 1.0 ns paths)    |
|     | while blocked is only in the first   |          |                                      |                          |
|     | stage of the front end's             |          |                                      |                          |
|     | synchronizer and reaches the core    |          |                                      |                          |
|     | just after R1. The core unblocks on  |          |                                      |                          |
|     | the low req it sampled at R1 and     |          |                                      |                          |
|     | performs the write, and the front    |          |                                      |                          |
|     | end answers ERROR.                   |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| C3  | A master that sees hresetn more than | low      | None in the RTL, which can act on    | make crossing-review     |
|     | one hclk period before the front end |          | hresetn only at its own edges. The   | (skews up to 0.85 hclk   |
|     | drives its reset-time HWDATA at both |          | skew must stay under one hclk period | periods)                 |
|     | the loading edge and the req edge,   |          | (interface 2.2).                     |                          |
|     | and the core writes that data.       |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+


2 Architecture change
=====================

The load link between the top and a slice has no credit, unlike the first
plan, which gave it a credit pulse and a counter per slice. A load runs only
while no quad is in the slice, so the SRAMs are free and the slice writes each
beat to its bank at the edge after it arrives, at up to one beat per cycle.
The credit could never hold a beat back. Removing it saves one credit wire and
one counter per slice, and the load router needs no flow control towards the
slices. The store link likewise has no credit, because the top's store
sequencer issues a request only against a free entry of its own output FIFO.
+test=bin covers both links, with loads of 4,096 beats in any order and stores
held back by bin_store_ready.
