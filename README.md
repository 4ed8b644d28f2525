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

The slice is **signed off**: run slice-signoff-4 gives SIGNOFF PASS with all 28 checks, and
`signoff run --release` passes on it too. The top is **not signed off**. Run top-signoff-7 passes 27 checks,
among them setup, hold, clocks, IR drop, routing, LVS, structure, crossings, the gate-level bench and
equivalence, and leaves two items open in `signoff/pending`: 11 pass-through input legs over the slew limit
at SS (worst 0.340 ns against 0.32), which three attempts could not clear, and a DRC tool limit. The
project's flat timing across the hierarchy (run flat-timing-5) passes setup and hold in both modes and fails
on the same 11 legs. A closure stage on the routed top (`flow/dcn_top/eco_closure.tcl`) cleared the clock
slew, the slew of the spine's broadcast nets, which the top's constraints now also check at the slices'
pins, and the flat hold miss behind the slices. The databases were built stage by stage from the committed
scripts; `make signoff` has not been run from a clean checkout on them, so release 1.0 is not made. The
RTL was frozen at commit 35891e8; a test-only scan port pair was added after it (`runs/rtl_freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core_clk at SS, func | 1.0 GHz | slice +4.3 ps; top +14.7 ps; flat +4.3 ps | slice-signoff-4, top-signoff-7, flat-timing-5 |
| hold | 0 ps or more | slice +3.8 ps at FF; top +9.6 ps at SS, +4.6 ps at FF; flat +3.8 ps at FF | slice-signoff-4, top-signoff-7, flat-timing-5 |
| axil_clk, scan shift | 500 MHz, 100 MHz | timed by sign-off in modes func and shift at SS, TT and FF | slice-signoff-4, top-signoff-7 |
| uncertainty, OCV | 30 ps setup, 8 ps hold, 5% | in every mode's constraints; 30 ps hold between the two clocks | `flow/constraints/` |
| static IR drop | 0.5% slice, 1.9% top at virus power | slice 0.20% VDD, 0.21% VSS; top 1.04% (worst rail) | slice-signoff-4, top-signoff-7 |
| power at the virus load | estimate | slice 39.02 mW; top with slices 183.3 mW | slice-signoff-4, top-signoff-7 |
| slew | 0.32 ns | slice clean; top 11 pass-through input legs at SS, worst 0.340 ns; every other pin, the slices' pins too, under the limit | slice-signoff-4, top-signoff-7 |
| clock slew | 60 ps | slice clean; top 59.0 ps at TT | slice-signoff-4, top-signoff-7 |
| routing | no marker | slice 0; top 0 | slice-signoff-4, top-signoff-7 |
| DRC and LVS | clean | slice clean; top LVS clean, 7,229 DRC markers inside the slices (tool limit, see below) | slice-signoff-4, top-signoff-7 |
| outline | slice 148.6 x 130.7 um, die 375 x 275 um | as derived, a sign-off goal at both levels | `runs/rtl_freeze.rst` |
| cells | slice 26,000 (ceiling 52,000), top 16,000 | slice 37,117 and top 10,672 synthesized | slice-signoff-4, top-signoff-7 |
| throughput | 990 samples per 1,000 cycles | 1,000 | bench `test=workload` |
| scan chains | no chain longer than a slice's | slices 735 to 734, top 142, 609, 608, 608, 608 | `runs/scan_shift.rst` |

Each run and the commit that made it are in `runs/runs.csv`; the top's runs top-final-8, top-signoff-7 and
flat-timing-5 come from commit 33d54e4, the slice's slice-final-4 and slice-signoff-4 from 4277bcd.

Records: `runs/slice_closure.rst` (grid edge, bank gap, slew margin, clock sink ECO), `runs/top_grid.rst`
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
| `make signoff` | both levels from a clean checkout to GDS, the full sign-off of each, the own checks on the final databases and the hand-off; `THREADS` (8) sets the flow's threads and `CHECK_THREADS` (3) those of the slice's checks, which run beside the top's flow |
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
