First full sign-off of the slice
================================

Run slice-signoff-1 is ``signoff run signoff/dcn_slice.toml -j 6`` on the slice's final database of runs
slice-route-2 and slice-eco-3 (commit 72e0103), with every check of the full run. It took 9 minutes 30
seconds. Each check whose only failing item was a pending row that nothing failed under has passed, and its
row has been removed from ``signoff/pending``.

Checks that passed
------------------

Timing, on signoff's own extraction, at every corner and in both modes::

   slack pass setup/func/SS 0.017699 ns (at least 0), gen_lane[3].u_lane/sample[3]$_DFFE_PP_/QN to u_mac_array/gen_column[0].high_s9[32]$_DFFE_PP_/D
   slack pass hold/func/FF 0.005117 ns (at least 0), u_weight_store/field_pipe[4]$_DFF_P_/QN to u_weight_store/field_pipe[6]$_DFF_P_/D
   slack pass setup/shift/SS 6.7377 ns (at least 0), scan_in[1] to bank_word_s3[32]$_SDFFCE_PP0P_/SI
   clocks pass port_skew/func/SS/core_clk 0.021326 ns (at most 0.05), wgt_data_q[5]$_DFF_P_/CLK at 0.3161, mean 0.2948; 0 of 250 port registers over
   clocks pass slew/func/TT 34.447 ps (at most 60), u_bist/u_march_weight/ram_enable$_SDFFE_PP0P_/CLK; 0 of 2938 pins over
   electrical pass slew/func/SS 0 pins over; worst u_bank1/_123_/A2 0.2956 ns (at most 0.32)

Layout::

   drc pass deck ran 258 rules; markers in .../drc/violations.txt
   lvs pass shorts 0 shorts
   lvs pass opens 0 of 39017 nets open
   grid pass connected/VDD 0 pins and shapes are cut off
   placement pass taps 12.42 um (at most 30), from load_slew2199 at (96.228, 67.5) to a tap; 0 cells are too far

The structure, crossings, macros, antenna, corners, parasitics, sdc, constrained and exceptions checks
passed as well, and so did the bench, coverage and mutants on the RTL.

Checks that failed
------------------

The final netlist was not equivalent to the synthesized one::

   OPEN  equiv        5 of 6 items passed, 62 s
           fail registers: 7 of 2938 registers' next states differ from the synthesised netlist:
           gen_lane[7].u_lane.mixed_high_s7[13], gen_lane[7].u_lane.mixed_high_s7[14], ...

The rtl check failed on the same seven registers, and every gate-level run of the bench on the final
netlist returned wrong sums from the first result on::

   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: [2104000 ns, core edge 2103]
   job 0 result beat 0 at edge 2103: seen 0000000000067390 last 0, expected 0000000000060cc1 last 0

The power and ir checks could not run, since they take their activity from that bench. The router's three
markers stood in the routing check::

   fail rules/Metal_Spacing/M3 1: VSS and net2209 at 93.153 16.216 um
   fail rules/Metal_Spacing/M4 2: bank_rdata[128] and inst:u_bank0/u_ram at 17.788 65.256 um, bank_rdata[192] ...

Cause of the netlist difference
-------------------------------

``signoff run --only equiv -D stage=NAME`` on each saved database found the placed database equivalent and the
clock tree database not. The cones of the seven registers were the same cells in both, save one wire. In the
placed database the load-slew buffer ``load_slew2165`` took its input from a lane 7 flop's output, and after
the clock tree from another flop's output::

   < load_slew2165 BUFx12f_ASAP7_75t_R A=gen_lane\[7\].u_lane/_0138_ Y=net2165
   > load_slew2165 BUFx12f_ASAP7_75t_R A=_0058_ Y=net2165

That buffer drove both mission logic and, through the port buffer, ``scan_out``. When the chains were
reordered by clock leaf, the walk back from ``scan_out`` returned the first buffer whose input was the old
chain tail, which was the shared buffer, and moved its input to the new tail. The reorder now moves only the
port buffer's input (commit 697d5c2). The top had the same fault on one slice input
(``u_slice1/tile_data[29]``, run top-equiv-cts). With the fix, the slice's new global-route database is
equivalent to synthesis (run slice-equiv-fixed)::

   FAIL  equiv        6 of 7 items passed, 23 s
           fail pending/*: nothing fails under the pending row dcn_slice:equiv: remove the row

Second run, with the fixed chains
---------------------------------

Run slice-signoff-2 is ``signoff run signoff/dcn_slice.toml -j 6 --record`` on the slice taken again from the
clock tree (commit 697d5c2) through detailed route (run slice-route-3, the same 3 markers), a route repair
that gave up after two starts (run slice-eco-4, commit 803b8c6) and the final stage. It took 12 minutes 39
seconds::

   SIGNOFF FAIL dcn_slice (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, electrical, record;
   open: routing, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Gatesim, equiv, rtl, power and record failed only on the pending rows that nothing failed under any more, and
those rows are gone. The gate-level bench passes on the final netlist at every seed, and the netlist is
equivalent to synthesis and to the RTL. The figures of the run:

=======================================  ==========================================
figure                                   value
=======================================  ==========================================
setup, func, SS                          +21.4 ps
hold, func, FF                           +3.7 ps
setup, shift, SS                         +6.73 ns
clock latency, skew at SS                293.5 ps, 59.4 ps
power at SS under the virus load         38.65 mW (SRAMs 15.94 mW, clock 4.76 mW)
cells placed, utilization                38,479, 49.3%
wire length, vias                        197,295 um, 380,936
DRC (deck on 42 of 210 windows)          0
=======================================  ==========================================

Three checks did not pass. The routing check holds the router's 3 markers. The electrical check found 8
pins over the 0.32 ns slew limit at FF, worst ``u_bank0/_244_/B`` at 0.3231 ns. The ir check found VSS
dropping 2.50% against the slice's share of 0.5%, while VDD dropped 0.12%. ``scripts/ir_hotspots.py`` put
every VSS hot spot on one rail::

   rank      x um      y um   drop mV   drop %  bump cell  instance
      1     46.82     90.72    17.512    2.502     0,1     _1711_
      2     51.89     90.72    16.390    2.341     1,1     FILLER_332_939
      3     57.24     90.72    14.577    2.082     1,1     FILLER_332_1039
      5     68.47     90.72     9.782    1.397     1,1     FILLER_332_1237
      7     78.73     90.72     4.940    0.706     1,1     FILLER_332_1433

The drop falls off linearly towards x = 84 um, so that rail is fed from its east end only. The rail runs on
M1 and M2 at y = 90.711 to 90.729 um from x = 46.5 to 147.5 um. The M5 straps of the grid region above it
begin at y = 90.705 um, on the rail's edge, and the rail has 8 via stacks to M5 where the VDD rail beside it,
which lies wholly under its straps, has 24. The grid region's lower edge needs to move one row down in
``flow/dcn_slice/pdn.tcl``, which calls for the slice to be built again from its power grid.
