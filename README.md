# lavaret-dcn

lavaret-dcn is the grouped deformable-convolution engine of a camera SoC's NPU. It computes one group of
a modulated deformable 3x3 convolution, 32 INT8 input channels with bilinear sampling at per-tap offsets,
and returns 32-bit sums. It is built in ASAP7 for 1.0 GHz at the slow corner as a top level, `dcn_top`,
with four hardened slices, `dcn_slice`, and 24 SRAM macros. Its main sign-off item is static IR drop under
a power-virus load.

![dcn_top placed, with its four slices drawn in place](doc/images/dcn_top_placed.png)

*The placed top (run place-top) with each slice's placement (run place-slice) drawn in its
orientation: SRAMs red, standard cells blue, channels and the slices' bank pin channels yellow. Drawn by
`scripts/layout_picture.py`.*

The design is **not signed off**. The RTL is frozen at commit 35891e8 (`runs/rtl_freeze.rst`). Both
levels have been taken to GDS and through the full sign-off; the table gives each target with the figure
measured and the run that measured it, and every check that did not pass stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at SS, func | 1.0 GHz | slice setup SLICE_SETUP at SS on sign-off's extraction; top TOP_SETUP | slice-signoff-2, top-signoff-1 |
| hold at FF | 0 ps or more | slice SLICE_HOLD; top TOP_HOLD | slice-signoff-2, top-signoff-1 |
| axil_clk, scan shift | 500 MHz, 100 MHz | timed by sign-off in modes func and shift at SS, TT and FF | slice-signoff-2, top-signoff-1 |
| uncertainty, OCV | 30 ps setup, 8 ps hold, 5% | in every mode's constraints | `flow/constraints/` |
| SLVT share | at most 32% | slice 27.3% on the routed slice | `runs/own_checks.rst` |
| channels | at most 12 um, no cell | 11.34 um, no cell | place-top, `scripts/level_figures.tcl` |
| slice utilization | 47% at start | 46.9% at floorplan, 49% routed | place-slice, slice-final-2 |
| outline | slice 148.6 x 130.7 um, die 375 x 275 um | as derived, a goal of both sign-off runs | `runs/rtl_freeze.rst` |
| cells | slice 26,000 (ceiling 52,000), top 16,000 | slice 37,117 and top 10,679 synthesized | slice-signoff-2, place-top |
| throughput | 990 samples per 1,000 cycles | 1,000 | bench `test=workload` |
| static IR drop | 0.5% slice, 1.9% top at virus power (3% at 1.25 x) | SLICE_IR; TOP_IR | slice-signoff-2, top-signoff-1 |
| routing | no DRC marker | slice 3 spacing markers, top 2 at its north edge | slice-route-3, top-route-5 |
| DRC and LVS | clean | SLICE_DRC; TOP_DRC | slice-signoff-2, top-signoff-1 |
| scan shift and BIST on final netlists | pass | SCAN_RESULT | `runs/own_checks.rst` |

The pass-through stages are still on the balanced tree, because an early branch with the planned 150 ps of
insertion missed every port budget counted from the mean clock arrival (`runs/top_clock_tree.rst`).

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
| `make signoff` | both levels from a clean checkout to GDS, the full sign-off of each, and the own checks on the final databases |
| `make` | both levels and the hand-off views |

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
