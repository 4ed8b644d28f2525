# lavaret-dcn

lavaret-dcn is the grouped deformable-convolution engine of a camera SoC's NPU. It computes one group of
a modulated deformable 3x3 convolution, 32 INT8 input channels with bilinear sampling at per-tap offsets,
and returns 32-bit sums. It is built in ASAP7 for 1.0 GHz at the slow corner as a top level, `dcn_top`,
with four hardened slices, `dcn_slice`, and 24 SRAM macros. Its main sign-off item is static IR drop under
a power-virus load.

![dcn_top routed, with its four slices drawn in place](doc/images/dcn_top_final.png)

*The routed top (run top-final-2) with each slice's final placement (run slice-final-2) drawn in its
orientation: SRAMs red, standard cells blue, channels and the slices' bank pin channels yellow. Drawn by
`scripts/layout_picture.py`.*

The design is **not signed off**. The RTL is frozen at commit 35891e8 (`runs/rtl_freeze.rst`). Both
levels have been taken to GDS and through the full sign-off; the table gives each target with the figure
measured and the run that measured it, and every check that did not pass stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at SS, func | 1.0 GHz | slice +21.4 ps; top -12.7 ps on 3 pass-through outputs; flat -68.0 ps | slice-signoff-2, top-signoff-1 |
| hold at FF | 0 ps or more | slice +3.7 ps; top -7.2 ps at FF and -13.4 ps at SS; flat -64.4 ps at SS | slice-signoff-2, top-signoff-1 |
| axil_clk, scan shift | 500 MHz, 100 MHz | timed by sign-off in modes func and shift at SS, TT and FF | slice-signoff-2, top-signoff-1 |
| uncertainty, OCV | 30 ps setup, 8 ps hold, 5% | in every mode's constraints | `flow/constraints/` |
| SLVT share | at most 32% | slice 27.3%, top 13.9%, routed | `runs/own_checks.rst` |
| channels | at most 12 um, no cell | 11.26 um, no cell | top-final-2, `runs/own_checks.rst` |
| slice utilization | 47% at start | 46.9% at floorplan, 49% routed | place-slice, slice-final-2 |
| outline | slice 148.6 x 130.7 um, die 375 x 275 um | as derived, a goal of both sign-off runs | `runs/rtl_freeze.rst` |
| cells | slice 26,000 (ceiling 52,000), top 16,000 | slice 37,117 and top 10,679 synthesized | slice-signoff-2, place-top |
| throughput | 990 samples per 1,000 cycles | 1,000 | bench `test=workload` |
| static IR drop | 0.5% slice, 1.9% top at virus power (3% at 1.25 x) | slice VDD 0.12%, VSS 2.50% on one rail; top 5.15% VDD, 5.26% VSS | slice-signoff-2, top-signoff-1 |
| routing | no DRC marker | slice 3 spacing markers; top 2 router markers at its north edge, not counted by sign-off | slice-signoff-2, top-route-5 |
| DRC and LVS | clean | slice DRC and LVS clean; top 39,670 M4 DRC markers at its north edge and 2 LVS shorts | slice-signoff-2, top-signoff-1 |
| scan shift and BIST on final netlists | pass | scan shift passes on both final netlists (14,327 flops on 20 chains); the four-state reset check passes on them | `runs/own_checks.rst` |

The slice passes 21 of sign-off's checks, among them the gate-level bench, equivalence, timing in both
modes at every corner, DRC and LVS (`runs/slice_signoff.rst`). Its VSS grid misses one rail's vias, 8 pins
are 3 ps over the slew limit at FF, and 3 router markers stay. The top passes function, equivalence, grid
and constraint checks, and misses IR drop, timing, slew, DRC and LVS (`runs/top_signoff.rst`). Flat timing
across the hierarchy misses, since the top's tree was balanced to an earlier slice route than the one it
holds. The pass-through stages are still on the balanced tree, because an early branch with the planned
150 ps of insertion missed every port budget counted from the mean clock arrival
(`runs/top_clock_tree.rst`). `make signoff` writes the hand-off views (GDS, LEF, Liberty by corner, netlist,
SPEF, SDC, bump map) to `build/handoff/` in a first form.

The project's own checks (`runs/own_checks.rst`) cover what the sign-off command doesn't: a scan shift
simulation through every chain, a four-state reset simulation of the final netlists in Icarus, flat timing
across the hierarchy in sta, the level figures (SLVT share, channels, clock insertion and skew), the ten
worst IR hot spots, the bump map and the floorplan check. Neither level's SDC limits clock-path slew, so no
clock-pin slew script is needed; sign-off's clocks check reads every clock pin's slew.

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
