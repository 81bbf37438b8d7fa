# backnang-zrop

backnang-zrop is the multi-view depth test backend of an XR headset GPU, built
in ASAP7 for 1.0 GHz at the SS corner. Each cycle it accepts a 4x4 pixel block
of a primitive, evaluates the primitive's depth plane for both views at 2x
MSAA, tests 64 samples against a 32 KB D24S8 bin depth store and returns a
16-bit pass mask per quad. The top level, zrop_top, holds the AHB-Lite
configuration slave, the plane buffer, setup, the distributor and the spine
stations. The slice, zrop_slice, is a hardened block placed four times around
the central spine, with the right slice of each pair mirrored.

<img src="runs/zrop_top_final.png" alt="routed zrop_top" height="400">
<img src="runs/zrop_slice_gds.png" alt="routed zrop_slice, GDS" height="400">

The left picture shows the routed top of the second build (235.008 x
794.88 um): the four slices as black outlines around the spine, whose
stations are the grey bands, and the south band with the block pipeline and
the four plane buffer SRAMs (record runs/top_final.rst), drawn by
scripts/layout_picture.tcl. The right picture is the fifth build's slice
GDS (96.768 x 345.6 um) with metals M1 to M7 in colour, drawn by
scripts/gds_picture.py (record runs/closure_build5.rst).

## Targets and results

The following table gives the specification's targets against the measured
figures. The fifth build ran both levels from an empty build folder. Its
slice is routed and signed off with --record (stages to the tree at flow
commit f1d3c6a, global and detailed route at a203337, ECO at bf82e66,
final stage and views at 8514cb0), RTL of commit 1ce9e61 with u_setup of
41ebcbe. Top figures name their build:
where the fifth build's top had not reached a stage, the figure is the
fourth or second build's and says so. runs/closure_build5.rst records the
fifth build, runs/closure_build4.rst the fourth, and runs/signoff.csv holds
sign-off's recorded figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block rate, alternating bank pairs | 1000 blocks per 1000 cycles | 1000 | bench +test=workload |
| Block rate, colliding | half of the above | 500 | bench +test=workload |
| Quad latency, uncontended | at most 20 cycles | 15 on the RTL with the top's port registers; the bench passes on the routed slice netlist of the fourth build | bench; gatesim in the slice's sign-off |
| Slice cells | about 26,000 | 34,353 logic cells, 61,808 cells with taps, tree and repair buffers | slice global route, fifth build |
| Top cells | about 14,000 | 16,216 logic cells, 48,785 cells after global route repair | top global route, fifth build |
| Slice outline and utilisation | at most 33,450 um2, 53% at RTL freeze | 33,443 um2, 57.5% | slice sign-off, fifth build |
| Slice setup at SS | 0 ps at sign-off | +7.3 ps | slice sign-off, fifth build |
| Slice hold | 0 ps at sign-off | +2.2 ps at FF (slice ECO routed the whole design again) | slice sign-off, fifth build |
| Slice clocks | port skew 50 ps, clock-pin slew 60 ps | port skew 36.2 ps; clock-pin slew 77.2 ps at TT on 15 of 8,048 pins | slice sign-off, fifth build |
| Slice static IR drop | at most 1.0% | 0.42% (2.95 mV) | slice sign-off, fifth build |
| Slice DRC and LVS | clean | LVS pass; 8 M4.S.2 markers between two pins of the kit's SRAM abstract (134 on the SRAM alone) | slice sign-off, fifth build; scripts/sram_drc_case.sh |
| Slice clk pins, top | within 20 ps of each other | 480.2 to 483.8 ps at the tree stage, 5 delay buffers ahead of the top's tree | top tree stage, fifth build |
| Top setup at SS | 0 ps at sign-off | 0.0 ps after global route repair (the detailed route had not ended) | top global route, fifth build |
| Top hold | 0 ps at sign-off | -93.9 ps at SS (ready_port from its port) and -73.3 ps at FF on 39 endpoints after global route repair, left to the ECO | top global route, fifth build |
| Top static IR drop | at most 2.0% | 1.15% VDD and 1.25% VSS by analyze_power_grid on the second build's power; 3.54% VSS in the second build's sign-off | own analysis; top sign-off, second build |
| Flat timing, func | 0 ps | setup -173.7 ps at SS, hold -151.3 ps at FF | make flat-timing, second build |
| Scan flush | every chain | slice 2 of 2; top 9 of 9 at SS with SDF delays, chains 4 to 7 one shift short at FF | scan-flush-slice, scan-flush-top-sdf, second build |
| SLVT share | at most 35% per level | slice 0.8% (sign-off database), top 1.3% after global route | make check-slice, top global route, fifth build |
| Channel between slices | at most 12 um | 8.64 um | check-channel-top, second build |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF OPEN (27 passed; open drc, a tool row, and clocks, the clock-pin slew), fifth build, after the --record run read FAIL on two pending rows with nothing left under them; top SIGNOFF FAIL, second build | slice and top sign-off |

runs/runs.rst tables every run of record.

## Status

The design is not signed off. Closed: the specification, interface and
review table, the Murphi models, the RTL of both levels with the batch of
changes that the sign-off reports called for, the bench with clock-ratio
runs and tests for the top's mutants, the four-state reset check, the
slice's clk pin at the middle of its edge, the top's clock trunk to a tap
between the pairs, the top's power grid and bumps, the hand-off views and
power targets, the scan ports' func setup checks (chains 0 to 7, with
``make check-scan-func``), the top's hold repair in its fences, one abstract
LEF for the slice's tree and routed views, and at both levels the sign-off
command's placement, grid, LVS, power, corners, parasitics, exceptions and
constraint checks. At the slice (fifth build) setup, hold, port skew,
slew and IR drop now pass: its sign-off is OPEN on drc (a 'tool:' row) and
clock-pin slew only.

Open, each with its figure in signoff/pending:

- Slice clock-pin slew: 77.2 ps at TT against 60 ps on 15 pins, registers
  left on level-one clock nets by the tree builder; the fix belongs in the
  tree stage and was not made in the fifth build (runs/closure_build5.rst
  section 6). Port skew and hold now pass at the slice.
- DRC: M4.S.2 between two pins of the kit's SRAM abstract (a 'tool:' row,
  tried again on the fifth build).
- The top's fifth build: see the top rows of the table and
  runs/closure_build5.rst for the stage it reached; sign-off, flat timing
  and scan flush figures not from the fifth build name their build.
- Bus plan layers, the top's rtl check (12 undecided registers), the
  slices' scan_in pins in equiv, and mutant survivors 18, 91 and 108
  (argued in runs/verification.rst section 8, not proved).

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
The top's timing ECO stage (`make top-eco`) runs in the chain unless
TOP_ECO=0, and the slice's (`make slice-eco`, which routes the whole
slice again from the guides) unless SLICE_ECO=0. `make handoff` collects the hand-off
views into build/handoff (doc/integration.rst), and `make power-activity`
gives power with the workload's activity. `make signoff` rebuilds both
levels and runs the sign-off command on each, the own checks (floorplan,
SLVT share of both levels, port clocks, channel, bus plan), the scan flush
of both levels and flat timing; each step runs even after a failure.
