IR drop analysis
================

The static drop of both supply nets is signed off at each level under the power-virus load, in which every
lane and MAC toggles on random data, every SRAM is accessed in every cycle and the pass-through bus toggles
in every cycle. The activity comes from the testbench's virus window (``test=workload``, 1,072 to 7,200 ns), in
which the testbench inverts every bit of ``pt_in_data`` and ``pt_in_valid`` at every ``core_clk`` edge,
and the power from the final netlist with its extracted parasitics at TT and 0.7 V. Sign-off's ir check
solves the grid of each net from that power. This document gives the method, the shares of the two levels,
and the hot spots before and after they were cleared.

Method
------

Sources
   The top is fed from its bumps. VDD and VSS bumps lie on a 50 um grid each, VSS offset by 25 um in x and
   y, and every bump whose 16 um pad overlaps the die is a source. Each bump feeds the grid at a source point
   on every M9 strap under its pad (``signoff/dcn_top.power.toml``, written by ``scripts/bump_map.py`` from
   the final database). The slice is fed at its M6 supply pins, each taken as an ideal source.

Load
   Every cell draws its power from the sign-off's power analysis. Each SRAM counts once, at the larger of
   its Liberty power under the virus load and the specification's estimate (256 x 64 and 64 x 256 3.0 mW,
   256 x 32 1.8 mW, 1R1W 128 x 64 2.5 mW). The slice's two SRAM types read 2.69 mW from Liberty, so the
   slice's configuration adds 0.31 mW to each. The top's 256 x 32 and 1R1W parts read more than their
   estimates from Liberty and take no addition. Each slice copy counts in the top with its own run's power.

Shares
   The specification allows 3% per rail at 1.25 times the virus power. The levels' drops add, because the top's
   analysis ends at each slice's M6 supply pins and the slice's analysis starts there, and a slice cell sees
   the drop of both. A static drop scales with the load, so the two shares at the virus power are set to
   (0.5 + 1.9) x 1.25 = 3.0%: 0.5% in a slice and 1.9% in the top. Nothing is left for the chip's grid and
   package above the bumps (*Integration notes*, Power and bumps).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - net
     - share
     - before
     - after
   * - ``dcn_slice``
     - VDD
     - 0.5%
     - 0.12%, run slice-signoff-2
     - 0.20%, run slice-signoff-4
   * - ``dcn_slice``
     - VSS
     - 0.5%
     - 2.50%, run slice-signoff-2
     - 0.21%, run slice-signoff-4
   * - ``dcn_top``
     - VDD
     - 1.9%
     - 5.15%, run top-signoff-1
     - 1.04%, run top-signoff-2
   * - ``dcn_top``
     - VSS
     - 1.9%
     - 5.26%, run top-signoff-1
     - 1.03%, run top-signoff-2

Hot spots before
----------------

``scripts/ir_hotspots.py`` lists the ten worst pins of each net, at least 5 um apart, with the 50 um bump
cell that each lies in.

``dcn_slice``, run slice-signoff-2. Every VSS hot spot but two lies on the VSS rail at y = 90.72 um, which
reaches the M5 straps above it through 8 via stacks where the VDD rail beside it has 24 (run record *First
full sign-off of the slice*).

.. list-table::
   :header-rows: 1

   * - rank
     - VDD at (x, y) um
     - mV
     - VSS at (x, y) um
     - mV
   * - 1
     - (46.93, 31.59) ``clkload198``
     - 0.869
     - (46.82, 90.72) ``_1711_``
     - 17.512
   * - 2
     - (82.35, 36.99) ``clkbuf_1_0__f_core_clk``
     - 0.825
     - (51.89, 90.72) ``FILLER_332_939``
     - 16.390
   * - 3
     - (114.05, 59.67) ``clkbuf_1_1__f_core_clk``
     - 0.689
     - (57.24, 90.72) ``FILLER_332_1039``
     - 14.577
   * - 4
     - (46.82, 90.99) ``_1779_``
     - 0.677
     - (62.53, 90.72) ``FILLER_332_1127``
     - 12.422
   * - 5
     - (9.44, 44.40) ``u_bank0/u_ram``
     - 0.651
     - (68.47, 90.72) ``FILLER_332_1237``
     - 9.782
   * - 6
     - (36.16, 44.40) ``u_bank1/u_ram``
     - 0.649
     - (73.52, 90.72) ``u_bist/gen_bank[3].u_march/_339_``
     - 7.602
   * - 7
     - (84.05, 88.83) ``u_wgt/clkbalance_2222448``
     - 0.638
     - (78.73, 90.72) ``FILLER_332_1433``
     - 4.940
   * - 8
     - (9.44, 86.40) ``u_bank2/u_ram``
     - 0.633
     - (20.06, 107.46) ``u_bank2/clkbalance_2202446``
     - 1.221
   * - 9
     - (36.16, 86.40) ``u_bank3/u_ram``
     - 0.631
     - (83.86, 90.72) ``PHY_EDGE_ROW_331_e_3_Left_271``
     - 1.072
   * - 10
     - (129.44, 26.73) ``clkbuf_4_1__f_u_mac_array/_06064_``
     - 0.618
     - (114.05, 59.40) ``clkbuf_1_1__f_core_clk``
     - 0.690

``dcn_top``, run top-signoff-1. The worst points are the slices' supply pins, where the top's mesh feeds
each slice's 38.65 mW, and then the accumulator SRAMs at the spine's south end. In the same run the south
row of VDD bumps (y = 0) and the north row of VSS bumps (y = 275) carried almost no current, because the
top's M8 straps do not reach the M9 strap ends under those pads, and hot spots 4 and 6 to 8 of VDD lie in
the bump cell beside that row.

.. list-table::
   :header-rows: 1

   * - rank
     - VDD at (x, y) um
     - mV
     - VSS at (x, y) um
     - mV
   * - 1
     - (75.40, 66.18) ``u_slice2``
     - 36.055
     - (299.59, 208.26) ``u_slice1``
     - 36.821
   * - 2
     - (75.40, 208.65) ``u_slice0``
     - 30.846
     - (299.59, 66.56) ``u_slice3``
     - 31.143
   * - 3
     - (299.58, 66.18) ``u_slice3``
     - 30.403
     - (75.38, 208.26) ``u_slice0``
     - 28.427
   * - 4
     - (218.03, 25.15) ``u_acc1/u_ram``
     - 26.759
     - (75.38, 66.56) ``u_slice2``
     - 22.700
   * - 5
     - (299.58, 208.65) ``u_slice1``
     - 25.060
     - (218.03, 74.78) ``u_acc0/u_ram``
     - 15.216
   * - 6
     - (223.02, 2.43) ``FILLER_5_4108``
     - 22.429
     - (218.03, 24.77) ``u_acc1/u_ram``
     - 14.317
   * - 7
     - (218.97, 5.67) ``FILLER_17_4024``
     - 22.169
     - (211.41, 90.18) ``clkmem_u_acc0_u_ram_rclk``
     - 12.692
   * - 8
     - (215.41, 1.35) ``FILLER_1_3958``
     - 21.592
     - (211.41, 39.96) ``clkmem_u_acc1_u_ram_wclk``
     - 12.618
   * - 9
     - (218.03, 75.17) ``u_acc0/u_ram``
     - 21.206
     - (221.29, 54.54) ``FILLER_198_4067``
     - 12.249
   * - 10
     - (211.68, 15.93) ``FILLER_55_3899``
     - 21.117
     - (211.17, 61.56) ``u_acc1/_221_``
     - 12.227

Hot spots after
---------------

``dcn_slice``, run slice-signoff-4. The VSS rail at y = 90.72 um now has 17 via stacks to the M5 straps
between x = 46 and 84 um, where it had none, and no longer appears (run record *Slice closure: grid edge, bank gap, slew margin
and a clock sink*, Power grid edge). The worst point of VDD and the second of VSS is ``clkbuf_1_0__f_core_clk``, one of the two large
buffers that drive the first branches of the slice's tree and switch in every cycle. The four bank SRAMs
follow at about 0.62 mV on both nets, each drawing 3.0 mW. The remaining spots are clock buffers and
sinks, all under 0.75 mV.

.. list-table::
   :header-rows: 1

   * - rank
     - VDD at (x, y) um
     - mV
     - VSS at (x, y) um
     - mV
   * - 1
     - (84.51, 42.93) ``clkbuf_1_0__f_core_clk``
     - 1.413
     - (20.06, 108.00) ``u_bank2/clkbalance_3772538``
     - 1.472
   * - 2
     - (46.82, 90.99) ``_1775_``
     - 0.745
     - (84.51, 42.66) ``clkbuf_1_0__f_core_clk``
     - 0.972
   * - 3
     - (84.05, 88.83) ``u_wgt/clkbalance_3832544``
     - 0.741
     - (9.44, 86.30) ``u_bank2/u_ram``
     - 0.631
   * - 4
     - (46.98, 25.65) ``clkbuf_leaf_11__0921_``
     - 0.672
     - (36.16, 86.30) ``u_bank3/u_ram``
     - 0.628
   * - 5
     - (9.44, 86.69) ``u_bank2/u_ram``
     - 0.622
     - (9.44, 43.78) ``u_bank0/u_ram``
     - 0.627
   * - 6
     - (36.16, 86.69) ``u_bank3/u_ram``
     - 0.618
     - (36.16, 43.78) ``u_bank1/u_ram``
     - 0.623
   * - 7
     - (9.44, 44.16) ``u_bank0/u_ram``
     - 0.617
     - (90.07, 112.86) ``clkbuf_3_7__f_gen_lane[6].u_lane/_2901_``
     - 0.603
   * - 8
     - (36.16, 44.16) ``u_bank1/u_ram``
     - 0.614
     - (40.58, 8.10) ``gen_lane[0].u_lane/clkbalance_152176``
     - 0.570
   * - 9
     - (108.16, 52.65) ``clkbuf_1_1__f__0921_``
     - 0.577
     - (100.55, 48.06) ``clkbuf_0_gen_lane[5].u_lane/_2902_``
     - 0.565
   * - 10
     - (94.82, 29.97) ``clkbuf_0_gen_lane[3].u_lane/_2901_``
     - 0.559
     - (92.07, 106.38) ``clkbuf_0_gen_lane[6].u_lane/_2901_``
     - 0.544

``dcn_top``, run top-signoff-2, on the mesh of the run record *Top power grid from its drop budget*. The
same script on run top-signoff-7 (top-final-8, after the closure stage) gives the same two worst points of
each net to the microvolt (VDD 7.268, 6.949 mV at the west slices, VSS 7.237, 6.847 mV at the east ones),
1.038% and 1.034% in all; the grid and the macros' power did not change. The
worst points are again the slices' supply pins, because the solver joins all M6 pins of a slice to a single
node at their middle and draws the slice's whole current there. A west slice's middle (x = 75.4 um) lies
under a VSS bump column and 25 um from the nearest VDD column, and an east slice's middle (x = 299.6 um)
under a VDD column, so VDD is worst at the west slices and VSS at the east ones. The accumulator SRAMs at
the spine's south end come next on VDD, and they and the clock gates and buffers beside them
(``clkmem_u_acc0_u_ram_rclk``, ``clkmem_u_acc1_u_ram_wclk``, ``u_accumulator/delaybuf_44_core_clk``) take
most of the remaining places. The south row of VDD bumps and the north row of VSS bumps now carry current,
and no hot spot lies beside them.

.. list-table::
   :header-rows: 1

   * - rank
     - VDD at (x, y) um
     - mV
     - VSS at (x, y) um
     - mV
   * - 1
     - (75.38, 66.18) ``u_slice2``
     - 7.268
     - (299.59, 208.26) ``u_slice1``
     - 7.237
   * - 2
     - (75.38, 208.65) ``u_slice0``
     - 6.949
     - (299.59, 66.56) ``u_slice3``
     - 6.847
   * - 3
     - (218.03, 75.17) ``u_acc0/u_ram``
     - 6.541
     - (75.38, 208.26) ``u_slice0``
     - 4.989
   * - 4
     - (218.03, 25.15) ``u_acc1/u_ram``
     - 6.459
     - (75.38, 66.56) ``u_slice2``
     - 4.831
   * - 5
     - (299.59, 66.18) ``u_slice3``
     - 4.954
     - (211.41, 90.18) ``clkmem_u_acc0_u_ram_rclk``
     - 3.939
   * - 6
     - (299.59, 208.65) ``u_slice1``
     - 4.906
     - (219.51, 145.80) ``output1040``
     - 3.672
   * - 7
     - (209.41, 74.79) ``u_accumulator/delaybuf_44_core_clk``
     - 4.373
     - (211.41, 39.96) ``clkmem_u_acc1_u_ram_wclk``
     - 3.620
   * - 8
     - (211.54, 69.93) ``u_acc1/place3333``
     - 4.076
     - (218.03, 24.77) ``u_acc1/u_ram``
     - 3.309
   * - 9
     - (219.51, 129.87) ``output966``
     - 3.865
     - (219.51, 139.86) ``output1125``
     - 3.255
   * - 10
     - (204.82, 72.09) ``clkbuf_2_2__f_u_accumulator/_0974_``
     - 3.788
     - (218.03, 74.78) ``u_acc0/u_ram``
     - 2.909


Drop maps
---------

``scripts/ir_map.py`` draws each net's drop from the sign-off's ``ir/NET.voltage.csv``, taking the worst pin
in each square of 1/160 of the die's longer side. The scale runs from 0 to the worst drop or the level's
share, whichever is larger, and a black bar marks the share. On the top's maps the squares show the 16 um
bump pads of the net, and the slices and SRAMs are blank apart from their supply pins, which is where the
top's analysis ends.

The maps of the slice's run slice-signoff-4 and the top's run top-signoff-2 show the drop after the fixes,
and those of runs slice-signoff-2 and top-signoff-1 the drop before. The top's maps of top-signoff-2 were
drawn from the ``ir`` folder that the run wrote to ``build/signoff/dcn_top/``::

   $PYTHON_EXE scripts/ir_map.py --ir build/signoff/dcn_top/ir --run top-signoff-2 --maps doc/images \
      --limit 1.9 --bumps build/flow/dcn_top/bump_map.csv --currents build/exp_doc/bump_currents.csv

The same command writes each bump's current. In run top-signoff-2 the 48 bumps of each net carry
262.5 mA. The most loaded VDD bump carries 23.5 mA at (300, 200) um and the least 0.17 mA at (0, 0) um,
and the most loaded VSS bump 22.8 mA at (75, 75) um and the least 0.11 mA at (375, 275) um. The busiest
bumps are the ones over the slices' supply nodes, and the least loaded are corner bumps whose pads lie
mostly off the die.

.. figure:: images/ir_dcn_slice_VDD_slice-signoff-4.png

   VDD drop of the slice, after, run slice-signoff-4

.. figure:: images/ir_dcn_slice_VSS_slice-signoff-4.png

   VSS drop of the slice, after, run slice-signoff-4

.. figure:: images/ir_dcn_slice_VDD_slice-signoff-2.png

   VDD drop of the slice, before, run slice-signoff-2

.. figure:: images/ir_dcn_slice_VSS_slice-signoff-2.png

   VSS drop of the slice, before, run slice-signoff-2

.. figure:: images/ir_dcn_top_VDD_top-signoff-2.png

   VDD drop of the top, after, run top-signoff-2

.. figure:: images/ir_dcn_top_VSS_top-signoff-2.png

   VSS drop of the top, after, run top-signoff-2

.. figure:: images/ir_dcn_top_VDD_top-signoff-1.png

   VDD drop of the top, before, run top-signoff-1

.. figure:: images/ir_dcn_top_VSS_top-signoff-1.png

   VSS drop of the top, before, run top-signoff-1

Release run
-----------

The release run (*Release 1.0*) gives the drops of slice-signoff-6 and top-signoff-8 on the same databases:
0.165% on VDD and 0.112% on VSS in the slice, 1.116% and 1.111% in the top. ``scripts/ir_hotspots.py`` on its sign-off
folders lists these hot spots; ``make signoff`` runs it at both levels.

``dcn_slice``, run slice-signoff-7. The worst points are clock buffers near the slice's lower edge and the
bank SRAMs; the worst of all uses a third of the slice's share.

.. list-table::
   :header-rows: 1

   * - rank
     - VDD at (x, y) um
     - mV
     - VSS at (x, y) um
     - mV
   * - 1
     - (84.11, 49.41) ``clkload0``
     - 1.158
     - (84.51, 49.68) ``clkbuf_1_0__f_core_clk``
     - 0.787
   * - 2
     - (46.98, 28.35) ``clkbuf_leaf_25_core_clk``
     - 1.037
     - (46.98, 28.62) ``clkbuf_leaf_25_core_clk``
     - 0.671
   * - 3
     - (147.12, 14.85) ``output233``
     - 0.653
     - (133.06, 50.76) ``clkbuf_0_u_mac_array/_06064_``
     - 0.633
   * - 4
     - (36.16, 86.69) ``u_bank3/u_ram``
     - 0.621
     - (36.16, 86.30) ``u_bank3/u_ram``
     - 0.631
   * - 5
     - (9.44, 86.69) ``u_bank2/u_ram``
     - 0.621
     - (9.44, 86.30) ``u_bank2/u_ram``
     - 0.631
   * - 6
     - (45.25, 8.37) ``clkbuf_0_gen_lane[0].u_lane/_2901_``
     - 0.617
     - (9.44, 43.78) ``u_bank0/u_ram``
     - 0.626
   * - 7
     - (9.44, 44.16) ``u_bank0/u_ram``
     - 0.617
     - (36.16, 43.78) ``u_bank1/u_ram``
     - 0.622
   * - 8
     - (36.16, 44.16) ``u_bank1/u_ram``
     - 0.612
     - (62.32, 109.08) ``clkbuf_0_gen_lane[7].u_lane/_2901_``
     - 0.604
   * - 9
     - (66.58, 30.51) ``clkbuf_0_gen_lane[2].u_lane/_2902_``
     - 0.600
     - (64.45, 35.10) ``FILLER_126_1173``
     - 0.600
   * - 10
     - (113.83, 93.15) ``clkbuf_2_0__f_gen_lane[4].u_lane/_2900_``
     - 0.583
     - (142.29, 48.60) ``clkbuf_1_1__f__0920_``
     - 0.562

``dcn_top``, run top-signoff-9. As in top-signoff-2 and top-signoff-7, the worst points are the slices'
supply nodes and the accumulator SRAMs. The grid is unchanged since top-signoff-7 (1.038%); the top's load
rose from 183.3 to 196.1 mW with the slices' power (39.02 to 41.95 mW each), and the drop about in
proportion, to 59% of the top's share.

.. list-table::
   :header-rows: 1

   * - rank
     - VDD at (x, y) um
     - mV
     - VSS at (x, y) um
     - mV
   * - 1
     - (75.38, 66.18) ``u_slice2``
     - 7.812
     - (299.59, 208.26) ``u_slice1``
     - 7.779
   * - 2
     - (75.38, 208.65) ``u_slice0``
     - 7.470
     - (299.59, 66.56) ``u_slice3``
     - 7.360
   * - 3
     - (218.03, 25.15) ``u_acc1/u_ram``
     - 6.489
     - (75.38, 208.26) ``u_slice0``
     - 5.363
   * - 4
     - (218.03, 75.17) ``u_acc0/u_ram``
     - 6.456
     - (75.38, 66.56) ``u_slice2``
     - 5.193
   * - 5
     - (299.59, 66.18) ``u_slice3``
     - 5.325
     - (211.41, 39.96) ``clkmem_u_acc1_u_ram_rclk``
     - 4.018
   * - 6
     - (299.59, 208.65) ``u_slice1``
     - 5.273
     - (219.51, 146.34) ``output1039``
     - 3.569
   * - 7
     - (211.14, 79.11) ``delaybuf_36_core_clk``
     - 4.386
     - (211.41, 90.18) ``clkmem_u_acc0_u_ram_rclk``
     - 3.368
   * - 8
     - (211.14, 68.85) ``u_accumulator/delaybuf_26_core_clk``
     - 3.819
     - (218.03, 24.77) ``u_acc1/u_ram``
     - 3.334
   * - 9
     - (219.51, 130.95) ``output1129``
     - 3.806
     - (219.51, 139.86) ``output966``
     - 3.322
   * - 10
     - (211.46, 39.69) ``FILLER_142_3894``
     - 3.616
     - (165.78, 147.42) ``clkbalance_10510543``
     - 3.242

The maps of the release run, drawn by ``scripts/ir_map.py`` from its ``ir`` folders:

.. figure:: images/ir_dcn_slice_VDD_slice-signoff-7.png

   VDD drop of the slice, release run slice-signoff-7

.. figure:: images/ir_dcn_slice_VSS_slice-signoff-7.png

   VSS drop of the slice, release run slice-signoff-7

.. figure:: images/ir_dcn_top_VDD_top-signoff-9.png

   VDD drop of the top, release run top-signoff-9

.. figure:: images/ir_dcn_top_VSS_top-signoff-9.png

   VSS drop of the top, release run top-signoff-9

Compact outline
---------------

Release 1.1's run (*Release 1.1*: slice-signoff-10 and top-signoff-11, on the final databases of its clean
``make signoff``) gives these drops under the same method. Its testbench drove random data on the
pass-through in the virus window, so that each bit changed in about half the cycles, and the top's figures
below rest on that lighter load (*Release 1.2* below gives the full one). The top has 42 bumps of each net on the
325 x 275 um die against 48 on release 1.0's, and its worst drop fell from 1.116% to 0.955%. Each slice's centre
line, where sign-off draws the slice's current, lies about 9 um from a bump column of one net and 16 um from one
of the other, where release 1.0's lay on a column of one net and 25 um from the other. The slice's drop is as in
release 1.0. Nothing was over its share, so no hot spot was cleared, and these are the ten worst of each net as
``scripts/ir_hotspots.py`` printed them in the run. The compact outline's first clean run (top-signoff-10,
slice-signoff-9) read the same worst drops to within 0.001%.

.. list-table::
   :header-rows: 1

   * - level
     - net
     - share
     - worst drop
     - run
   * - ``dcn_slice``
     - VDD
     - 0.5%
     - 0.174%
     - slice-signoff-10
   * - ``dcn_slice``
     - VSS
     - 0.5%
     - 0.133%
     - slice-signoff-10
   * - ``dcn_top``
     - VDD
     - 1.9%
     - 0.955%
     - top-signoff-11
   * - ``dcn_top``
     - VSS
     - 1.9%
     - 0.953%
     - top-signoff-11

dcn_slice VDD:

.. code-block:: text

   VDD: 10 worst hot spots, at least 5 um apart
     rank      x um      y um   drop mV   drop %  bump cell  instance
        1     88.45     79.65     1.218    0.174     1,1     clkbuf_1_1__f_core_clk
        2     47.03    103.95     0.836    0.119     0,2     FILLER_381_850
        3    115.88     52.11     0.773    0.110     2,1     clkbuf_0_u_mac_array/_06064_
        4     47.03    109.35     0.701    0.100     0,2     FILLER_401_850
        5     84.24     88.29     0.701    0.100     1,1     clkmem_u_wgt_u_ram_clk
        6     94.28     48.87     0.687    0.098     1,0     clkbuf_1_0__f_core_clk
        7     88.34    103.95     0.670    0.096     1,2     clkbuf_0_gen_lane[6].u_lane/_2901_
        8      9.44     86.69     0.623    0.089     0,1     u_bank2/u_ram
        9     36.16     86.69     0.617    0.088     0,1     u_bank3/u_ram
       10      9.44     44.16     0.615    0.088     0,0     u_bank0/u_ram

dcn_slice VSS:

.. code-block:: text

   VSS: 10 worst hot spots, at least 5 um apart
     rank      x um      y um   drop mV   drop %  bump cell  instance
        1     88.45     79.38     0.933    0.133     1,1     clkbuf_1_1__f_core_clk
        2    115.88     51.84     0.719    0.103     2,1     clkbuf_0_u_mac_array/_06064_
        3     94.28     48.60     0.678    0.097     1,0     clkbuf_1_0__f_core_clk
        4     46.98    103.68     0.633    0.090     0,2     clkbuf_leaf_25_core_clk
        5      9.44     86.30     0.632    0.090     0,1     u_bank2/u_ram
        6     36.16     86.30     0.626    0.089     0,1     u_bank3/u_ram
        7      9.44     43.78     0.625    0.089     0,0     u_bank0/u_ram
        8     36.16     43.78     0.620    0.089     0,0     u_bank1/u_ram
        9     84.24     88.56     0.611    0.087     1,1     u_wgt/clkbalance_21422076
       10     88.34    103.68     0.587    0.084     1,2     clkbuf_0_gen_lane[6].u_lane/_2901_

dcn_top VDD:

.. code-block:: text

   VDD: 10 worst hot spots, at least 5 um apart
     rank      x um      y um   drop mV   drop %  bump cell  instance
        1     65.88     66.18     6.688    0.955     1,1     u_slice2
        2    259.09     66.18     6.626    0.947     5,1     u_slice3
        3    259.09    208.65     6.502    0.929     5,4     u_slice1
        4     65.88    208.65     6.477    0.925     1,4     u_slice0
        5    187.03     75.17     5.726    0.818     3,1     u_acc0/u_ram
        6    187.03     25.15     5.539    0.791     3,0     u_acc1/u_ram
        7    179.52     71.55     4.439    0.634     3,1     clkload1
        8    180.79     66.69     4.064    0.581     3,1     PHY_EDGE_ROW_243_2_Right_1158
        9    180.71     76.41     4.004    0.572     3,1     FILLER_279_3326
       10    188.95    130.95     3.966    0.567     3,2     output1124

dcn_top VSS:

.. code-block:: text

   VSS: 10 worst hot spots, at least 5 um apart
     rank      x um      y um   drop mV   drop %  bump cell  instance
        1    259.09    208.26     6.670    0.953     5,4     u_slice1
        2     65.88    208.26     6.361    0.909     1,4     u_slice0
        3    259.09     66.56     6.339    0.906     5,1     u_slice3
        4     65.88     66.56     6.156    0.879     1,1     u_slice2
        5    187.03     24.77     3.737    0.534     3,0     u_acc1/u_ram
        6    188.95    143.10     3.671    0.524     3,2     output1007
        7    187.03     74.78     3.359    0.480     3,1     u_acc0/u_ram
        8    142.37    148.50     3.252    0.465     2,2     u_passthrough/west_data[243]$_DFF_P_
        9    188.95    148.50     3.247    0.464     3,2     output1068
       10    159.08     98.28     3.142    0.449     3,1     clkbuf_0_u_reduce/_2780_

In run top-signoff-11 the 42 bumps of each net carry 278.4 mA. The most loaded VDD bump carries 22.1 mA at
(250, 100) um and the least 0.25 mA at (0, 0) um, and the most loaded VSS bump 21.6 mA at (75, 75) um and the
least 0.18 mA at (325, 275) um (``bump_currents.csv`` of the hand-off).

.. figure:: images/ir_dcn_slice_VDD_slice-signoff-10.png

   VDD drop of the compact slice, release run slice-signoff-10

.. figure:: images/ir_dcn_top_VDD_top-signoff-11.png

   VDD drop of the compact top, release run top-signoff-11

Release 1.2
-----------

Release 1.2's run (slice-signoff-11 and top-signoff-12, *Release 1.2*) is the one signed off under the full load,
with the pass-through inverted at every edge of the virus window. The slice holds no part of the bus, and its
netlist, layout, power and drops equal release 1.1's (0.174% on VDD, 0.133% on VSS, with the same hot spots as
above). The top draws 197.88 mW with its slices, against 194.87 mW with the random bus, and its worst drop moved
from the slices' supply pins to the east port buffers of the bus and the buffers beside its second stage, at the spine's
east side in bump cell 3,2. Both nets stay inside the top's 1.9% share, so no hot spot was cleared and the grid
is unchanged. These are the ten worst of each net as ``scripts/ir_hotspots.py`` printed them in the run.

.. list-table::
   :header-rows: 1

   * - level
     - net
     - share
     - worst drop
     - run
   * - ``dcn_slice``
     - VDD
     - 0.5%
     - 0.174%
     - slice-signoff-11
   * - ``dcn_slice``
     - VSS
     - 0.5%
     - 0.133%
     - slice-signoff-11
   * - ``dcn_top``
     - VDD
     - 1.9%
     - 1.004%
     - top-signoff-12
   * - ``dcn_top``
     - VSS
     - 1.9%
     - 0.956%
     - top-signoff-12

dcn_top VDD:

.. code-block:: text

   VDD: 10 worst hot spots, at least 5 um apart
     rank      x um      y um   drop mV   drop %  bump cell  instance
        1    188.51    130.95     7.030    1.004     3,2     output1130
        2     65.88     66.18     6.689    0.956     1,1     u_slice2
        3    259.09     66.18     6.626    0.947     5,1     u_slice3
        4    259.09    208.65     6.503    0.929     5,4     u_slice1
        5     65.88    208.65     6.478    0.925     1,4     u_slice0
        6    193.91    134.19     6.440    0.920     3,2     u_passthrough/place8162
        7    188.51    125.55     6.307    0.901     3,2     output1166
        8    188.95    136.35     6.297    0.900     3,2     output930
        9    187.03     75.17     5.651    0.807     3,1     u_acc0/u_ram
       10    187.03     25.15     5.571    0.796     3,0     u_acc1/u_ram

dcn_top VSS:

.. code-block:: text

   VSS: 10 worst hot spots, at least 5 um apart
     rank      x um      y um   drop mV   drop %  bump cell  instance
        1    188.95    143.10     6.694    0.956     3,2     output1008
        2    259.09    208.26     6.671    0.953     5,4     u_slice1
        3     65.88    208.26     6.361    0.909     1,4     u_slice0
        4    259.09     66.56     6.341    0.906     5,1     u_slice3
        5     65.88     66.56     6.156    0.879     1,1     u_slice2
        6    188.95    148.50     5.974    0.853     3,2     output1070
        7    188.95    137.70     5.807    0.830     3,2     output946
        8    193.91    140.40     5.791    0.827     3,2     u_passthrough/place8151
        9    193.91    134.46     5.543    0.792     3,2     u_passthrough/place8162
       10    182.25    142.02     4.758    0.680     3,2     clkbuf_leaf_3_core_clk

In run top-signoff-12 the 42 bumps of each net carry 282.7 mA. The most loaded VDD bump carries 22.1 mA at
(250, 100) um and the least 0.25 mA at (0, 0) um, and the most loaded VSS bump 21.6 mA at (75, 75) um and the
least 0.18 mA at (325, 275) um (``bump_currents.csv`` of the hand-off).

.. figure:: images/ir_dcn_top_VDD_top-signoff-12.png

   VDD drop of the top, release run top-signoff-12

Estimates
---------

The SRAMs' power is the larger of a typical-only Liberty view and the specification's estimate, so every
figure here is an estimate. The activity is taken without cell delays, so glitch power is left out. Bumps
are ideal sources without package or bump resistance. Current density is not judged.
