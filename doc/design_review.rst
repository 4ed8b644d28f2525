Design review
=============

The plan was reviewed twice before design work, each time from the requirements and the plan alone, by
working concrete cases through it. The table keeps each fault that was shown with a failing case, its
fix, and the test or run that covers it. Findings R1 to R12 come from the first review, and S1 to S6 from
the second. S7 to S10 come from a review of the first full pass of both levels, and S11 from the slew
analysis of the top's closure stage (*Closure of the top on its routed database*). S12 to S15 come from the
runs from a clean checkout and their hand-off, S16 to S21 from the derivation of the compact outline, and S22
and S23 from its first clean runs (*Compact outline: closure decisions*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - ``core_rst_n`` falls 0.2 ns before an edge while ``s_tile_tvalid`` is high; the plan's
       synchronizer cleared the ready registers only at the second edge, so beats were accepted by logic
       that was about to be reset.
     - serious
     - Superseded by S4 and S5. Every handshake output is gated by the same registered reset that holds the
       control registers, so no port accepts a transfer while its logic is in reset. Transfers completed in
       the two edges before that are discarded with the aborted job, as *Interface*, Resets, states.
     - bench run ``test=resets`` (each reset alone and both): no transfer from edge A + 3
       on, at every phase of a transfer
   * - R2
     - ``pt_in_valid`` is high every cycle and ``core_rst_n`` alone is asserted; resetting the stages'
       valid bits loses every beat.
     - serious
     - The pass-through registers have no reset, and neither reset affects them.
     - bench monitor in every run: ``pt_out`` equals ``pt_in`` two edges earlier in every cycle
   * - R3
     - Each 1R1W part reads about 6 mW from 8.36 x 33.6 um; both accumulator SRAMs in one 50 um bump cell
       give 2.4% to 4.7% drop against the top's share.
     - serious
     - Each macro counts at the larger of its Liberty power and the estimate; the top's macros are spread
       one to a bump cell beside a VDD and a VSS bump; the split is 0.5% slice, 1.9% top.
     - the top's sign-off IR run with bump sources, and the ten worst hot spots per bump cell
   * - R4
     - A 324 um die with VDD at x = 0 has its last VSS column at 275 um, so VSS over the outer 41 um is fed
       from one side.
     - serious
     - The die's width and height are odd multiples of 25 um, and every bump whose pad overlaps the die is
       a source.
     - the bump map generated from the outline, and the edge columns of the top's sign-off IR map
   * - R5
     - A repeater halfway along a 138 um channel sits behind about 1.9 kohm of M1 and M2, so 10 uA drops
       2.7%; feeding it from M7 takes tracks the bus needs.
     - serious
     - The channels carry a hard placement blockage and no grid below M7; port buffers and both stages sit
       in the spine, and each leg is driven without repeaters.
     - the floorplan check (no cell in a channel) and placed timing of the pass-through legs at SS
   * - R6
     - Four banks and the weight SRAM stacked at the west edge need 215 um of a 118 um slice.
     - minor
     - Two columns of two banks at the outer edge with a pin channel between them, the weight SRAM beside
       them, and the cycle 1 address register between the pins and the banks.
     - the slice floorplan and the floorplan check (macro orientation)
   * - R7
     - A registered ``scan_en`` at the slice pins lies on a chain and drives every SE pin with chain data.
     - minor
     - The clock and the scan ports are exempt from the slice's pin-register rule.
     - the slice's shift-mode timing and the scan shift simulation
   * - R8
     - Strips of 28 and 2 pixels at 4 passes: the next strip's 252 offset writes stall issue for 180
       cycles per row.
     - minor
     - The specification states the hold case, and the sustained workload uses full strips.
     - bench ``test=stalls`` (short strips) and ``test=workload`` (throughput)
   * - R9
     - One-pixel strips in batches of four passes read the weight SRAM every cycle, so no staged word can
       be written.
     - minor
     - Issue is held until the (tap, pass) word is in the ring, and the specification says so.
     - bench ``test=stalls`` (one-pixel strips, many passes)
   * - R10
     - A job of 28 strips at 8 passes computes for 56,448 cycles and then loads a tile for 1,024, which
       gives 982 samples per 1,000 cycles.
     - minor
     - Throughput is counted from the first to the last issue, and the tile load time is stated beside it.
     - bench ``test=workload``, figure ``taps_per_kcycle``
   * - R11
     - A host that clamps +8.0 sends 0x800, which decodes as -8.0.
     - minor
     - The range is stated as -8 to +2047/256 and the host clamps to 0x7FF.
     - bench ``test=stalls`` (offsets 0x7FF and 0x800)
   * - R12
     - The hazard text gave one cycle from the spine to the banks, the pipeline table two.
     - minor
     - One cycle from the slice's cycle 1 register to the bank SRAMs.
     - slice pipeline and placed timing of the bank address path
   * - S1
     - A 28-pixel strip at 12 passes with ``m_res_tready`` low for 1,100 cycles: batch 2 would overwrite
       batch 0's undrained sums in ``u_acc0``.
     - serious
     - A fourth hold case: a batch does not issue into an accumulator SRAM that still holds undrained
       words.
     - bench ``test=stalls`` (a result stall longer than two batches)
   * - S2
     - 16 passes need 72 weight words for 9 taps but the SRAM holds 64, so a job with weights sent once
       could not serve its second strip.
     - serious
     - Weights are sent again for every strip in batch order, into a 64-word ring, and a word is freed
       after its last read.
     - bench ``test=stalls`` (16 or more passes over several strips)
   * - S3
     - A reset of one domain alone left the register domain waiting for a job that the engine had
       forgotten, or the engine running with cleared settings.
     - serious
     - Either reset aborts the job or BIST in both domains; ABORTED reports it; START is ignored while the
       engine is in reset; each reset has a minimum length.
     - bench run ``test=resets``
   * - S4
     - A handshake output forced low by the asynchronous assertion falls at any time in the cycle, so a
       running partner can sample it while it changes.
     - serious
     - Reset assertion is synchronized as well as release, and the handshake outputs are gated by the
       registered reset, so they change only just after a clock edge.
     - bench reset runs (exact edges) and sign-off timing of the handshake outputs
   * - S5
     - After release, ready was high one edge before the slice's reset register left reset, so a beat
       could be taken by logic still in reset.
     - serious
     - The handshake outputs stay low until one edge after the top's reset register releases, which is
       the slice's release; the first transfer completes at edge R + 4.
     - bench reset runs: a transfer offered at release completes at R + 4 and is processed
   * - S6
     - The 420 ps pass-through output budget left out clock insertion to the second stage; a balanced tree
       gives it the slices' latency and fails all 257 outputs.
     - serious
     - Settled by the reference: every port budget, the pass-through's too, counts from the mean clock
       arrival at the registers, and both stages stay on the balanced tree. The early branch missed the
       budgets by about 300 ps and ran out of hold buffers (run top-early-branch), and the sign-off holds
       registers on port paths to within 30 ps of the mean. The chip's clock is balanced to the block's
       Liberty latency.
     - run top-early-branch, in the run record *Top clock tree and the pass-through branch*; sign-off
       port timing of ``pt_in_*`` and ``pt_out_*``
   * - S7
     - The pass-through reference edge: the plan counted the output leg's 420 ps from the clock edge at
       the port, while the constraints and the sign-off count it from the mean arrival at the registers,
       about 500 ps later with the slices' latency.
     - serious
     - Settled: the specification and the interface count both legs from the mean arrival, and the
       integrator balances the chip's clock to the block's latency from its Liberty view.
     - sign-off port timing and clock check of ``pt_in_*`` and ``pt_out_*``
   * - S8
     - The top's mesh had one 1.6 um strap of each net every 50 um on M8 and M9, so each 16 um pad fed one
       strap. A slice's 55 mA, which sign-off draws at the middle of its M6 pins 25 um from the nearest
       bump column of one net, dropped 36.1 mV on VDD and 36.8 mV on VSS (5.15% and 5.26% against 1.9%).
     - serious
     - The mesh was designed from a drop budget per layer: buses of six 2 um straps on every bump column
       and row, four under each pad, M7 pairs every 5.4 um over the slices with one on each slice's centre
       line, and M7 pairs over the SRAMs. The experiment read 1.03% and 1.02%.
     - run top-signoff-1; experiment top-grid-1 in the run record *Top power grid from its drop budget*;
       the top's sign-off IR run on the rebuilt top
   * - S9
     - The top's SRAMs count at their Liberty power in the sign-off configuration, not at the estimate
       (256 x 32 1.8 mW, 1R1W 128 x 64 2.5 mW, each accessed every cycle).
     - minor
     - None needed: each macro counts at the larger of the two, and Liberty is the larger, 2.83 mW and
       5.52 mW. The configuration's power table says so.
     - power report of run top-signoff-1
   * - S10
     - The top's clock tree was balanced to the views of the slice's first route (slice-final-1), and the
       top then took the slices of its second route. Flat timing missed by -68.0 ps setup and -64.4 ps
       hold at SS (run flat-timing-1). The tree builder had also read no latency from the slice view,
       whose cell name the Liberty writer quotes.
     - serious
     - The top's synthesis records the slice abstract's content and its clock tree the timing views'
       content, and ``make signoff`` rebuilds the top from synthesis or from its tree when either changed.
       The tree builder reads the latency under either name and logs it.
     - runs flat-timing-1 and the flat timing run of the rebuilt top
   * - S11
     - The slices' timing views carry no transition limit on their pins, so neither the flow nor the top's
       sign-off read a limit there. On the layout of top-final-6, nets from the spine reached 0.53 ns at
       the slices' pins and at the slices' input buffers behind them (flat timing, 106 pins over 0.32 ns
       at SS), while the top's sign-off reported 15 pins.
     - serious
     - The top's constraints put the kit's 320 ps on every pin of the design, the closure stage sizes and
       buffers the nets over it, and flat timing counts the pins over their limit across the hierarchy.
     - flat timing on the layouts of top-signoff-5 (fails, 106 pins) and of the closed top
   * - S12
     - The slice's abstract obstructs each routing layer up to its outermost shape, so its edges follow the
       router. In the first clean run an M2 wire in the slice's south margin moved them 0.5 um out on both
       slices that face the top's channel; the channel's global-route capacity fell and 99 pass-through legs
       detoured (setup -481 ps at the top's global route).
     - serious
     - Routing blockages in the slice's south, north and west margins during routing, removed before the
       final database, so that the abstract's edges follow the floorplan.
     - runs top-final-9 (stopped) and top-final-10
   * - S13
     - Nothing after the top's global route repairs setup. Hold buffers that global route adds between the
       clocks, with 70 ps of uncertainty, can stand ahead of a branch to an output port and cost it setup
       after extraction (-18.8 ps at ``s_tile_tready`` in the continued top rebuild).
     - serious
     - Each closure round takes such buffers out of paths that miss setup while their output keeps 40 ps
       of hold over the margin; its hold repair follows.
     - runs top-rebuild-1 (continued), top-closure-5 and top-final-10
   * - S14
     - Flat timing takes the port budgets from a register nearest the mean arrival over all registers of the
       flat netlist, the slices' included, while the specification and the top's sign-off count them from
       the top's registers: at FF its reference is 29 ps early, which reads input hold stricter and setup
       looser than the stated budgets.
     - minor
     - Flat timing picks the reference by the same rule among the top's own registers, through a procedure
       that the top's port constraints call in place of ``at_mean_arrival`` where it is defined; it then
       picks the register that sign-off picks, and its hold at FF equals the top's sign-off (+4.1 ps).
     - runs flat-timing-6 (before), flat-timing-7 (after) and flat-timing-8 (the old reference on the same
       layouts, -1.1 ps again)
   * - S15
     - The top's timing views gave ``core_clk`` a minimum clock tree path above its maximum at SS (480.2
       against 264.0 ps rising): the model writer picks the latest sink with a slice's own insertion
       counted, and writes that slice pin's arrival without it. An integrator who balances the chip's tree
       to the view's latency would be up to 300 ps off.
     - serious
     - The view stage rewrites each clock's tree paths from ``report_clock_latency
       -include_internal_latency`` in the view's session, and stops on a minimum over its maximum.
     - test sessions on top-final-10 (run record *Clock latency in the top's timing views*) and the views of
       the next full run
   * - S16
     - The pass-through legs run unrepeated from the die's edge to their port buffers, about 7 um longer than a
       slice is wide. At 155 um the leg's own resistance and capacitance put 7 input legs at up to 0.340 ns
       against 0.32 ns at SS, behind the constraints' BUFx2, after three attempts on spacing and tracks.
     - serious
     - The compact outline sets the slice's width, and with it the legs' length, from the legs' slew.
     - runs top-signoff-9 (155 um), outline-51 and outline-54 (legs stage), and top-signoff-11 (136 um,
       worst leg 0.2814 ns)
   * - S17
     - At 47% the slice is 148.6 um wide whatever the die: on a 325 um die that leaves a 25.6 um spine and
       155 um legs, so a smaller die alone shortens nothing.
     - serious
     - The slice's utilization is a setting of the outline (``outline-*.cfg``) and is chosen for the legs.
     - specification, *Floorplan*; run outline-54
   * - S18
     - A 48 um spine was sized for its cells, not for the pass-through stages: the spine's rows are only 10%
       used by the top's synthesized cells, while the stages need about 37 um of its width at the channels'
       latitude.
     - minor
     - The spine's utilization, north-edge tracks and room at the channels' latitude are derived from the
       floorplan database (``scripts/outline_figures.py``) and given in the outline table.
     - runs outline-51 and outline-54
   * - S19
     - The slice's width can't be set by utilization alone: at 51% (the legs' 145 um) the worst leg stood
       6.2 ps under the limit on a measure 5.6 ps from sign-off.
     - serious
     - The slice takes 54%, where the worst leg reads 292.3 ps; the die stays 325 x 275 um.
     - runs outline-51, outline-54 and legs-1.0
   * - S20
     - Both pass-through stages take 17.8 and 19.1 um of spine beside the slices; in a 48.9 um spine that left
       11.7 um at the channels' latitude for the reduction and the clock buffers that meet there.
     - minor
     - At 54% the spine is 63.6 um and 26.7 um is left; the top routes globally without overflow and reads
       68% mean usage there.
     - runs outline-51 and outline-54 (congestion maps)
   * - S21
     - The global-route estimate read release 1.0's worst leg at 280.0 ps against 340.0 ps extracted, so
       judging a width on it would take one that fails.
     - serious
     - The legs stage routes and extracts the legs alone on the clock-tree database as the channel stage
       routes them; on release 1.0 it read 345.6 ps, 5.6 ps above sign-off.
     - runs top-grt-7, top-signoff-9 and legs-1.0
   * - S22
     - Repair on an extracted database has no placement estimate, so it times every net that it changes, or
       tries to change, on a wire load model. On the slice it took a bank select net only to 0.320 ns at SS
       and 0.334 ns at FF and then read it as met; on the top it read a scan path at +13.4 ps without adding a
       cell to it, where sign-off read -2.4 ps at FF.
     - serious
     - The slice's slew stage splits the far loads of each net that the extraction puts over the limit onto a
       buffer of their own before repair runs. The top's closure reads the extraction again after its hold
       repair and puts a hold buffer before each endpoint still under the margin, its new nets timed without
       wire.
     - runs slice-signoff-9, slice-slew-1 to slice-slew-3, top-signoff-10, top-closure-diag-1 to
       top-closure-diag-3, slice-signoff-10 and top-signoff-11
   * - S23
     - Clock balancing gives the registers of a leaf a buffer of their own, and the closure moved far
       registers only between the tree builder's leaves: two pass-through registers stood 62 um from their
       balancing buffer, at 61.0 ps of clock slew at SS against a target of 55 ps.
     - minor
     - Balancing buffers count as leaves, a leaf's root is the gate or port that its buffers start from, the
       leaf nearest in arrival within reach is taken, and a leaf keeps its last register.
     - runs flat-timing-11, top-sinks-1 to top-sinks-3, top-closure-test-1 and flat-timing-12
