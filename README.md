# lavaret-dcn

lavaret-dcn is the grouped deformable-convolution engine of a camera SoC's NPU. It computes one group of
a modulated deformable 3x3 convolution, 32 INT8 input channels with bilinear sampling at per-tap offsets,
and returns 32-bit sums. It is built in ASAP7 for 1.0 GHz at the slow corner as a top level, `dcn_top`,
with four hardened slices, `dcn_slice`, and 24 SRAM macros. Its main sign-off item is static IR drop under
a power-virus load.

**Release 1.2 is commit f66d005** (`doc/release.rst`, section Release 1.2):
release 1.1's compact outline (325 x 275 um, slices at 54%) with one ABORTED per engine reset, a power virus that
toggles the pass-through in every cycle, a DRC pending row keyed to its one rule and the top laid out again.
`make signoff` ran from a clean clone of 24f1c3e; the top's channel stage stopped on router markers that an ECO
session reads at the clock nets' pin vias, and the top resumed from its route-repair database at e2928f2, which
clears the clock nets' spacing rule in ECO routes (`runs/release_1_2.rst`). This is not one uninterrupted run at
one commit: after 24f1c3e, f66d005 changes only the top's ECO stages and two own checks, so its `make signoff`
should give the same databases at 12 threads, but that has not been run. The slice is **signed off**:
slice-signoff-11 gives SIGNOFF PASS with 27 checks, and `--release` from the working copy SIGNOFF PASS with 29
(slice-release-4). The top is **not signed off**: its sign-off (top-signoff-12) passes 27 checks and leaves one
item open, the M4.W.3 tool row below, and `--release` gives SIGNOFF FAIL on that item alone, with 29 checks
passed (top-release-5). Every project check passes on the final databases, flat timing among them
(flat-timing-13), and the DRC stand-in in its f66d005 form.

![dcn_top of the compact outline, routed, with its four slices drawn in place](doc/images/dcn_top_compact_final.png)

*The routed top of release 1.2 (run top-final-16, 325 x 275 um) with each slice's final placement (run
slice-final-11) drawn in place: SRAMs red, standard cells blue, channels and the slices' bank pin channels
yellow. Drawn by `scripts/layout_picture.py`.*

| target | specification | release 1.2 | run |
|---|---|---|---|
| core_clk at SS, func | 1.0 GHz | slice +17.6 ps; top +10.6 ps; flat +10.6 ps | slice-signoff-11, top-signoff-12, flat-timing-13 |
| hold | 0 ps or more | slice +22.9 ps at SS, +5.2 ps at FF; top +6.7 ps at SS, +5.5 ps at FF; flat +5.2 ps at FF | slice-signoff-11, top-signoff-12, flat-timing-13 |
| static IR drop | 0.5% slice, 1.9% top at virus power | slice 0.174% VDD, 0.133% VSS; top 1.004% VDD, 0.956% VSS | slice-signoff-11, top-signoff-12 |
| power at the virus load | estimate | slice 41.78 mW; top with slices 197.88 mW | slice-signoff-11, top-signoff-12 |
| slew | 0.32 ns | slice worst 0.2857 ns at SS; top no pin over the limit, the pass-through legs included: worst input24/A 0.2812 ns at SS | slice-signoff-11, top-signoff-12 |
| clock slew | 60 ps (5 ps margin asked at every corner) | slice 32.2 ps at TT; top 40.8 ps at TT; registers across the hierarchy 51.9 ps at SS and 35.8 ps at FF; slice SRAM clock pins 99.3 ps at SS (not judged) | slice-signoff-11, top-signoff-12, flat-timing-13 |
| routing, DRC, LVS | clean | slice clean; top routing and LVS clean, 5,389 DRC markers inside the slices (tool limit) | slice-signoff-11, top-signoff-12 |
| outline | die 325 x 275 um, slice at 51 to 54% | die 325 x 275 um, slice 129.6 x 130.7 um at 54%, legs 136 um | `runs/compact_outline.rst` |
| cells | slice 26,000 (ceiling 52,000), top 16,000 | slice 37,117 and top 10,636 synthesized; 47,999 and 18,916 placed | slice-signoff-11, top-signoff-12 |
| scan chains | no chain longer than a slice's | slices 735 to 734, top 142, 609, 608, 608, 608; the scan shift simulation passes through all 21 | release run |

Open: the top's DRC tool row. Weaknesses, among them the slice SRAMs' clock pins over 60 ps at SS, the
surviving mutants of a locked bench and a top setup margin of 10.6 ps on the path from the START pulse to
`s_tile_tready`, are in `doc/release.rst`, section Release 1.2. The skew allowed between the `core_clk` and
`axil_clk` pins is in `doc/integration.rst`, section Clocks.

**Release 1.1 is commit b6d402d**, the compact outline's first release, from one uninterrupted `make signoff`
(3 h 23 min on 12 threads): slice SIGNOFF PASS (slice-signoff-10), top SIGNOFF OPEN on the DRC tool row alone
(top-signoff-11), with a power virus that drove random data on the pass-through. Its figures are in
`doc/release.rst`, section Release 1.1. Records: `runs/compact_outline.rst` and `runs/compact_closure.rst`.

**Release 1.0 is commit abf3f75** (`doc/release.rst`) and is built with `make signoff OUTLINE=1.0`. Its figures
follow.

![dcn_top routed, with its four slices drawn in place](doc/images/dcn_top_final.png)

*The routed top of release 1.0 (run top-final-11) with each slice's final placement (run slice-final-7) drawn
in its orientation: SRAMs red, standard cells blue, channels and the slices' bank pin channels yellow. Drawn
by `scripts/layout_picture.py`.*

One `make signoff` ran uninterrupted from a clean checkout of abf3f75 (2 h 51 min on 12 threads,
`runs/clean_run.rst`, section Release run).

In release 1.0 the slice is **signed off**: run slice-signoff-7 gives SIGNOFF PASS with all 27 checks that apply outside the
working copy, and `signoff run --release` from the working copy gives SIGNOFF PASS with 29 checks
(slice-release-2). The top is **not signed off**: run top-signoff-9 passes 26 checks, among them setup, hold, clocks, IR drop, routing, LVS,
structure, crossings, the gate-level bench and equivalence, and leaves two items open:
7 pass-through input legs over the slew limit at SS (worst 0.340 ns against 0.32), which three attempts could
not clear, and a DRC tool limit; `--release` gives SIGNOFF FAIL on those two items, with 28 checks passed
(top-release-3). The project's own checks pass on the final databases, but flat timing, which fails on the
same 7 legs' slew and nothing else (run flat-timing-9). The
RTL was frozen at commit 35891e8; a test-only scan port pair was added after it (`runs/rtl_freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core_clk at SS, func | 1.0 GHz | slice +23.9 ps; top +10.4 ps; flat +10.4 ps | slice-signoff-7, top-signoff-9, flat-timing-9 |
| hold | 0 ps or more | slice +11.1 ps at SS, +2.3 ps at FF; top +10.1 ps at SS, +4.1 ps at FF; flat +4.1 ps at FF | slice-signoff-7, top-signoff-9, flat-timing-9 |
| axil_clk, scan shift | 500 MHz, 100 MHz | timed by sign-off in modes func and shift at SS, TT and FF | slice-signoff-7, top-signoff-9 |
| uncertainty, OCV | 30 ps setup, 8 ps hold, 5% | in every mode's constraints; 30 ps hold between the two clocks | `flow/constraints/` |
| static IR drop | 0.5% slice, 1.9% top at virus power | slice 0.165% VDD, 0.112% VSS; top 1.116% VDD, 1.111% VSS | slice-signoff-7, top-signoff-9 |
| power at the virus load | estimate | slice 41.95 mW; top with slices 196.1 mW | slice-signoff-7, top-signoff-9 |
| slew | 0.32 ns | slice clean; top 7 pass-through input legs at SS, worst 0.340 ns; every other pin, the slices' pins too, under the limit | slice-signoff-7, top-signoff-9, flat-timing-9 |
| clock slew | 60 ps | slice 44.0 ps; top 58.9 ps | slice-signoff-7, top-signoff-9 |
| routing | no marker | slice 0; top 0 | slice-signoff-7, top-signoff-9 |
| DRC and LVS | clean | slice clean; top LVS clean, 6,472 DRC markers inside the slices (tool limit, see below) | slice-signoff-7, top-signoff-9 |
| outline | slice 148.6 x 130.7 um, die 375 x 275 um | as derived, a sign-off goal at both levels | `runs/rtl_freeze.rst` |
| cells | slice 26,000 (ceiling 52,000), top 16,000 | slice 37,117 and top 10,672 synthesized | slice-signoff-7, top-signoff-9 |
| throughput | 990 samples per 1,000 cycles | 1,000 | bench `test=workload` |
| scan chains | no chain longer than a slice's | slices 735 to 734, top 142, 609, 608, 608, 608 | release run, `runs/scan_shift.rst` |

Each run and the commit that made it are in `runs/runs.csv`; every figure above comes from the release run at
commit abf3f75. The slice's cell count is 1.4 times the specification's estimate of 26,000, under its
ceiling; the top's 10,672 are under its 16,000.

Closed: setup and hold in both modes at both levels and across the hierarchy, clocks, IR drop at both levels,
routing, LVS, the slice's DRC, structure, crossings, equivalence, the bench and mutants, scan, BIST and the
four-state reset on the final netlists, and the hand-off. Open: the top's 7 legs' slew (three attempts,
`runs/top_pass_through_legs.rst`) and the top's DRC tool row.

Records: `runs/clean_run.rst` (the runs from a clean checkout, the release run among them), `runs/slice_closure.rst` (grid edge, bank gap, slew margin, clock sink ECO), `runs/top_grid.rst`
(the mesh from its drop budget), `runs/top_drc_lvs.rst` (the GDS merge's via cells), `runs/top_timing_causes.rst`
and `runs/top_closure.rst` (the first rebuilt top), `runs/top_pass_through_legs.rst` (the legs' pins, routing
and blocked tracks, and what limits them), `runs/top_crossing_hold.rst` (hold between the two clocks),
`runs/top_closure_eco.rst` (the closure stage on the routed top), `runs/flat_timing_reference.rst` (flat
timing's port reference) and `runs/top_views_latency.rst` (the clock latency in the top's timing views). The IR
method and hot spots are in `doc/ir.rst`, the integrator's notes in `doc/integration.rst`, the release record in
`doc/release.rst`.

One item stands in for a sign-off check that can't serve the design: at the top, sign-off draws LEF pins
only for the SRAMs placed at that level, so the via pads on the slice SRAMs' pins read as width faults
inside each slice. The pending row, keyed to that rule alone (`dcn_top:drc:rule/M4.W.3`), starts with 'tool:',
and `scripts/drc_memory_pins.py` checks that every such marker lies on an SRAM pin of a slice and fails on a
marker of any other rule that sign-off judges.

The project's own checks cover what the sign-off command doesn't: a scan shift simulation through every
chain, a four-state reset simulation of the final netlists in Icarus, flat timing, slew and the slack between the two clocks across the
hierarchy in sta, the level figures (SLVT share, channels, clock insertion and skew), the ten worst IR hot spots, the bump
map, the floorplan check, the DRC markers on slice SRAM pins, and the clock tree paths of each timing view.

## Hand-off

`make` (or `make signoff`) writes `build/handoff/` from the final databases, with `manifest.csv` naming the run
and commit of every file: the GDS of the top with the slices merged and of the slice; the LEF abstracts of both
(the top's M9 supply pins under the bumps); Liberty at SS, TT and FF of both, each corner written in a session of
its own without port drivers; the netlists for timing and for LVS; SPEF of each level; the SDC of each mode; the
bump map with its picture and each bump's current at the virus load. `doc/integration.rst` says how to use them.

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

### Outlines

`OUTLINE` selects the floorplan of both levels, and every target takes it:

| outline | die | slice | built by |
|---|---|---|---|
| `compact` (the default, release 1.1 on) | 325 x 275 um | 129.6 x 130.7 um at 54% | `make signoff` |
| `1.0` (release 1.0) | 375 x 275 um | 148.6 x 130.7 um at 47% | `make signoff OUTLINE=1.0` |

An outline's settings are in `flow/dcn_slice/outline-OUTLINE.cfg` and `flow/dcn_top/outline-OUTLINE.cfg`, and the
top's bump sources in `signoff/dcn_top.power.OUTLINE.toml`. With `OUTLINE=1.0` the floorplan and grid
databases of both levels were written again from release 1.0's synthesis and their DEF equals the release run's
byte for byte; the later stages read the same settings for that outline and differ from release 1.0's scripts
only in steps that its settings leave out, and were not run again. Release 1.0's figures are those of its
release record, and `make signoff OUTLINE=1.0` records its own in `runs/signoff.csv` of the working copy. Build the two outlines in separate checkouts, since
both use `build/`. Before routing, `make -f flow/Makefile top-legs` routes and extracts the pass-through legs
alone on the top's clock-tree database and `make -f flow/Makefile LEVEL-congestion` draws a level's congestion
map at global route (`runs/compact_outline.rst`).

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
