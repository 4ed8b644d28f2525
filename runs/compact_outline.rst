Compact outline
===============

Release 1.0's top was 375 x 275 um because two slices at 47% (148.6 um each) and a 48 um spine came to
345.2 um, rounded up to the next odd multiple of 25 um. Its pass-through legs were 155 um of unrepeated wire,
and 7 input legs stayed over the 0.32 ns slew limit at SS (worst input123/A at 0.340 ns, run top-signoff-9).
The compact outline puts the die at 325 x 275 um and lets the legs set the slice's width. The derivation is in
the specification, section *Floorplan*. This record gives the runs that chose the width.

Judging a leg before routing
----------------------------

The global-route estimate read release 1.0's worst leg at 280.0 ps (top-grt-7) against 340.0 ps extracted
(top-signoff-9), so it cannot judge a width. The legs stage (``make -f flow/Makefile top-legs``,
``flow/dcn_top/legs.tcl``) takes the clock-tree database, blocks every third M4 and M6 track along the channels
as the channel stage does, sets every other net aside, routes the 514 legs in detail, extracts them with the
flow's rules and runs ``scripts/leg_drivers.tcl``. On release 1.0's own clock-tree database (run legs-1.0) it
reads the worst input leg 5.6 ps above sign-off, so it errs on the safe side:

.. list-table::
   :header-rows: 1

   * - run
     - database
     - worst input leg, BUFx2 driver
     - legs over 0.32 ns
   * - top-signoff-9
     - release 1.0, routed and extracted by sign-off
     - 340.0 ps (input123/A)
     - 7
   * - legs-1.0
     - release 1.0's clock tree, legs alone
     - 345.6 ps (input207/A)
     - 23

Two widths
----------

Both widths were built from the same synthesized slice (8,826.9 um2 of cells and macros) through the slice's
global route, its views from that database, and the top through its clock tree, the legs stage and global
route. These runs used 3 to 6 threads and slice views from global route, so they judge the outline and are
not the release's databases.

.. list-table::
   :header-rows: 1

   * - figure
     - outline-51 (51%)
     - outline-54 (54%)
   * - slice
     - 136.944 x 130.680 um
     - 129.600 x 130.680 um
   * - spine, left at the channels' latitude
     - 48.92 um, 11.72 um
     - 63.61 um, 26.73 um
   * - input leg (port to port buffer)
     - 143.8 to 144.3 um
     - 136.2 to 137.1 um
   * - worst input leg, BUFx2 (legs stage)
     - 313.8 ps (input97/A)
     - 292.3 ps (input123/A)
   * - the same with BUFx3 / BUFx4f
     - 268.4 / 248.0 ps
     - 249.0 / 229.8 ps
   * - slice global route: overflow, setup, hold at SS/FF
     - 0, +0.45 ps, +10.1 ps
     - 0, +0.40 ps, +10.1 ps
   * - slice cell area at global route
     - 9,251 um2 (53% of the core)
     - 9,300 um2 (57%)
   * - top global route: overflow, setup, hold
     - 0, +1.0 ps, -3.1 ps
     - 0, -0.2 ps (s_tile_tvalid), -2.2 ps
   * - release 1.0 for comparison
     - slice 148.608 um, spine 75.60 um, legs 155.3 to 156.2 um
     -

The top's hold at global route is repaired by the hold stage on the extracted layout, as in release 1.0, and
its one setup miss is on a north-edge input that the later repairs close. The slice's congestion map at 54%
(``doc/images/congestion_dcn_slice_outline-54.png``) has no hot spot in the logic. The top's map
(``doc/images/congestion_dcn_top_outline-54.png``) counts the slices as blocked, and the spine reads 68% mean
usage at the channels' latitude and 59% over its whole height, straps and macros included. The layout picture
``doc/images/layout_dcn_top_outline-54_cts.png`` shows the top after its clock tree, with the slices' placement
drawn inside them.

At 51% the worst leg stands 6.2 ps under the limit on a measure that was 5.6 ps from sign-off in release 1.0,
and routing beside the spine's nets can move it by as much. At 54% it stands 27.7 ps under, both levels still
route globally without overflow, and the die is the same 325 x 275 um, since the width saved in the slices goes
to the spine. The slice is therefore 129.6 um wide (``CORE_UTILIZATION = 54`` in
``flow/dcn_slice/outline-compact.cfg``).

Clock tree
----------

Release 1.0's top passed clock slew with 1.1 ps to spare (58.9 ps at TT), and flat timing reads that register
at 70.6 ps at SS and 54.0 ps at FF (run flat-timing-10, on release 1.0's layouts). On outline-54's tree,
estimated from placement at SS, 24 clock pins were over 55 ps: the four slices' clock pins at 76 to 92 ps,
each driven by the BUFx2 that ends its balancing chain, and registers of leaves of up to 20 registers within
40 um at up to 73 ps. In run outline-54-tree the compact top builds leaves of at most 12 registers within
25 um, and a BUFx8 drives every macro clock pin that a balancing chain reaches. The worst register clock pin
then read 54.0 ps and the slices' pins under 40 ps at SS on the same estimate, with 1,061 hold buffers at the
tree against 1,287. The slice's SRAM clock pins are driven the same way in the compact outline, since a
BUFx2 left them at 172.9 ps at SS in release 1.0 (flat-timing-10); sign-off's clock slew check leaves macro
pins out.

Release runs
------------

The first ``make signoff`` of the compact outline ran in a fresh clone of ``fd01c9d`` on 12 threads. The slice
routed with no marker (slice-final-8), and its sign-off (slice-signoff-8) passed 26 checks with setup +16.6 ps
at SS, hold +5.2 ps at FF, 0.172% drop and 31.2 ps of clock slew, but failed electrical on one pin:

.. code-block:: text

   slew/func/SS  fail  1 pins over; worst u_bank1/_127_/A2 0.3232 ns (at most 0.32)

The net runs about 200 um from one BUFx2 (``place21425``) to the same gate in all four bank wrappers, two at
each end of the bank columns. Global route read it at 292 ps after its repairs, inside the 288 ps that a 10%
margin leaves, and the extraction 11% higher. The compact slice repairs slew with a 15% margin in placement and
global route (272 ps), so such a net is buffered or sized before routing; release 1.0's outline keeps its 10%.
The run was stopped once the slice had failed, while the top stood after global route (top-final-12: no
overflow, setup +2.7 ps, hold +7.1 ps), and ``make signoff`` was started again in a fresh clone of
``6143235``.

The second ``make signoff`` ran in a fresh clone of ``6143235`` on 12 threads, uninterrupted, from 03:18 to
05:55 UTC (2 h 37 min). Neither level is signed off:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-9
     - top-signoff-10
     - release 1.0 (slice-signoff-7, top-signoff-9)
   * - verdict
     - FAIL, 26 passed; failed electrical
     - FAIL, 25 passed; failed slack, levels; open drc
     - PASS 27; OPEN 26 (drc, electrical)
   * - setup, SS
     - +19.0 ps
     - +12.7 ps
     - +23.9 ps; +10.4 ps
   * - hold, SS / FF
     - +24.4 / +5.2 ps
     - +11.3 / -2.4 ps
     - +11.1 / +2.3 ps; +10.1 / +4.1 ps
   * - slew
     - 8 pins over, 0.3444 ns SS, 0.3534 ns FF
     - none over; the legs and every other pin under 0.2857 ns at SS
     - clean; 7 legs over, 0.340 ns
   * - clock slew, TT
     - 32.2 ps
     - 53.2 ps
     - 44.0 ps; 58.9 ps
   * - IR drop, VDD / VSS
     - 0.173% / 0.132%
     - 0.955% / 0.953%
     - 0.165% / 0.112%; 1.116% / 1.111%
   * - power at the virus load
     - 41.78 mW
     - 194.95 mW
     - 41.95 mW; 196.1 mW
   * - DRC markers (tool row)
     - 0
     - 5,649 M4.W.3 on slice SRAM pins
     - 0; 6,472

The legs are closed: no pin of the top is over the slew limit at any corner, so ``dcn_top:electrical`` has
left the pending list. The top's one new miss is hold at FF on one scan path from the accumulator to the
reduction (-2.4 ps), which the closure stage's hold repair, with the slices' arcs derated early, read at
-3.0 ps and left. The slice's miss is the bank select net ``u_bank0/net16998``: a BUFx10 at the slice's south
edge drives 63 AO21 gates about 30 um away in bank 0's wrapper, at 0.344 ns at SS and 0.353 ns at FF. The 15%
margin did not reach it, since global route read it under 272 ps. A slew repair stage on the extracted wires
(``flow/scripts/eco_slew.tcl``, tested on slice-final-9's database in run slice-slew-1) took it to 0.320 ns at
SS and 0.334 ns at FF, and a second round on its own extraction changed nothing (slice-slew-2). The flow now
runs one round, which no clean run has included yet.

Flat timing (flat-timing-11) reads the register clock pins at 61.0 ps at SS and 49.9 ps at FF, so the target
of 5 ps under 60 ps holds at TT (53.2 ps) and FF but not at SS. The slice SRAMs' clock pins fell from 172.9 to
99.3 ps at SS with the BUFx8 that now drives them.

Own checks on the final databases pass: the scan shift through all 21 chains (734 and 735 flops a slice
chain), the four-state reset check, the level figures (SLVT 13.7% at the top), the IR hot spots and the DRC
markers on slice SRAM pins (5,649 of 5,649). The drop maps of each level's worse net are
``doc/images/ir_dcn_slice_VDD_slice-signoff-9.png`` and ``doc/images/ir_dcn_top_VDD_top-signoff-10.png``, and
the layout picture ``doc/images/dcn_top_compact_final.png``.

The hand-off was written again from a working copy of ``10e9b47`` (the runs table with this run's rows) on the
run's ``build/``: the manifest names slice-final-9, top-final-13 and top-signoff-10 for its 23 files and passes.
It is a candidate's hand-off, not a release's.

The third ``make signoff`` ran in a fresh clone of ``b6d402d``, with the three closure fixes of *Compact
outline: closure decisions*, on 12 threads, uninterrupted, from 07:32 to 10:55 UTC (3 h 23 min; a 3-thread
closure test and the slice's ``--release`` run shared the machine for part of it). A run from a clone of
``372b634``, started 44 minutes before, was stopped in the slice's slew stage when the closure test
top-closure-test-1 stopped on a balancing buffer left without a load. The run of ``b6d402d`` is release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-10
     - top-signoff-11
   * - verdict
     - PASS, 27 passed
     - OPEN, 27 passed; open drc (tool row)
   * - setup, SS
     - +17.6 ps
     - +15.0 ps
   * - hold, SS / FF
     - +22.9 / +5.2 ps
     - +9.7 / +4.9 ps
   * - worst slew, SS / TT / FF
     - 0.2857 / 0.2701 / 0.2790 ns
     - 0.2814 (``input121/A``) / 0.2360 / 0.2224 ns
   * - clock slew, TT
     - 32.2 ps
     - 36.4 ps
   * - IR drop, VDD / VSS
     - 0.174% / 0.133%
     - 0.955% / 0.953%
   * - power at the virus load
     - 41.78 mW
     - 194.87 mW
   * - cells placed
     - 47,999
     - 18,757
   * - DRC markers (tool row)
     - 0
     - 5,727 M4.W.3, all on slice SRAM pins

The slice's slew stage split the bank select net as in slice-slew-3. The top's closure moved four far registers
in its first round (at most +12.3 ps of arrival) and put hold buffers before two endpoints that its repair had
left; its second round found no far register. Flat timing passes (flat-timing-12), with the register clock pins
at 46.9 ps at SS and 31.6 ps at FF. The own checks pass on the final databases: the scan shift through all 21
chains, the four-state reset check, the level figures (SLVT 26.1% in the slice and 13.5% at the top, both
channels 11.26 um with no cell inside), the IR hot spots and the DRC markers on slice SRAM pins (5,727 of
5,727). The drop maps of each level's worse net are ``doc/images/ir_dcn_slice_VDD_slice-signoff-10.png`` and
``doc/images/ir_dcn_top_VDD_top-signoff-11.png``, and the layout picture ``doc/images/dcn_top_compact_final.png``
is now of top-final-14.
