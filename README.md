# lavaret-dcn

lavaret-dcn is the grouped deformable-convolution engine of a camera SoC's NPU. It computes one group of
a modulated deformable 3x3 convolution, 32 INT8 input channels with bilinear sampling at per-tap offsets,
and returns 32-bit sums. It is built in ASAP7 for 1.0 GHz at the slow corner as a top level, `dcn_top`,
with four hardened slices, `dcn_slice`, and 24 SRAM macros. Its main sign-off item is static IR drop under
a power-virus load.

![dcn_top routed, with its four slices drawn in place](doc/images/dcn_top_final.png)

*The routed top (run top-final-8) with each slice's final placement (run slice-final-4) drawn in its
orientation: SRAMs red, standard cells blue, channels and the slices' bank pin channels yellow. Drawn by
`scripts/layout_picture.py`.*

The slice is **signed off**: in the clean run below, run slice-signoff-6 gives SIGNOFF PASS with all 27
checks that apply outside the working copy, and `signoff run --release` passes on the same database from the
working copy (slice-release-1, 29 checks). The top is **not signed off**. `make signoff` has now run from a
clean checkout (commit 4cd76f2, with the top's closure stage and everything after it at 4017bca; see
`runs/clean_run.rst`). Its top sign-off, run top-signoff-8, passes 26 checks, among them setup, hold,
clocks, IR drop, routing, LVS, structure, crossings, the gate-level bench and equivalence, and leaves two
items open in `signoff/pending`: 7 pass-through input legs over the slew limit at SS (worst 0.340 ns against
0.32), which three attempts could not clear, and a DRC tool limit. The project's flat timing across the
hierarchy (run flat-timing-6) fails on the same legs' slew and on a hold miss of -1.1 ps at FF on one input
leg, whose port budget it counts from a register inside a slice, 29 ps before the reference that the
specification and sign-off use; that miss has had no attempt yet, so release 1.0 is not made. The RTL was
frozen at commit 35891e8; a test-only scan port pair was added after it (`runs/rtl_freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core_clk at SS, func | 1.0 GHz | slice +23.9 ps; top +10.4 ps; flat +12.3 ps | slice-signoff-6, top-signoff-8, flat-timing-6 |
| hold | 0 ps or more | slice +2.3 ps at FF; top +10.1 ps at SS, +4.1 ps at FF; flat -1.1 ps at FF (one input leg, see above) | slice-signoff-6, top-signoff-8, flat-timing-6 |
| axil_clk, scan shift | 500 MHz, 100 MHz | timed by sign-off in modes func and shift at SS, TT and FF | slice-signoff-6, top-signoff-8 |
| uncertainty, OCV | 30 ps setup, 8 ps hold, 5% | in every mode's constraints; 30 ps hold between the two clocks | `flow/constraints/` |
| static IR drop | 0.5% slice, 1.9% top at virus power | slice 0.165% VDD, 0.112% VSS; top 1.116% VDD, 1.111% VSS | slice-signoff-6, top-signoff-8 |
| power at the virus load | estimate | slice 41.95 mW; top with slices 196.1 mW | slice-signoff-6, top-signoff-8 |
| slew | 0.32 ns | slice clean; top 7 pass-through input legs at SS, worst 0.340 ns; every other pin, the slices' pins too, under the limit | slice-signoff-6, top-signoff-8, flat-timing-6 |
| clock slew | 60 ps | slice 44.0 ps; top 58.9 ps | slice-signoff-6, top-signoff-8 |
| routing | no marker | slice 0; top 0 | slice-signoff-6, top-signoff-8 |
| DRC and LVS | clean | slice clean; top LVS clean, 6,472 DRC markers inside the slices (tool limit, see below) | slice-signoff-6, top-signoff-8 |
| outline | slice 148.6 x 130.7 um, die 375 x 275 um | as derived, a sign-off goal at both levels | `runs/rtl_freeze.rst` |
| cells | slice 26,000 (ceiling 52,000), top 16,000 | slice 37,117 and top 10,672 synthesized | slice-signoff-6, top-signoff-8 |
| throughput | 990 samples per 1,000 cycles | 1,000 | bench `test=workload` |
| scan chains | no chain longer than a slice's | slices 735 to 734, top 142, 609, 608, 608, 608 | `runs/scan_shift.rst` |

Each run and the commit that made it are in `runs/runs.csv`. The figures come from the clean run: slice-final-6
and slice-signoff-6 from commit 4cd76f2, top-final-10, top-signoff-8 and flat-timing-6 from 4cd76f2 with the
top's closure stage and later at 4017bca. The layout picture is still of top-final-8 (commit 33d54e4).

Records: `runs/clean_run.rst` (the full run from a clean checkout), `runs/slice_closure.rst` (grid edge, bank gap, slew margin, clock sink ECO), `runs/top_grid.rst`
(the mesh from its drop budget), `runs/top_drc_lvs.rst` (the GDS merge's via cells), `runs/top_timing_causes.rst`
and `runs/top_closure.rst` (the first rebuilt top), `runs/top_pass_through_legs.rst` (the legs' pins, routing
and blocked tracks, and what limits them), `runs/top_crossing_hold.rst` (hold between the two clocks) and
`runs/top_closure_eco.rst` (the closure stage on the routed top). The IR method and hot spots
are in `doc/ir.rst`, the integrator's notes in `doc/integration.rst`. Release 1.0 is not made yet;
`doc/release.rst` records the candidate and what it waits for.

One item stands in for a sign-off check that can't serve the design: at the top, sign-off draws LEF pins
only for the SRAMs placed at that level, so the via pads on the slice SRAMs' pins read as width faults
inside each slice. The pending row starts with 'tool:', and `scripts/drc_memory_pins.py` checks that every
such marker lies on an SRAM pin of a slice.

The project's own checks cover what the sign-off command doesn't: a scan shift simulation through every
chain, a four-state reset simulation of the final netlists in Icarus, flat timing and slew across the
hierarchy in sta, the level figures (SLVT share, channels, clock insertion and skew), the ten worst IR hot spots, the bump
map, the floorplan check and the DRC markers on slice SRAM pins.

## Using it

You need the installed tools of the ASAP7 flow machine: `signoff` (the project's sign-off command),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the landing checks: model self-test, bench at both levels, slice flow through global placement, floorplan check, early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make -f flow/Makefile slice-place` | the slice through detailed placement (each stage restarts from the one before) |
| `make signoff` | both levels from a clean checkout to GDS, the full sign-off of each, the own checks on the final databases and the hand-off; `THREADS` (12, pinned, since a run repeats exactly only at a fixed count) sets the flow's threads and `CHECK_THREADS` (3) those of the slice's checks, which run beside the top's flow |
| `make` | the same as `make signoff`, which also writes the hand-off of both levels to `build/handoff/` with its manifest |

The test command is `make ci`.

## Where things are

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `models/` | the RTL (one module per file) and the SRAMs' behavioural models |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the top-level bench, its generated cases, the slice unit test and the four-state reset check |
| `flow/` | constraints by level and mode, synthesis settings and the Tcl stages after synthesis |
| `signoff/` | sign-off configuration by level, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
