Closure of the top on its routed database
=========================================

Run top-signoff-5 (top-final-6) left the top open on the slew limit at SS (15 pins), the clock slew at TT
(126.8 ps on 16 pins against 60) and the DRC tool row, and flat timing (flat-timing-3) missed hold by
-4.9 ps at FF on four paths from the slices into ``u_reduce/psum``. A stage after the channel stage
(``flow/dcn_top/eco_closure.tcl``, stage ``closure``) works on the routed database and its extraction, and
routes only the nets that it changes. The flow's extraction of top-final-6 gave the same slews as
sign-off's to the picosecond, so the stage reads its own.

Causes
------

*Clock slew.* The tree builder gave two leaves of one clock gate in ``u_load_dist`` registers from both ends
of that gate's 150 um reach. Leaf ``clknet_leaf_6_u_load_dist/_0715_`` (a BUFx8 at (204.1, 176.9) um) drove
15 registers 31 to 40 um away and ``wgt_data[196,199,205,206,212]`` 108 um away, at 126.8 ps at TT; leaf 13
drove ``wgt_addr[3]`` 107.5 um away (116.8 ps). Ten more pins at 60.4 to 64.9 ps hung on
``clknet_leaf_26_core_clk_regs``, whose 21 registers spread over 100 um. The leaf split of top-signoff-4
added a stage in series; each of these registers has a leaf buffer of its own root within a few microns.

*Slew at SS.* The 15 pins were 11 input legs (see *Pass-through legs on M4 and M6*) and 4 drivers in the
spine whose nets reach all four slices (``place3744/Y`` at 0.3455 ns). Those nets reached 0.53 ns at the
slices' own pins, which the top's sign-off did not read: the slice's timing view has no transition limit on
its pins, and the constraints set none of their own. Flat timing with a pin count
(``scripts/flat_timing.tcl``, on the layouts of slice-signoff-4 and top-signoff-5) found 106 pins over at
SS and 7 at FF, the worst ``u_slice1/hold4440/A`` at 0.532 ns, a hold buffer behind the slice's
``scan_in[1]``. The top's constraints now put the kit's 320 ps on every pin (``set_max_transition`` in
``flow/constraints/dcn_top.ports.sdc``).

*Flat hold at FF.* On ``u_slice2/psum_data[6]`` to ``u_reduce/psum[2][6]``, the top's timing gives +6.6 ps
and flat timing -4.9 ps. Of the 11.5 ps, 6.7 ps lie in the arc from the slice's clock pin to
``psum_data[6]``, which the slice's fast view gives as 238.4 ps and the slice's own layout as 231.7 ps, and
3.8 ps in the top's clock to the slice's pin, which the view loads with more than the flat netlist does.

The stage
---------

Each round reads the extraction of the database before it and then:

1. moves every register more than ``CLOCK_SINK_REACH`` (40 um, the tree builder's cluster diameter) from
   its leaf buffer to the nearest leaf buffer of the same root within that reach, whose arrival at SS lies
   within ``CLOCK_SINK_SKEW`` (20 ps) of its own leaf's; no cell is added;
2. sizes up, in the same family and threshold voltage, each driver of a net over the slew target
   (``SLEW_MARGIN``, 10%, under the limit at every pin), keeping the net's extracted wire, so the new slews
   are exact; a driver that its largest size leaves over the target keeps its size;
3. buffers what is still over with ``repair_design``, with the legs and clock nets left alone;
4. repairs hold in both modes to ``ECO_HOLD_MARGIN`` (5 ps), with the slices' cell delays derated early by
   ``SLICE_EARLY_DERATE`` (0.90, against 0.95 for the rest), which takes about 12 ps off a 235 ps arc and so
   leaves the flat gap on the paths that the slices launch; the legs are left alone, so a leg's hold is
   repaired behind its port buffer;
5. legalizes the new and resized cells, removes the wires of every changed net and routes them again, and
   stops on any router marker or any changed net left without wires.

Two rounds run, the second on the extraction of the first: the first round moves clock sinks, and with them
possibly the register nearest the mean arrival that the port budgets count from, while its new nets are
timed without wire.

Runs
----

Run top-closure-1 (first round, legs not yet left alone by the hold repair) moved 15 clock sinks, resized 42
drivers, buffered 9 nets with 18 buffers, added 49 hold buffers and routed 206 nets with 0 markers. On its
final database (top-final-7), run top-signoff-6 gave::

   SIGNOFF FAIL dcn_top (not signed off): 26 passed; failed: clocks; open: drc, electrical

The clocks check failed only on the pending row, which nothing failed under any more (clock slew 59.0 ps at
TT against 60). Setup was +9.1 ps and hold +2.1 ps at SS, both on pass-through inputs. The 15 slew pins were
12 input legs and 3 slice pins (``u_slice3/smp_wgt_addr[2]`` at 0.331 ns). Flat timing on it (flat-timing-4)
passed hold on the slices' paths, and missed hold by -2.3 ps at SS and -2.0 ps at FF on
``pt_in_data[57]``.

The second round (top-closure-2) resized 13 drivers and added 6 hold buffers, one of them on the leg of
``pt_in_data[57]``, which was routed again. The flow's final report then gave hold -5.4 ps at SS on
``pt_in_data[60]``, the leg beside it, which had lost its neighbour's coupling. The five legs that the
first round had buffered had moved too. The stage now leaves the legs alone in both repairs, and both
rounds ran again from the channel stage's database (top-closure-3 and top-closure-4).

Run top-closure-3 (first round) moved the same 15 clock sinks, resized 42 drivers,
buffered 9 nets with 18 buffers, added 33 hold buffers and routed 184 nets with 0 markers; its extraction
then read hold +4.6 ps on the flow's two corners and 14 pins over the slew limit (11 legs and 3 slice
pins). Run top-closure-4 (second round) resized 12 drivers, added 5 hold buffers and routed 34 nets with 0
markers. The flow's final report of top-final-8 gives setup +13.1 ps, hold +4.6 ps and the 11 legs as the
only pins over the slew limit. Sign-off on it, run top-signoff-7::

   OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 11 pins over; worst input153/A 0.34 ns (at most 0.32), input160/A 0.3372 ns
   OPEN  drc          3 of 4 items passed
   SIGNOFF OPEN dcn_top (not signed off): 27 passed; open: drc, electrical

A first start of top-signoff-7 had read the pending list before its clocks row was removed, and was stopped
after its clocks check failed on that row alone; the run above started again from the start.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-5 (top-final-6)
     - top-signoff-7 (top-final-8)
   * - setup at SS, func
     - +14.5 ps
     - +14.7 ps
   * - hold, worst corner
     - +5.0 ps at FF
     - +4.6 ps at FF (+9.6 ps at SS)
   * - pins over the slew limit at SS
     - 15 (11 legs, 4 spine drivers); slices' pins not read
     - 11 (the legs); every pin read
   * - clock slew at TT
     - 126.8 ps
     - 59.0 ps (limit 60)
   * - clock skew, port skew at SS
     - 46.5 ps, 24.6 ps
     - 46.5 ps, 25.1 ps
   * - IR drop, power at the virus load
     - 1.04%, 183.3 mW
     - 1.04%, 183.3 mW
   * - placed cells
     - 16,442
     - 16,498

Flat timing on the layouts of slice-signoff-4 and top-signoff-7 (run flat-timing-5) passes setup and hold
in both modes at SS and FF: hold +5.8 ps at SS and +3.8 ps at FF in func, setup +4.3 ps at SS. It fails
on the 11 legs' slew at SS, the same pins that sign-off reports, and on nothing inside the slices. The
same script on the layout of top-signoff-5 counted 106 pins over at SS and 7 at FF, and on that of
top-signoff-6 (run flat-timing-4) hold -2.3 ps at SS on ``pt_in_data[57]``, so the count and the hold check
were each seen to fail.

The own checks on top-final-8 pass: scan shift through the 21 chains, the four-state reset check on the
final netlists, the level figures, the ten worst IR hot spots (1.038% VDD, 1.034% VSS against 1.9%), and
the DRC markers on slice SRAM pins (7,229 of 7,229 on a pin).

What is left open
-----------------

The 11 legs (see *Pass-through legs on M4 and M6*, what limits them) and the DRC tool row. The clock slew
passes with 1.0 ps to spare, at ``u_accumulator/entry_valid[0]``; five ``u_reduce/acc_addr_line``
registers stay 48 to 50 um from the buffer of ``clknet_leaf_26_core_clk_regs``, with no other leaf of that
root within reach.

The databases were built stage by stage: top-final-8 is top-final-6's channel stage database
(top-channels-3) with both closure rounds of the committed stage. ``make signoff`` has not run from a clean
checkout on them.
