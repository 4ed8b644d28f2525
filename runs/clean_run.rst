Full sign-off from a clean checkout
===================================

``make signoff`` builds both levels from a clean checkout, signs each off and runs the project's own
checks. Until this record the databases had been built stage by stage, and a full run had not fitted in one
working session.

Run time
--------

Added up from the stage logs of slice-final-4, top-rebuild-1 and top-signoff-7, a full run on 8 threads took
about 6.8 hours: the slice to its views about 2.5, its sign-off and own checks 0.4, the top to its views
3.2, and the top's sign-off and own checks 0.6. Two changes at commit 70467c9 shorten it without changing
what is built:

- The slice's sign-off and own checks run beside the top's flow (``signoff-slice-checks`` on
  ``CHECK_THREADS`` = 3 cores), since the top reads only the slice's views.
- The route repair stage writes its input unchanged when the router left no marker and no clock sink moved.
  On the top it had routed a marker-free database again for 27 minutes (top-rebuild-1, stage ``eco``).

The runs below use 12 threads for the flow (``make signoff THREADS=12``, on a 15-core machine), so their
databases are not those that 8 threads give.

First run, commit 70467c9
-------------------------

The slice went from synthesis to its final database in 1 h 11 min; its route left no marker and the repair stage
passed it on unchanged (run slice-final-5). Its sign-off gave ``SIGNOFF PASS dcn_slice: 27 passed`` (run
slice-signoff-5: setup +25.0 ps at SS, hold +1.8 ps at FF, IR 0.166%, 41.96 mW, clock slew 44.0 ps; the
lock check is not applicable outside the project's working copy).

The top's global route then read setup -481.0 ps before repair and -430.3 ps after it, on 99 pass-through
input registers ``u_passthrough/west_data[*]`` (run top-final-9), against +10.6 ps in top-rebuild-1 with the
same scripts. The run was stopped before detailed routing.

*Cause.* The leg of ``pt_in_data[89]`` carried 72.0 fF on the estimate, against 31.3 fF in top-rebuild-1,
with the same port and buffer positions: the leg went round a slice. The global router ran extra iterations
to remove overflow (5 min 52 s against 1 min 37 s), and the total wire length rose from 365,340 to
392,235 um. The slice's abstract obstructs each layer up to the outermost shape that the slice holds, and
its lower edge had moved from 1.021 um (the first row's rail) to 0.526 um: in the new slice the router put an
M2 wire of ``net22399`` at y = 0.540 um, 55 um long, in the margin below the first row. The top's channel
between the slice rows is 11.26 um wide between the slices' outlines, and the slices on both sides of it face
it with that edge (``u_slice2`` mirrored, ``u_slice0`` upright), so its obstruction-free width fell from 13.3
to 12.3 um. Repair then sized the port buffers up (BUFx2 to BUFx12f), which loaded the legs further.

*Fix* (commit 4cd76f2). The slice's global route stage puts routing blockages on M2 to M6 over its south,
north and west margins, 1.0 um deep (``flow/dcn_slice/pre_global_route.tcl``), and the final stage removes
them before the database is written (``flow/dcn_slice/pre_final.tcl``). The east margin holds the pins and
stays open. The abstract's edges then follow the floorplan, not the router's choices.

The second run restarts the slice from its clock tree database of the first, whose stages and scripts the
fix leaves unchanged, and the top from synthesis.

The top-only rebuild, continued
-------------------------------

Run top-rebuild-1 (a fresh checkout of commit 5c381fe, the slice views of slice-final-4, the top from
synthesis on 8 threads) had reached the hold stage when the last session stopped. Its make was run again in
the same checkout, at 6 threads and low priority beside the first clean run, and went on from the channel
stage's database through both closure rounds, the final stage and the views. The flow's extraction of its final
database gives setup -18.8 ps at SS on ``s_tile_tready`` and -14.1 ps on ``s_wgt_tready``, and hold +4.1 ps;
top-final-8, built from the same scripts stage by stage, had +13.1 ps.

*Cause.* Both paths start at a register of ``axil_clk`` in ``u_csr`` (``start_pulse`` and
``bist_start_pulse``), whose output also reaches registers of ``core_clk`` in ``u_job_control`` and
``u_bist_ctrl``. Global route repairs hold between the two clocks with 70 ps of uncertainty
(``CROSSING_HOLD_UNCERTAINTY``), and it put five and three BUFx2 in series at those outputs, ahead of the
branch to the port. On the extraction, hold at their worst endpoints is +75.1 and +73.8 ps at FF, while the
buffers take about 140 and 90 ps of the paths to the ports at SS. Nothing after global route repairs setup.

*Fix.* Each closure round now takes hold buffers out of paths that miss setup, one at a time, while the hold
slack at the buffer's output, over every corner, both modes and with the slices' early derate, stays
``HOLD_BUFFER_GIVE`` (40 ps) above the hold margin; the loads join the buffer's input net, whose wires are
routed again, and the round's hold repair follows. On the final database of the continued rebuild the step
took out ``u_csr/hold14382`` and ``hold12249`` and gave setup +10.0 ps, with hold unchanged at its worst
(+4.1 ps, behind other registers); the round's hold repair then added 3 cells.

Second run, commits 4cd76f2 and 4017bca
---------------------------------------

The second ``make signoff THREADS=12`` ran in the checkout of the first after ``git pull`` to 4cd76f2: the
slice from its clock tree database, whose inputs and scripts that commit leaves unchanged, and the top from
synthesis. While the top was in its channel stage the checkout was pulled again to 4017bca, which changes
only the closure stage and adds the key that it reads, so the top's closure rounds and every later step ran
on 4017bca. The whole run took from 13:13 to 16:27 (the slice from global route to its views 41 minutes, the
top to its views 2 h 4 min, its sign-off 24 minutes, the hand-off and own checks 5 minutes).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - run
   * - slice, route and repair
     - 0 markers; the repair stage passed the database on unchanged; the abstract's obstructions start 1.057 um
       from the south edge
     - slice-final-6
   * - slice sign-off
     - ``SIGNOFF PASS dcn_slice: 27 passed``: setup +23.9 ps at SS, hold +2.3 ps at FF, IR 0.165%,
       41.95 mW, clock slew 44.0 ps
     - slice-signoff-6
   * - slice, ``--release`` from the working copy
     - ``SIGNOFF PASS dcn_slice: 29 passed`` (lock and record included)
     - slice-release-1
   * - slice own checks
     - scan shift (16 chains of 734 to 735 flops), level figures (SLVT 25.5%), IR hot spots: pass
     - slice-signoff-6
   * - top global route
     - setup +1.0 ps, hold +7.5 ps on the estimate; wire length 377,192 um
     - top-final-10
   * - top route, repair, hold, channels
     - 0 markers; repair skipped; the hold stage added 2 hold buffers; the channel stage routed the 514 legs again; 0 markers after each
     - top-final-10
   * - top closure rounds
     - 58 and 3 cells added, no hold buffer taken out (no path missed setup), 0 markers; two far clock sinks
       (59 and 63 um) had no leaf within reach
     - top-final-10
   * - top final (flow extraction)
     - setup +5.5 ps, hold +5.5 ps
     - top-final-10
   * - top sign-off
     - ``SIGNOFF OPEN dcn_top: 26 passed; open: drc, electrical``: setup +10.4 ps at SS, hold +10.1 ps at
       SS and +4.1 ps at FF, clock slew 58.9 ps, IR 1.116%, 196.1 mW, routing and LVS clean; 7 legs over
       the slew limit at SS (worst ``input123/A`` 0.340 ns) and 6,472 M4.W.3 markers on slice SRAM pins
     - top-signoff-8
   * - top, ``--release`` from the working copy
     - ``SIGNOFF FAIL dcn_top: 28 passed; failed: drc, electrical``, the two open items, which the release
       bars fail; lock and record pass
     - top-release-2
   * - top own checks
     - scan shift (21 chains), four-state reset, level figures (SLVT 12.7%), IR hot spots, DRC markers on SRAM
       pins (6,472 of 6,472 on a pin): pass
     - top-signoff-8
   * - flat timing
     - fails: the same 7 legs over the slew limit at SS, and hold -1.1 ps at FF from ``pt_in_data[181]`` to
       ``u_passthrough/west_data[181]``; setup +12.3 ps at SS
     - flat-timing-6

``make signoff`` ended with exit 1 on one listed miss, ``flat timing``.

*The flat hold miss.* Flat timing reads the top's constraints on the flat netlist, so ``at_mean_arrival``
picks the register nearest the mean arrival over the slices' registers as well as the top's. At FF that was
``u_slice0/u_mac_array/gen_column[0].half_s10[34]`` at 324.2 ps, 29 ps before the mean over the top's own
registers that sign-off gives (353.3 ps), and the leg's hold budget counts from it. The specification and
the top's sign-off count the port budgets from the top's registers, where this path passes. The flat check
thus reads input hold 29 ps stricter and setup 29 ps looser than the budget that the block states. The next
commits fixed the reference (*Flat timing's port reference*).

*Not from this run.* The README's layout picture is still that of top-final-8. The hand-off that the run
wrote named the runs top-final-8 and top-signoff-7 in its manifest, because the manifest takes the run's
name from the last rows of the runs table, which the running checkout did not yet hold. It was written again
(``make -f flow/Makefile top-handoff``) from a working copy of 4017bca whose runs table holds top-final-10
and top-signoff-8; the manifest names slice-final-6, top-final-10 and top-signoff-8 and ends
``handoff_manifest: PASS``. Its writer commit reads ``4017bca+modified``, the modification being the runs
table and the sign-off record.

Release run, commit abf3f75
---------------------------

Two changes came after the second run: flat timing takes the port budgets' reference from the top's own
registers (commit 5c66a93, *Flat timing's port reference*), and the view stage rewrites the clock tree paths
that the model writer gets wrong (commit abf3f75, *Clock latency in the top's timing views*). The Makefile now
pins ``THREADS`` at 12 (commit 8d4cc33), the count that these runs use, so that ``make signoff`` repeats them
as it stands.

``make signoff`` then ran once, uninterrupted, in a fresh clone of abf3f75 with an empty ``build/``, from
17:37 to 20:29 UTC (2 h 51 min), and ended with exit 2 on one listed miss, ``flat timing``. A first start at
8d4cc33 had been stopped in the slice's synthesis after five minutes to take in the views fix.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - run
   * - slice flow
     - final database, 48,614 cells, no router marker
     - slice-final-7
   * - slice sign-off
     - ``SIGNOFF PASS dcn_slice: 27 passed`` (lock not applicable outside the working copy): setup +23.9 ps at
       SS, hold +11.1 ps at SS and +2.3 ps at FF, IR 0.165% VDD and 0.112% VSS, 41.95 mW, clock slew 44.0 ps
     - slice-signoff-7
   * - slice own checks
     - scan shift, level figures (SLVT 25.5%), IR hot spots: pass
     - slice-signoff-7
   * - top flow
     - final database, 19,645 placed cells, no router marker
     - top-final-11
   * - top sign-off
     - ``SIGNOFF OPEN dcn_top: 26 passed; open: drc, electrical``: setup +10.4 ps at SS, hold +10.1 ps at SS
       and +4.1 ps at FF, clock slew 58.9 ps, IR 1.116% VDD and 1.111% VSS, 196.1 mW, routing and LVS clean;
       7 legs over the slew limit at SS (worst ``input123/A`` 0.340 ns) and 6,472 M4.W.3 markers on slice SRAM
       pins
     - top-signoff-9
   * - top own checks and hand-off
     - scan shift (21 chains, 14,327 scan flops), four-state reset, level figures, IR hot spots, DRC markers on
       SRAM pins (6,472 of 6,472 on a pin): pass; hand-off manifest PASS
     - top-signoff-9
   * - flat timing
     - fails only on the same 7 legs' slew at SS; setup +10.4 ps at SS, hold +4.1 ps at FF, shift mode +20.0 ps
       at SS and +7.8 ps at FF
     - flat-timing-9

*Repeatability.* Every figure in the two sign-off reports (``report.json``) equals that of slice-signoff-6 and
top-signoff-8 but the bench's run time, and the top's final database is byte for byte that of top-final-10
(SHA-256 ``369f1f53...``), although the second run had restarted the slice from its clock tree and the top's
closure scripts changed while it ran. At a fixed thread count the flow repeats exactly. The GDS files differ
in their time stamps only.

*Views.* The slice's views are the same as before; the rewrite left every value as written. The top's
``core_clk`` clock tree paths now read 480.2 to 562.0 ps rising at SS (they read 480.2 and 264.0 in
top-final-10), 361.2 to 426.0 at TT and 289.0 to 353.4 at FF, and ``clock_tree_paths.tcl`` passed at every
corner.

*Hand-off.* The run's own hand-off named the runs of the last table rows that its checkout held
(slice-final-6, top-final-10, top-signoff-8). It was written again with ``make -f flow/Makefile
top-handoff`` from a working copy of commit 1cb173f, whose runs table holds this run's rows, on the run's
``build/``; the manifest names slice-final-7, top-final-11 and top-signoff-9 for every file, records the
writer's commit, and ends ``handoff_manifest: PASS``.

*Release verdicts.* From a working copy of commit 1cb173f with ``build/`` linked to the run's, so that the
lock check can read the locked limits: ``signoff run signoff/dcn_slice.toml --release`` gave ``SIGNOFF PASS
dcn_slice: 29 passed`` (slice-release-2), and ``signoff run signoff/dcn_top.toml --release`` gave ``SIGNOFF
FAIL dcn_top (not signed off): 28 passed; failed: drc, electrical`` (top-release-3), the two open items, which
the release bars fail. Lock and record pass at both levels.
