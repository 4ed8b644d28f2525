Compact outline: closure decisions
==================================

The compact outline's second clean run (commit ``6143235``, ``runs/compact_outline.rst``, section *Release
runs*) left three misses: 8 pins of one slice bank select net over the slew limit, hold at -2.4 ps at FF on one
top scan path, and two top registers 62 um from their clock buffer, whose clock pins read 61.0 ps at SS in flat
timing. Each was traced to its cause on that run's databases, and each fix went into the flow as a scripted
stage on the routed database. This record gives the evidence for each.

Slice: a bank select net over the slew limit
--------------------------------------------

``u_bank0/net16998`` is a BUFx10 at (32.2, 4.6) um driving 63 AO21 gates of bank 0's read select, most of them
within 25 um of it and a group at the far corner, 40 to 50 um away at (46 to 68, 27 to 39) um. The 8 pins over
the limit were that far group, at up to 0.344 ns at SS and 0.353 ns at FF (slice-signoff-9). Global route's
repair, with its 15% margin, had read the net under 272 ps.

The slew stage (``flow/scripts/eco_slew.tcl``) first ran ``repair_design`` on the extraction. In that session
repair has no placement estimate, so it times the nets that it changes on a wire load model, without wire:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.

That took the net to 0.320 ns at SS and 0.334 ns at FF (slice-slew-1), and a second round changed nothing
(slice-slew-2). The stage now splits each net that the extraction puts over the limit before repair runs: the
loads are parted in two groups by place, one seeded at the driver and one at the farthest load, and the far
group goes onto a ``SLEW_SPLIT_BUFFER`` (BUFx4f) at its centre. On slice-final-9's route-repair database
(run slice-slew-3):

.. code-block:: text

   Slew repair: u_bank0/net16998 split, 8 of 63 loads onto a buffer at (56.04, 36.35) um
   Slew repair: 4 cells added, 7 nets routed again
   Slew repair: 0 router markers left

and sign-off's electrical and slack checks on the result (``--only electrical,slack``):

.. list-table::
   :header-rows: 1

   * - corner
     - worst slew, slice-signoff-9
     - worst slew, slice-slew-3
   * - SS
     - 0.3444 ns, u_bank0/_137_/A1
     - 0.2857 ns, u_bank0/_253_/A2
   * - TT
     - 0.3425 ns
     - 0.2701 ns, u_swizzle/_1573_/A
   * - FF
     - 0.3534 ns
     - 0.2790 ns, u_swizzle/_1573_/A

Setup stays at +17.6 ps and hold at +5.2 ps at FF. The only failure left in that check was the pending row
itself, which was then removed. Release 1.0's outline does not run the stage.

Top: hold that repair reads as met
----------------------------------

The miss of top-signoff-10 is a scan path, ``u_accumulator/entry_data[0][8]`` QN through ``hold12595`` to
``u_reduce/m_line[1][61]`` SI, at -2.4 ps at FF. The closure's second round read it at -3.0 ps on its
extraction and ended its hold repair at +5.0 ps worst, yet added no cell to the path. Repeating the repair on
the same database (run top-closure-diag-1) showed why: after repair the path read +13.4 ps with the flop's QN
load up from 7.5 to 13.0 fF. Repair had tried a move on that net, given it up, and from then on timed the net on
a wire load model, as in the slice's stage above. Reading the extraction again put the path back at -3.0 ps,
and a second repair did the same again (top-closure-diag-2).

The closure (``flow/dcn_top/eco_closure.tcl``) now reads the extraction again after its repair, and puts an
``ECO_HOLD_BUFFER`` (BUFx2_ASAP7_75t_R) right before each endpoint still under the hold margin, up to
``HOLD_BUFFERS_PER_ENDPOINT`` (3) in series, while the endpoint's setup slack stays ``HOLD_BUFFER_SETUP_COST``
(30 ps) over the setup margin. The new nets are timed without wire, which gives hold no credit that routing
could take away. On the same database (top-closure-diag-3):

.. code-block:: text

   Hold buffers: u_reduce/m_line[1][61]$_DFF_P_/SI at -3.0 ps gets a buffer
   Hold buffers: 1 put in before endpoints that repair left; 0 endpoints under the margin, 0 of them on legs
   worst slack min 5.01

and the path read +8.9 ps at FF. Release 1.0's outline sets ``HOLD_BUFFERS_PER_ENDPOINT`` to 0.

Top: registers far from their balancing buffer
----------------------------------------------

Flat timing read the worst register clock pin at 61.0 ps at SS (flat-timing-11), on
``u_passthrough/west_data[252]`` and ``[255]``. Both hang on ``clkbalance_50_net9274``, a BUFx8 that clock
balancing put in for the registers of one leaf, beside BIST registers at (150, 215) um while the two
pass-through registers stand at (141.7, 149.7) um, 62 um away. The closure already moved a register more than
``CLOCK_SINK_REACH`` (40 um) from its leaf to a near leaf of the same root, but it knew only the tree builder's
``clknet_leaf`` nets, and balancing had moved these registers onto a buffer of their own.

With ``CLOCK_SINK_BALANCED_LEAVES`` set (the compact outline), balancing buffers count as leaves too, a leaf's
root is the clock gate or port that its chain of buffers starts from, so a register never changes gate, and the
leaf nearest in arrival is taken among those within reach. On top-final-13's channel database the nearest leaf
in place would have moved the two pass-through registers by up to 18.7 ps of arrival (top-sinks-1); the
nearest in arrival moves six registers by 4.6 ps at most (top-sinks-2):

.. code-block:: text

   Clock sinks: u_passthrough/west_data\[255\]$_DFF_P_ from clkbalance_50_net9274 (61.9 um) to clkbalance_149_net9373 (32.9 um, +0.3 ps at SS)
   Clock sinks: u_passthrough/west_data\[252\]$_DFF_P_ from clkbalance_50_net9274 (62.2 um) to clkbalance_149_net9373 (32.6 um, +0.3 ps at SS)
   Clock sinks: u_reduce/m_line\[1\]\[61\]$_DFF_P_ from clkbalance_47_net9271 (49.6 um) to clkbalance_168_net9392 (16.2 um, -0.2 ps at SS)
   Clock sinks: 6 of 6 far sinks moved to a near leaf

Run top-closure-test-1 ran the whole closure stage on that database and stopped after routing, since
``clkbalance_53_net9277`` had lost its one register to another leaf and its buffer was left with no load and
no wire. A leaf now keeps its last register (top-sinks-3): ``u_bist_ctrl/slice_fail_seen[18]`` stays on its
own buffer, 40.1 um from it, just over the 40 um reach, and the other five move as above.

The four slices' clock pins, 77 to 94 um from the buffers that end their balancing chains, are not registers
and stay; sign-off's clock slew check leaves macro pins out, and flat timing reports them apart.

The whole closure stage of ``b6d402d`` and the final stage then ran on top-final-13's channel database (run
top-closure-test-2, 3 threads). Round 1 moved five registers and put hold buffers before two BIST endpoints
that repair had left at +1.0 and +2.2 ps; round 2 put one before ``u_reduce/m_line[1][61]`` SI, which stood at
+1.2 ps after its register had moved. Both rounds routed with no marker, and sign-off's slack and electrical
checks pass on the result: setup +12.8 ps at SS, hold +5.2 ps at FF, no pin over the slew limit.
