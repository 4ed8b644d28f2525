Release 1.2
===========

Release 1.2 is release 1.1's compact outline with four changes: one engine reset sets STATUS.ABORTED once at
either phase of its assertion, the power virus inverts the pass-through at every ``core_clk`` edge of its
window, the top's DRC pending row covers the one rule that the sign-off tool can't judge at the top, and the
integration notes give the skew allowed between the two clock pins. The interface document also states the
edges of STATUS and the rules that it had left open. The top was laid out again from the changed RTL. The
slice's RTL and scripts are release 1.1's, and its netlist, layout and figures came out the same.

``make signoff`` ran in a fresh clone of ``24f1c3e`` (12 threads, from 17:36 UTC on 2026-12-26). The slice was
built and signed off, and its own checks passed. The top's channel stage stopped at 20:58 on 179 router
markers, which an ECO session reads at the pin vias of the clock nets that carry the tree's double-spacing
rule. The clone was pulled to ``e2928f2``, which clears that rule in the top's ECO routes, and the top resumed
from its route-repair database with the remaining steps of ``make signoff`` in order, done at 22:19. One of
them, ``scripts/drc_memory_pins.py``, failed on the markers of rules that sign-off does not judge, and the
script of ``f66d005`` passes on the same files. The release is therefore not one uninterrupted run at one
commit (*Release 1.2: one abort per engine reset, the virus's pass-through*, Release run).

Commit and runs
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - ``f66d005``, whose flow and checks the run used in three parts: ``24f1c3e`` (the slice, and the top to its
       route-repair database), ``e2928f2`` (the top from its hold stage, its sign-off and own checks) and
       ``f66d005`` (``drc_memory_pins.py``); a clean ``make signoff`` of ``f66d005`` has not been run
   * - slice final database
     - slice-final-11
   * - top final database
     - top-final-16 (top-final-15 stopped in the channel stage)
   * - slice sign-off
     - slice-signoff-11, and the same database under ``--release`` (slice-release-4)
   * - top sign-off
     - top-signoff-12, and the same database under ``--release`` (top-release-5)
   * - flat timing
     - flat-timing-13
   * - hand-off
     - ``build/handoff/manifest.csv`` names slice-final-11, top-final-16 or top-signoff-12 and the commit of
       every file; written from the working copy with this run's rows in the runs table, on the run's ``build/``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - command
     - verdict
   * - ``dcn_slice``
     - ``signoff run signoff/dcn_slice.toml``, run slice-signoff-11 (in the clone, so without the lock check)
     - ``SIGNOFF PASS dcn_slice: 27 passed``
   * - ``dcn_slice``
     - ``signoff run signoff/dcn_slice.toml --release``, run slice-release-4, from the working copy
     - ``SIGNOFF PASS dcn_slice: 29 passed`` (lock and record pass)
   * - ``dcn_top``
     - ``signoff run signoff/dcn_top.toml -D outline=compact``, run top-signoff-12 (in the clone)
     - ``SIGNOFF OPEN dcn_top (not signed off): 27 passed; open: drc``
   * - ``dcn_top``
     - ``signoff run signoff/dcn_top.toml -D outline=compact --release``, run top-release-5, from the working copy
     - ``SIGNOFF FAIL dcn_top (not signed off): 29 passed; failed: drc`` (lock and record pass)

The top's one open item is the M4.W.3 tool row, which the release bars do not admit, so its ``--release`` run
fails on that item alone, as release 1.1's did.

Release 1.2 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (slice-signoff-11, top-signoff-12)
     - release 1.1 (slice-signoff-10, top-signoff-11)
   * - pass-through in the virus window
     - every bit inverted at every edge
     - random data, each bit changing in about half the cycles
   * - power at the virus load, slice / top; current per rail
     - 41.78 / 197.88 mW; 282.7 mA
     - 41.78 / 194.87 mW; 278.4 mA
   * - IR drop at virus power, slice / top (worse net)
     - 0.174% / 1.004% (VDD, at the second stage's east port buffers)
     - 0.174% / 0.955% (VDD, at ``u_slice2``)
   * - setup at SS, slice / top
     - +17.6 / +10.6 ps
     - +17.6 / +15.0 ps
   * - hold at FF, slice / top
     - +5.2 / +5.5 ps
     - +5.2 / +4.9 ps
   * - slew, worst pin at SS, slice / top
     - 0.2857 / 0.2812 ns (``input24/A``)
     - 0.2857 / 0.2814 ns (``input121/A``)
   * - clock slew at TT, slice / top
     - 32.2 / 40.8 ps
     - 32.2 / 36.4 ps
   * - register clock slew across the hierarchy, SS / FF (flat timing)
     - 51.9 / 35.8 ps (flat-timing-13)
     - 46.9 / 31.6 ps (flat-timing-12)
   * - top cells, synthesized / placed
     - 10,636 / 18,916
     - 10,672 / 18,757
   * - skew allowed at the clock pins, ``axil_clk`` later / earlier than ``core_clk``
     - 10.6 / 66.6 ps over SS and FF (flat-timing-13)
     - not measured
   * - DRC markers on slice SRAM pins at the top (tool row)
     - 5,389 in the 185 of 924 windows that the deck ran on
     - 5,727

Open items
----------

The one row of ``signoff/pending``, ``dcn_top:drc:rule/M4.W.3``: 5,389 M4.W.3 markers at the top, every one on a
slice's via pad over an M4 pin of the slice's SRAMs, which have no layout. Sign-off draws LEF pins only for the
black boxes placed at the level that it checks, so at the top each pad stands alone; the slice's own run draws
the pins and passes. ``scripts/drc_memory_pins.py`` finds 5,389 of 5,389 on such a pin and fails on a marker of
any other rule that sign-off judges. The row was tried again in top-signoff-12 with signoff 1.6d.

Weaknesses
----------

- The top's setup margin is 10.6 ps at SS, on the path from ``u_csr/start_pulse`` to ``s_tile_tready``, so
  ``axil_clk`` may arrive at most 10.6 ps after ``core_clk`` at the pins (*Integration notes*, Clocks).
- Register clock pins reach 51.9 ps at SS in flat timing (``u_bist_ctrl/u_march_acc1/check_value``, 40.5 um from
  its buffer with no ``core_clk`` leaf within reach), inside the 5 ps margin under 60 ps. The slice SRAMs' clock
  pins read 99.3 ps at SS and 86.5 ps at FF, as in release 1.1; sign-off's clock slew check leaves macro pins out.
- Hold at FF has 5.5 ps to spare at the top and 5.2 ps in the slice.
- The top's ECO routes use the default spacing on the clock nets' pin vias and on any clock wire that they route
  again. The rule deck passes them, but the double spacing that the tree asked for is not checked after the
  route stage.
- Sign-off's mutants check passes at both levels (slice 90% and 95%, top 90% and 85%) and names survivors that
  stay without a better test, since the bench is locked. Among the top's is the CSR's ``bist_ended`` condition
  on BIST_FAIL, whose unchanged value during a BIST the interface now states.
- The slice's equivalence check rests 39 of 9,415 compare points on random cycles, the top's 1 of 9,534.
- The release is not one uninterrupted ``make signoff`` at one commit, and repeats exactly only at 12 threads.

Release 1.1
===========

Release 1.1 is the compact outline of commit ``b6d402d``: a die of 325 x 275 um in place of 375 x 275 um, with
the slices at 54% so that the pass-through legs are about 136 um long (*Compact outline*). The function, the
RTL, the macros and every target of the specification are release 1.0's. One ``make signoff`` ran from a clean
checkout of that commit, uninterrupted, and built both levels from the RTL to their final databases, signed
each off, ran the project's own checks and wrote the hand-off. The slice is signed off. The top's sign-off
ends ``SIGNOFF OPEN`` on one item, the DRC row that the sign-off tool can't judge at the top, and every project
check passes on the final databases, flat timing among them. Release 1.0's open slew item is closed. A run
started before it from a clone of ``372b634`` was stopped in the slice's slew stage, since a test of the top's
closure stage on the candidate before's database had stopped on a balancing buffer left without a load
(top-closure-test-1); ``b6d402d`` keeps a leaf's last register.

Later commits add the records of this run and the documents. Of what the flow and sign-off read they change
only the runs table, from which the hand-off's manifest takes its run names, and the recorded figures in
``runs/signoff.csv``, which the ``--release`` runs compare.

Commit and runs
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - ``b6d402d``; ``make signoff`` in a fresh clone, 07:32 to 10:55 UTC on 2026-12-26, 12 threads
   * - slice final database
     - slice-final-10
   * - top final database
     - top-final-14
   * - slice sign-off
     - slice-signoff-10, and the same database under ``--release`` (slice-release-3)
   * - top sign-off
     - top-signoff-11, and the same database under ``--release`` (top-release-4)
   * - flat timing
     - flat-timing-12
   * - hand-off
     - ``build/handoff/manifest.csv`` names slice-final-10, top-final-14 or top-signoff-11 and the commit of every
       file; written again from a working copy with this run's rows in the runs table, on the run's
       ``build/``, ``handoff_manifest: PASS``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - command
     - verdict
   * - ``dcn_slice``
     - ``signoff run signoff/dcn_slice.toml``, run slice-signoff-10 (in the clone, so without the lock check)
     - ``SIGNOFF PASS dcn_slice: 27 passed``
   * - ``dcn_slice``
     - ``signoff run signoff/dcn_slice.toml --release``, run slice-release-3, from the working copy
     - ``SIGNOFF PASS dcn_slice: 29 passed`` (lock and record pass)
   * - ``dcn_top``
     - ``signoff run signoff/dcn_top.toml -D outline=compact``, run top-signoff-11 (in the clone)
     - ``SIGNOFF OPEN dcn_top (not signed off): 27 passed; open: drc``
   * - ``dcn_top``
     - ``signoff run signoff/dcn_top.toml -D outline=compact --release``, run top-release-4, from the working copy
     - ``SIGNOFF FAIL dcn_top (not signed off): 29 passed; failed: drc``

The top's one open item, the DRC tool row, fails the release bars, which admit no pending row, so its
``--release`` run fails by design, as release 1.0's did; lock and record pass.

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (slice-signoff-10, top-signoff-11)
     - release 1.0 (slice-signoff-7, top-signoff-9)
   * - die; slice
     - 325 x 275 um (89,375 um2); 129.6 x 130.7 um (16,936 um2)
     - 375 x 275 um (103,125 um2); 148.6 x 130.7 um (19,420 um2)
   * - slice utilization: synthesized target; final cells and macros
     - 54%; 61.3%
     - 47%; 53.7%
   * - pass-through input leg; worst leg slew at SS
     - 136 um; 0.2814 ns (``input121/A``), none over the limit at any corner
     - 155 um; 0.340 ns (7 legs over the limit)
   * - power at the virus load, slice / top
     - 41.78 / 194.87 mW
     - 41.95 / 196.1 mW
   * - IR drop at virus power, slice / top (worse net)
     - 0.174% / 0.955%
     - 0.165% / 1.116%
   * - setup at SS, slice / top
     - +17.6 / +15.0 ps
     - +23.9 / +10.4 ps
   * - hold at FF, slice / top
     - +5.2 / +4.9 ps
     - +2.3 / +4.1 ps
   * - slew, worst pin at SS, slice / top
     - 0.2857 ns / 0.2814 ns, a leg
     - clean / 7 legs over, 0.340 ns
   * - clock slew at TT, slice / top
     - 32.2 / 36.4 ps
     - 44.0 / 58.9 ps
   * - register clock slew at SS across the hierarchy (flat timing)
     - 46.9 ps (flat-timing-12); 31.6 ps at FF
     - 70.6 ps (flat-timing-10)
   * - cells: slice synthesized, placed; top synthesized, placed
     - 37,117, 47,999; 10,672, 18,757
     - 37,117, 48,614; 10,672, 19,645
   * - DRC markers on slice SRAM pins at the top (tool row)
     - 5,727
     - 6,472

Open items
----------

The one row of ``signoff/pending``:

- DRC: 5,727 M4.W.3 markers at the top, every one on a slice's via pad over an M4 pin of the slice's SRAMs,
  which have no layout. Sign-off draws LEF pins only for the black boxes placed at the level that it checks,
  so at the top each pad stands alone; the slice's own run draws the pins and passes (slice-signoff-10). This
  is a tool limit, the same in every top run since top-signoff-2, and ``scripts/drc_memory_pins.py`` finds
  5,727 of 5,727 markers on such a pin in the release run.

Closed in this release, each with its run: the pass-through legs (worst 0.2814 ns at SS, top-signoff-11),
the slice's bank select net (0.2857 ns worst pin, slice-signoff-10; *Compact outline: closure decisions*), the
top's hold (+4.9 ps at FF), flat timing (flat-timing-12), and the top's clock slew (36.4 ps at TT; the
closure's last round found no register of a register leaf more than 40 um from its buffer). The scan shift simulation through
all 21 chains, the four-state reset check and the DRC markers on SRAM pins pass on the final databases, and the
gate-level BIST over all 24 SRAMs from AXI4-Lite, with its failing-compare case, passes in sign-off's gatesim
check at both levels.

Weaknesses
----------

- The compact outline's clock slew target, 5 ps under the 60 ps limit at every corner, holds for every register
  clock pin across the hierarchy (46.9 ps at SS, 36.4 ps at TT, 31.6 ps at FF) and for the top's own macro clock
  pins, the four slices' and the six top SRAMs', at 37.6 ps at most over both corners (top-macro-clocks-1), but
  not for the slice SRAMs' clock pins, which flat timing reads at 99.3 ps at SS and 86.5 ps at FF
  (flat-timing-12). Sign-off's clock slew check leaves macro pins out, and the SRAMs' timing views are typical
  only; a BUFx8 drives each of them, against a BUFx2 and 172.9 ps in release 1.0.
- Hold at FF has 4.9 ps to spare at the top and 5.2 ps in the slice, at the closure's 5 ps repair margin.
- Sign-off's mutants check passes at both levels (slice 90% of all and 95% of control mutants, top 90% and
  85%), and names its survivors: in the slice a BIST write select, a March element and direction, and one psum
  valid bit; in the top the accumulator's tap-0 read, the load distributor's ring-full bit 5, the CSR's
  ``bist_ended`` condition, a slice's March address, and the accumulator's ``result_valid`` condition. The bench
  is locked from this release on, so they stay without a better test.
- The slice's equivalence check rests 39 of 9,415 compare points on 20,000 random cycles rather than a proof.
- The release repeats exactly only at 12 threads, which the Makefile pins. The release run shared the machine
  with a 3-thread test of the closure stage for its first 1 h 45 min and with the slice's ``--release`` run
  later, which changes its time but not its databases.

Release 1.0
===========

Release 1.0 is the design and flow of commit ``abf3f75``. One ``make signoff`` ran from a clean checkout of
that commit, uninterrupted, and built both levels from the RTL to their final databases, signed each off, ran
the project's own checks and wrote the hand-off (*Full sign-off from a clean checkout*, section Release run).
The slice is signed off. The top's sign-off ends ``SIGNOFF OPEN`` on two items: the slew of 7 pass-through
input legs at SS, which three different attempts could not clear, and a DRC row that the sign-off tool can't
judge at the top. The release is made with these two misses, as the closure work allows for misses that three
attempts could not clear, each listed below and in ``signoff/pending``.

Later commits add the records of this run, the documents and one analysis script
(``scripts/leg_drivers.tcl``). Of what the flow and sign-off read they change only the runs table, from which
the hand-off's manifest takes its run names, and the reasons in ``signoff/pending``.

Commit and runs
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - ``abf3f75``; ``make signoff`` in a fresh clone, 17:37 to 20:29 UTC on 2026-12-25, 12 threads
   * - slice final database
     - slice-final-7
   * - top final database
     - top-final-11 (byte for byte the database of top-final-10 of the run before)
   * - slice sign-off
     - slice-signoff-7, and the same database under ``--release`` (slice-release-2)
   * - top sign-off
     - top-signoff-9, and the same database under ``--release`` (top-release-3)
   * - flat timing
     - flat-timing-9
   * - hand-off
     - ``build/handoff/manifest.csv`` names slice-final-7, top-final-11 or top-signoff-9 and the commit of
       every file; written again from a working copy of ``1cb173f`` (the runs table with this run's rows) on
       the run's ``build/``, ``handoff_manifest: PASS``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - command
     - verdict
   * - ``dcn_slice``
     - ``signoff run signoff/dcn_slice.toml``, run slice-signoff-7 (in the clone, so without the lock check)
     - ``SIGNOFF PASS dcn_slice: 27 passed``
   * - ``dcn_slice``
     - ``signoff run signoff/dcn_slice.toml --release``, run slice-release-2, from the working copy
     - ``SIGNOFF PASS dcn_slice: 29 passed`` (lock and record pass)
   * - ``dcn_top``
     - ``signoff run signoff/dcn_top.toml``, run top-signoff-9 (in the clone)
     - ``SIGNOFF OPEN dcn_top (not signed off): 26 passed; open: drc, electrical``
   * - ``dcn_top``
     - ``signoff run signoff/dcn_top.toml --release``, run top-release-3, from the working copy
     - ``SIGNOFF FAIL dcn_top (not signed off): 28 passed; failed: drc, electrical`` (the two open items; lock
       and record pass)

The top's open items fail the release bars, so its ``--release`` run fails by design.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - slice, slice-signoff-7
     - top, top-signoff-9
   * - setup, func, SS
     - 0 ps or more at 1.0 GHz
     - +23.9 ps
     - +10.4 ps
   * - hold, func
     - 0 ps or more
     - +11.1 ps at SS, +2.3 ps at FF
     - +10.1 ps at SS, +4.1 ps at FF
   * - flat timing across the hierarchy, func (flat-timing-9)
     - 0 ps or more
     - setup +10.4 ps at SS, hold +10.1 ps at SS and +4.1 ps at FF
     -
   * - static IR drop at virus power
     - 0.5% slice, 1.9% top
     - 0.165% VDD, 0.112% VSS
     - 1.116% VDD, 1.111% VSS
   * - power at the virus load, TT
     -
     - 41.95 mW
     - 196.1 mW with four slices
   * - clock slew
     - 60 ps
     - 44.0 ps
     - 58.9 ps
   * - slew
     - 0.32 ns
     - clean
     - 7 input legs over at SS, worst 0.340 ns
   * - DRC, LVS
     - clean
     - clean
     - 6,472 DRC markers inside the slices (tool limit); LVS clean
   * - scan shift and four-state reset on the final netlists; BIST in sign-off's gatesim
     - pass
     - pass (slice-final-7, slice-signoff-7)
     - pass (top-final-11, top-signoff-9)

Open items
----------

These are the rows of ``signoff/pending``:

- Slew: 7 pass-through input legs over the 0.32 ns limit at SS, none at TT or FF, worst ``input123/A`` at
  0.340 ns. A leg is 155 um of wire through a channel without rows, driven by the BUFx2 that the constraints
  give every input, on two tracks of every three of M4 and M6. Three attempts took the legs from 97 pins and
  0.494 ns (*Pass-through legs on M4 and M6*). With a BUFx3 at the west neighbour every leg would be under
  the limit, at 0.294 ns or less (``scripts/leg_drivers.tcl`` on top-signoff-9); the constraints keep the
  BUFx2 that the specification states.
- DRC: 6,472 M4.W.3 markers, every one on a slice's via pad over an M4 pin of the slice's SRAMs. The
  sign-off draws LEF pins only for black boxes at the level that it checks, so at the top each pad stands
  alone; the slice's own run draws the pins and passes. This is a tool limit, tried again in runs
  top-drc-retry-1 and top-signoff-9 with the same result, and ``scripts/drc_memory_pins.py`` finds every
  marker on such a pin.
- Flat timing (run flat-timing-9, ``scripts/flat_timing.tcl``): the same 7 legs over the slew limit at SS, and
  nothing else. Its hold miss of the candidate before came from the port budgets' reference, which now is the
  top's as in sign-off (*Flat timing's port reference*).

The scan shift simulation and the four-state reset check pass on the final netlists of both levels, and the
gate-level BIST run, with its failing-compare case, passes in sign-off's gatesim check at both levels.

Weaknesses
----------

- The slice's hold at FF has 2.3 ps to spare, and the top's clock slew 1.1 ps (58.9 against 60 ps); two of the
  top's registers stand 59 and 63 um from their leaf buffer with no leaf of their root within reach.
- The release repeats exactly only at 12 threads, which the Makefile pins; another count gives other
  databases, which have not been signed off.
- The top's timing views' clock tree paths are rewritten from OpenSTA's latency report because its model
  writer drops the slices' insertion; the rewrite was checked against the writer's own values where those are
  right, not against another tool.

Estimates
---------

Power, IR drop and the SRAMs' timing rest on typical-only SRAM views and the specification's power
estimates, so they are estimates (*IR drop analysis*, Estimates).
