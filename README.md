# backnang-zrop

backnang-zrop is the multi-view depth test backend of an XR headset GPU, built
in ASAP7 for 1.0 GHz at the SS corner. Each cycle it accepts a 4x4 pixel block
of a primitive, evaluates the primitive's depth plane for both views at 2x
MSAA, tests 64 samples against a 32 KB D24S8 bin depth store and returns a
16-bit pass mask per quad. The top level, zrop_top, holds the AHB-Lite
configuration slave, the plane buffer, setup, the distributor and the spine
stations. The slice, zrop_slice, is a hardened block placed four times around
the central spine, with the right slice of each pair mirrored.

<img src="runs/zrop_top_gds.png" alt="routed zrop_top, merged GDS" height="400">
<img src="runs/zrop_slice_gds.png" alt="routed zrop_slice, GDS" height="400">

The left picture is the routed top of the twelfth build (235.008 x 794.88 um, record runs/top_build12.rst), its GDS with the slices' own GDS merged: the four slices around the spine, whose north-south wires on M7 show in violet, and the south band with the block pipeline. The right picture is the thirteenth build's
slice GDS (96.768 x 345.6 um, record runs/top_build13.rst). In both the
kit's SRAM cells are empty, as the kit's own platform leaves them, so their
places show only the wires above them. Both are drawn with metals M1 to M7
in colour by scripts/gds_picture.py.

## Targets and results

The following table gives the specification's targets against the measured
figures. The slice is the thirteenth build, made by make from synthesis
on an empty build folder (runs/top_build13.rst); its figures are its
sign-off with --record at commit ca68b30, SIGNOFF PASS. The top is the
twelfth build, with the tenth build's slice, made by make from its mend
stage on the eleventh build's ECO database
(runs/top_build12.rst; RTL of 1fa0ce9, flow of cb666eb); its figures are
its final stage and its sign-off with --record at commit 213882f,
SIGNOFF OPEN (electrical open, nothing failed). CI passed 10 of 10 at
2d886bb.
runs/signoff.csv holds sign-off's recorded figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block rate, alternating bank pairs | 1000 blocks per 1000 cycles | 1000 | bench +test=workload |
| Block rate, colliding | half of the above | 500 | bench +test=workload |
| Quad latency, uncontended | at most 20 cycles | 15 on the RTL; the bench with its latency check passes on the routed top netlist (gatesim 24 of 24 items, four slices as RTL) | bench; gatesim in the top's sign-off |
| AHB-Lite crossing | an access in full or not at all under either reset | 28 runs, 38,526 cases pass, the slowest allowed hclk included | make crossing-review |
| Slice cells | about 26,000 | 34,353 logic cells, 60,699 cells with taps, tree and repair buffers | slice final stage, thirteenth build |
| Top cells | about 14,000 | 16,211 logic cells, 57,059 cells after the mend | top final stage, twelfth build |
| Slice outline and utilisation | at most 33,450 um2, 53% at RTL freeze | 33,443 um2, 57.3% | slice sign-off |
| Slice setup at SS | 0 ps at sign-off | +11.8 ps | slice sign-off |
| Slice hold | 0 ps at sign-off | +4.8 ps at FF | slice sign-off |
| Slice clocks | port skew 50 ps, clock-pin slew 60 ps | port skew 30.5 ps; clock-pin slew 54.0 ps at TT | slice sign-off |
| Slice port window, the project's own | 30 ps from the mean late arrival | 33.3 ps at SS (u_fifo/g_entry[0].entry[143]), 26.0 ps at TT, 26.3 ps at FF | make check-slice |
| Slice static IR drop | at most 1.0% | 0.42% (2.95 mV) | slice sign-off |
| Slice DRC and LVS | clean | DRC 0 markers, LVS pass, with the kit's SRAM cells empty in the GDS as the kit leaves them | slice sign-off |
| Top clocks | port skew 50 ps, clock-pin slew 60 ps | port skew 34.7 ps at SS, 30.1 ps at TT, 33.8 ps at FF; clock-pin slew 51.1 ps at TT | top sign-off |
| Top setup at SS | 0 ps at sign-off | +0.2 ps (g_pair[1].u_config_station into u_slice2 cfg_clear) | top sign-off |
| Top hold | 0 ps at sign-off | +14.6 ps at SS, +8.2 ps at TT, +3.1 ps at FF, in func and shift | top sign-off |
| Top slew | 320 ps | 4 pins over at SS, 407.0 ps worst (place21673/A on u_slice3 store_data[151]); 2 at TT, 1 at FF | top sign-off |
| Top routing, DRC and LVS | clean | 0 router markers, DRC 0 markers, LVS pass | top sign-off |
| Top static IR drop | at most 2.0%; slice and top together at most 3% | 1.23% (8.62 mV); with the slice's 0.42%, 1.65% | top sign-off |
| Flat timing | 0 ps | passes in func and shift at SS and FF, every register of both levels clocked: func setup +4.4 ps at SS, hold +3.1 ps at FF; every slice port path passes (+12.7 ps at worst, u_slice1 input hold at FF; +17.6 ps setup, u_slice3 outputs); the slices' SRAMs derated by 10% | make flat-timing |
| Channel between slices | at most 12 um | 8.64 um | check-channel-top |
| Scan flush | every chain | slice 2 of 2; top 13 of 13 without delays, and 13 of 13 with SDF delays at SS and at FF, on the twelfth build | scan-flush-slice, scan-flush-top, scan-flush-top-sdf |
| SLVT share | at most 35% per level | slice 0.8%, top 2.2% | make check-slice, check-slvt-top |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS (28 passed) at ca68b30; top SIGNOFF OPEN (28 passed; open electrical) at 213882f | slice and top sign-off |

runs/runs.rst tables every run of record.
## Status

The slice is signed off on the thirteenth build; the top is not (SIGNOFF
OPEN on the twelfth build, with only electrical open and nothing failed),
so the design is not. The thirteenth build's top, with the new slew stage
and bus guides, had not reached its final stage when this was written. Closed: the specification, interface and review table,
the Murphi models, the RTL of both levels, the bench with clock-ratio
runs and tests for the top's mutants and for a fabric reset that cuts an
access and a plane write held by the setup reads of a one-primitive
stream, the port lists of both levels against the interface (make
check-ports), the crossing review (make crossing-review), the four-state reset
check, the slice's clk pin at the middle of its edge, the top's clock
trunk to a tap between the pairs, the top's power grid and bumps, the
hand-off views and power targets, the slice's views with their own
derates and a stated 100 ps input edge, and the slice's sign-off. The
top's sign-off passes slack, clocks, drc, lvs, routing, ir, equiv, rtl,
crossings, gatesim, mutants and power; flat timing passes in both modes
at both corners.

The fabric reset clears the front end's synchronizer at once, so from the
first hclk edge after hresetn falls no request starts and ahb_hreadyout
is high, and a request's data are loaded one edge before req rises
(runs/top_build10.rst section 1). Its two stages are the only flip-flops
with an asynchronous clear and are left out of the scan chains, since no
ASAP7 scan flop has one; this is an exception to full scan.

Open, each with its figure in signoff/pending, runs/top_build12.rst or
runs/top_build13.rst:

- Top electrical, twelfth build: 4 pins over 320 ps at SS (407.0 ps
  worst), 2 at TT and 1 at FF, on nets that the mend's whole route drew
  long, whose drivers are of the SL flavour already or a slice output.
  The slew stage (make top-slew) is now in the flow to mend them; no top
  build has run it yet.
- Slice port window against the project's own 30 ps: 33.3 ps at SS on
  the thirteenth build (39.4 ps before the mend's port pass), at a
  register whose leaf also drives a late register behind a global-route
  delay buffer; TT and FF pass, and sign-off's 50 ps passes (30.5 ps).
- Bus plan layers: 7 items fail on the thirteenth build's detailed route
  (15 on the twelfth build's final top), after the guide lift of
  flow/bus_guides.tcl: the quad, load beat and store data stations of
  both pairs and g_pair[0]'s clear station keep bits on M3 and M5 where
  the router's usage leaves no M7 track. The final top of this build is
  not yet measured.
- Mutant survivor 18 (and 91 and 108 of the seed-1 draw), argued in
  runs/verification.rst section 8, not proved. The bench's interconnect
  model samples hresetn only at falling hclk edges.
- No bench runs the slice at LANES = 8 (the benches run it inside the
  top, which never overrides LANES); make check-ports elaborates it, and
  a fault in its LANES = 8 logic alone would pass every bench
  (runs/verification.rst section 10).
- flow/top_ties.tcl gives each slice_id tie cell and its net one name; the
  final stage renames such nets.
- Release 1.0 is not made: it needs one clean rebuild in which both levels
  pass.


## Documents

| Document                | Contents                                                     |
|-------------------------|--------------------------------------------------------------|
| doc/plan.rst            | specification: units, cycle table, memories, clocking, floorplan, sizes and margins |
| doc/interface.rst       | every port and register, with the outcome where requests meet |
| doc/design_review.rst   | review findings with the run or check that covers each       |
| doc/bus_plan.rst        | spine buses with their stations, widths and layers           |
| doc/integration.rst     | integration notes for the GPU                                |
| doc/models.rst          | the Murphi models of the credit link and the slice pipeline  |
| runs/                   | a record of each run that decided something                  |

## Building and checking

The flow needs the tools of the machine image on PATH: Yosys with read_slang,
OpenROAD, OpenSTA, Icarus Verilog, Verilator, KLayout, and the ASAP7 platform
of OpenROAD-flow-scripts under FLOW_HOME (default /opt/orfs/flow). The sign-off
command `signoff` is a required tool: only its SIGNOFF PASS counts as signed
off, and its configurations are signoff/zrop_slice.toml and
signoff/zrop_top.toml.

| Command                 | What it does                                                  |
|-------------------------|---------------------------------------------------------------|
| `make ci`               | the test command: function checks with mutants and coverage at both levels, the port lists of both levels against the interface, the four-state reset check, the crossing review, the slice through global placement with its floorplan checks, the top's synthesis and the early sign-off of both levels (about 20 minutes) |
| `make slice-place`      | slice from RTL to detailed placement (build/zrop_slice)      |
| `make slice-abstract-placed` | LEF and Liberty of the placed slice, one corner a session (build/zrop_slice/abstract) |
| `make slice-views`      | slice to GDS with its routed LEF and Liberty views, one corner a session (build/zrop_slice/views) |
| `make top-place`        | top from RTL to placement against the slice's clock tree views (build/zrop_top), so it needs the slice only to its clock tree |
| `make top-final`        | top to GDS: clock tree, global and detailed route on the routed slice's views, fill, GDS with the slice GDS merged |
| `make flat-timing`      | both final netlists with their SPEF in sta, func and shift at SS and FF, every register of both levels clocked (build/flat_timing) |
| `make scan-flush-slice`, `make scan-flush-top`, `make scan-flush-top-sdf` | every scan chain of the final netlists flushed in simulation, without delays and with SDF at SS and FF |
| `make signoff`          | every level to GDS, the sign-off command on each, the own checks, scan flush and flat timing |
| `make xcheck`           | four-state simulation in Icarus: no control output unknown after reset |
| `make check-ports`      | each port's name, direction and width at zrop_top, and at zrop_slice with LANES = 16 and 8, against the port tables of doc/interface.rst (Yosys, seconds) |
| `make crossing-review`  | resets of one domain swept across every phase of an AHB-Lite access at four clock ratios, the slowest allowed hclk included (Icarus, about a minute) |
| `make model`            | Murphi models (needs the Debian package rumur; not in CI)    |

Every stage writes a checkpoint in build/LEVEL/ and reruns only when the
content of its inputs or settings changes. The slice runs to GDS and
routed views with `make slice-views`. The top's stages read the routed
slice's views (TOP_SLICE_VIEWS), and make builds the slice to them first.
The top's timing ECO stage (`make top-eco`, which routes the whole top
again from the guides at fifteen threads and, like the detailed route,
needs the machine to itself: about 30 GB) runs in the chain unless
TOP_ECO=0, and the slice's (`make slice-eco`, which routes the whole
slice again from the guides) unless SLICE_ECO=0. After the top's ECO come
its mend (`make top-mend`, flow/top_mend.tcl: slice clk pins padded to
the tree stage's target, repairs on the extracted wires, a whole route at
fifteen threads that also needs the machine to itself, then flavour swaps
in a second session; about 60 minutes) unless TOP_MEND=0, and its skew
stage (`make top-skew`: gated capture clocks, the port registers'
spread, then setup and hold of every endpoint under its target, each by
the flavour of up to ten clock drivers ahead of a register) unless
TOP_SKEW=0, and then its slew stage (`make top-slew`, flow/top_slew.tcl:
a repeater midway on each net over 305 ps at any corner, an incremental
global route of the changed nets and a whole detailed route from the
guides, which also needs the machine to itself) and the skew stage's
passes again (`make top-reskew`) unless TOP_SLEW=0. After each global
route of the top, the spine bus runs on M3 and M5 move to M7 in the guides
wherever M7 has a track left (flow/bus_guides.tcl). The slice's mend
(flow/slice_mend.tcl) swaps flavours for hold, and then on the clock
drivers of port registers more than 25 ps from the mean register latency
at SS. The top's tree stage (flow/top_cts.tcl) takes clock gates
whose registers the tree builder clocks over 40 ps after the median, and
ungated leaves over 60 ps after it, off their nets and drives them afresh
from the tree at the median less their own delay. The slice's views
(flow/abstract.tcl) give each input's setup at a 100 ps edge and its hold
at a sharp one, both with the slice's derates, and hold every input to
100 ps (SLICE_VIEW_INPUT_SLEW). `make handoff` collects the hand-off
views into build/handoff (doc/integration.rst), and `make power-activity`
gives power with the workload's activity. `make signoff` rebuilds both
levels and runs the sign-off command on each, the own checks (port lists, floorplan,
SLVT share of both levels, port clocks, channel, bus plan), the scan flush
of both levels and flat timing; each step runs even after a failure.
