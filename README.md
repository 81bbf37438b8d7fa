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

The left picture is the routed top of the eighth build after its mend
and skew stages (235.008 x 794.88 um), its GDS with the slices' own GDS merged: the
four slices around the spine, whose north-south wires on M7 show in violet,
and the south band with the block pipeline and the four plane buffer SRAMs
(record runs/top_build8.rst). The right picture is the seventh build's slice
GDS (96.768 x 345.6 um, record runs/closure_build7.rst). Both are drawn with
metals M1 to M7 in colour by scripts/gds_picture.py.

## Targets and results

The following table gives the specification's targets against the measured
figures. The slice is the seventh build's, made from synthesis by make in
an empty build folder (runs/closure_build7.rst): its figures are its
sign-off with --record on the final database of flow commit ac5407d (RTL
of commit 1ce9e61 with u_setup of 41ebcbe). The top figures are the
eighth build's (runs/top_build8.rst): the top made by make from synthesis
at flow commit 6acbdcd on that slice with its views written again by the
corrected flow/abstract.tcl, and its sign-off with --record; rows marked
seventh build come from runs/top_mend.rst and runs/closure_build7.rst.
CI passed at 281eae7 (which adds flow/top_ties.tcl, not yet through a build). runs/signoff.csv
holds sign-off's recorded figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block rate, alternating bank pairs | 1000 blocks per 1000 cycles | 1000 | bench +test=workload |
| Block rate, colliding | half of the above | 500 | bench +test=workload |
| Quad latency, uncontended | at most 20 cycles | 15 on the RTL with the top's port registers; the bench with its latency check passes on the routed top netlist (gatesim 24 of 24 items, four slices as RTL) | bench; gatesim in the top's sign-off, eighth build |
| Slice cells | about 26,000 | 34,353 logic cells, 60,699 cells with taps, tree and repair buffers | slice final stage, seventh build |
| Top cells | about 14,000 | 16,208 logic cells, 54,594 cells after the mend | top final stage, eighth build |
| Slice outline and utilisation | at most 33,450 um2, 53% at RTL freeze | 33,443 um2, 57.3% | slice sign-off, seventh build |
| Slice setup at SS | 0 ps at sign-off | +11.8 ps | slice sign-off, seventh build |
| Slice hold | 0 ps at sign-off | +4.8 ps at FF (ECO with a whole route, then one register swapped from L to R by the hold mend stage) | slice sign-off, seventh build |
| Slice clocks | port skew 50 ps, clock-pin slew 60 ps | port skew 39.5 ps; clock-pin slew 54.0 ps at TT | slice sign-off, seventh build |
| Top clocks | port skew 50 ps, clock-pin slew 60 ps | port skew 57.6 ps at SS on 18 of 746 port registers, 63.6 ps at FF on 1 (u_mask_return blend_valid[2]); clock-pin slew 44.1 ps at TT | top sign-off, eighth build |
| Slice static IR drop | at most 1.0% | VDD 0.42% (2.95 mV), VSS 0.38% | slice sign-off, seventh build |
| Slice DRC and LVS | clean | LVS pass; 8 M4.S.2 markers between two pins of the kit's SRAM abstract (134 on the SRAM alone) | slice sign-off, seventh build; scripts/sram_drc_case.sh |
| Top routing, DRC and LVS | clean | routing (0 router markers) and LVS pass; DRC reads only 294 M4.S.2 markers inside the slice instances (the slice's rule) | top sign-off, eighth build |
| Slice clk pins, top | within 20 ps of each other | 494.5 to 504.8 ps (late, SS) after the mend's pads, target 499.1 ps; 507.3 to 511.1 ps at the tree stage | top mend and tree stages, eighth build |
| Top setup at SS | 0 ps at sign-off | -56.7 ps on 8 endpoints (u_reset core_rst_n_q into u_mask_return's gate enables; u_slice2/3 quad_valid -26.1 ps against the views); the seventh build read -2.6 ps against views that were 23 to 74 ps optimistic on every slice input | top sign-off, eighth build |
| Top hold | 0 ps at sign-off | -10.5 ps at FF and -3.4 ps at TT on one scan shift path (u_store_sequencer g_entry[0].stored[7] SI), +3.9 ps at SS | top sign-off, eighth build |
| Top static IR drop | at most 2.0%; slice and top together at most 3% | VDD 1.35%, VSS 1.25%; with the slice's 0.42% and 0.38%, 1.77% and 1.63% | top sign-off, eighth build |
| Flat timing, func | 0 ps | setup -56.7 ps at SS, the top-internal path above; every slice port path passes (into the slices +4.6 to +61.2 ps, was -91.2 ps); hold +3.5 ps at FF; shift passes | make flat-timing, eighth build |
| Scan flush | every chain | slice 2 of 2; top 13 of 13 without delays and with SDF delays at SS and FF | scan-flush-slice, scan-flush-top, scan-flush-top-sdf, eighth build |
| SLVT share | at most 35% per level | slice 0.7%, top 2.3% | make check-slice, check-slvt-top, eighth build |
| Channel between slices | at most 12 um | 8.64 um | check-channel-top, eighth build |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF OPEN (27 passed; open drc, the kit SRAM's 'tool:' row), seventh build; top SIGNOFF FAIL (24 passed; failed clocks on port skew; open drc, slack, electrical, levels), eighth build | slice and top sign-off |

runs/runs.rst tables every run of record.

## Status

The design is not signed off. Closed: the specification, interface and
review table, the Murphi models, the RTL of both levels with the batch of
changes that the sign-off reports called for, the bench with clock-ratio
runs and tests for the top's mutants, the four-state reset check, the
slice's clk pin at the middle of its edge, the top's clock trunk to a tap
between the pairs, the top's power grid and bumps, the hand-off views and
power targets, and one abstract LEF for the slice's tree and routed views.
The seventh build made both levels from synthesis by make. Its slice
passes every sign-off check but drc (setup +11.8 ps, hold +4.8 ps at FF,
port skew 39.5 ps, clock-pin slew 54.0 ps, IR 0.42%), whose 8 markers are
the 'tool:' row of the kit's SRAM abstract.

The slice's timing views now carry the slice's own timing derates in
their input checks and a stated input edge of 100 ps, also set as each
input's max_transition (flow/abstract.tcl): write_timing_model leaves the
derates out, which had made every slice input 23 to 74 ps optimistic at
the top, and the sharp-edge scalars had hidden up to 50 ps more at slow
slice pins. The mend stage pads the slice clk pins to the tree stage's
target on the extracted clock (the routes left them 29 to 65 ps early),
and the skew stage trims the port registers' clock spread by flavour. The
eighth build made the top from synthesis on these views: its own timing
and flat timing now agree (-56.7 ps at SS on the same top-internal path),
and every slice port path passes flat (+4.6 ps at worst into the slices,
-91.2 ps on the seventh build). Its sign-off is SIGNOFF FAIL with 24
passed (runs/top_build8.rst section 5). routing, lvs, ir (VDD 1.35%, VSS
1.25%), gatesim (quad latency 15 cycles) and power pass; the floorplan,
channel, SLVT, scan func and scan flush checks pass on it.

Open, each with its figure in signoff/pending or runs/top_build8.rst:

- Top slack: setup -56.7 ps at SS on 8 endpoints, the core reset
  (u_reset core_rst_n_q) into the enables of the four u_mask_return mask
  gates through 837 ps of buffered wire, and u_slice2/3 quad_valid -26.1
  ps against the views (+4.6 ps flat); hold -10.5 ps at FF on one scan
  shift path after the mend's whole route.
- Top clocks (failed): port skew 57.6 ps at SS on 18 port registers and
  63.6 ps at FF on one; u_mask_return's gated branch sits 60 to 80 ps
  before the median register, which also costs the reset path above.
- Top electrical: the slice_id inputs, constants from shared tie cells
  over long wires, are over the views' 100 ps (0.29 to 1.24 ns), and one
  repeater input is at 0.358 ns.
- Flat timing: -56.7 ps at SS, the top-internal path above.
- DRC: M4.S.2 between two pins of the kit's SRAM abstract (a 'tool:' row,
  8 markers in the slice); the top's 294 markers all lie inside the slice
  instances.
- Slice port skew against the project's own 30 ps: +38.7 ps (sign-off's
  50 ps passes).
- Bus plan layers (15 items), and mutant survivor 18 (and 91 and 108 of
  the seed-1 draw), argued in runs/verification.rst section 8, not proved.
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
| `make ci`               | the test command: function checks with mutants and coverage at both levels, the four-state reset check, the slice through global placement with its floorplan checks, the top's synthesis and the early sign-off of both levels (about 20 minutes) |
| `make slice-place`      | slice from RTL to detailed placement (build/zrop_slice)      |
| `make slice-abstract-placed` | LEF and Liberty of the placed slice, one corner a session (build/zrop_slice/abstract) |
| `make slice-views`      | slice to GDS with its routed LEF and Liberty views, one corner a session (build/zrop_slice/views) |
| `make top-place`        | top from RTL to placement against the slice's clock tree views (build/zrop_top), so it needs the slice only to its clock tree |
| `make top-final`        | top to GDS: clock tree, global and detailed route on the routed slice's views, fill, GDS with the slice GDS merged |
| `make flat-timing`      | both final netlists with their SPEF in sta, func and shift at SS and FF (build/flat_timing) |
| `make scan-flush-slice`, `make scan-flush-top`, `make scan-flush-top-sdf` | every scan chain of the final netlists flushed in simulation, without delays and with SDF at SS and FF |
| `make signoff`          | every level to GDS, the sign-off command on each, the own checks, scan flush and flat timing |
| `make xcheck`           | four-state simulation in Icarus: no control output unknown after reset |
| `make model`            | Murphi models (needs the Debian package rumur; not in CI)    |

Every stage writes a checkpoint in build/LEVEL/ and reruns only when the
content of its inputs or settings changes. The slice runs to GDS and
routed views with `make slice-views`. The top's stages read the routed
slice's views (TOP_SLICE_VIEWS), and make builds the slice to them first.
The top's timing ECO stage (`make top-eco`, which routes the whole top
again from the guides at twelve threads and, like the detailed route,
needs the machine to itself: about 30 GB) runs in the chain unless
TOP_ECO=0, and the slice's (`make slice-eco`, which routes the whole
slice again from the guides) unless SLICE_ECO=0. After the top's ECO come
its mend (`make top-mend`, flow/top_mend.tcl: slice clk pins padded to
the tree stage's target, repairs on the extracted wires, a whole route at
twelve threads that also needs the machine to itself, then flavour swaps
in a second session; about 60 minutes) unless TOP_MEND=0, and its skew
stage (`make top-skew`: gated capture clocks and the port registers'
spread, by flavour) unless TOP_SKEW=0. The slice's views
(flow/abstract.tcl) give each input's setup at a 100 ps edge and its hold
at a sharp one, both with the slice's derates, and hold every input to
100 ps (SLICE_VIEW_INPUT_SLEW). `make handoff` collects the hand-off
views into build/handoff (doc/integration.rst), and `make power-activity`
gives power with the workload's activity. `make signoff` rebuilds both
levels and runs the sign-off command on each, the own checks (floorplan,
SLVT share of both levels, port clocks, channel, bus plan), the scan flush
of both levels and flat timing; each step runs even after a failure.
