Release 1.2: one abort per engine reset, the virus's pass-through
=================================================================

Release 1.2 changes the CSR block's reset tracking and the testbench's power virus, keys the top's DRC
pending row to its one rule, and lays the top out again: ``make signoff`` from a clean clone of ``24f1c3e``,
with the top resumed at ``e2928f2`` after its ECO routes stopped (*Release run*, below). The slice's netlist and
layout are release 1.1's. This record gives each cause, its fix and the figures before and after.

ABORTED set twice by one engine reset
-------------------------------------

The bench's ``test=resets`` clears ABORTED at the ``axil_clk`` edge after the one that set it, for a job with
the engine reset asserted at an even and at an odd ``core_clk`` edge, and for the BIST at an odd edge. On
release 1.1's RTL the job case at the odd edge fails (run bench-abort-1, ``signoff run --only design,bench`` on
``5dfb30b`` with the new bench):

.. code-block:: text

   BENCH FAIL: [3919000 ns, core edge 3918] ABORTED cleared after it was set by an engine reset of the job at
   core edge parity 1: STATUS reads 00000040, expected 00000000 under mask 00000073

``abort_seen`` is the level ``engine_reset & (busy | bist_running)``, and ``busy`` holds ``job_seen``, which
sampled ``job_busy`` at every ``axil_clk`` edge. With the reset asserted at an odd edge, the job control
clears ``job_busy`` one ``core_clk`` cycle after the ``axil_clk`` edge that first sees the reset, so
``job_seen`` stayed high for one more edge and set ABORTED again over the W1C. ``job_seen`` and ``bist_seen``
now sample the busy levels only while the engine is out of reset. BUSY and BIST_BUSY then fall at the edge
that sets ABORTED at either phase. DONE and BIST_DONE cannot repeat: ``job_ended`` and ``bist_ended`` need
the seen level, which falls at the edge that sets them. The top bench then passes 10 of 10 items, and the bench,
coverage and mutants of both levels pass (bench-abort-2).

The top's ECO routes and the clock nets' spacing rule
-----------------------------------------------------

The release run's top (top-final-15) routed with no marker, and the route repair stage passed the database on
unchanged. Its hold stage then put in 38 hold buffers (worst -14.7 ps at ``u_passthrough/west_data[80]``) and
could not route clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 180.
   Hold repair: 180 router markers left

so the stage gave up and passed the routed database on unrepaired, as it is written to do. The channel stage
stopped with 179, and with it the run:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M6     V6
   Metal Spacing       56    119      1      0      1      0
   Channel legs: 179 router markers left

178 of the hold stage's 180 markers are metal spacing on M1 and M2 between a rail and the pin via of a clock
net that has the tree's double-spacing rule (``clknet_0_*`` behind the clock gates, ``delaynet_*_core_clk``,
``axil_clk``), next to BUFx16f clock buffers all over the spine. They are not new wires: an ECO session that
changes nothing, on the same route database (run top-eco-probe-1), read 176 markers after its first round,
and the same session with the rule taken off the 79 nets that carry it (top-eco-probe-2) read none through 80%
of its first round, where it was stopped. The route stage, which put those vias in, checks them with no marker.
With the rule cleared, the hold stage on the same database routed its 38 buffers to 0 markers in four rounds
(66, 4, 5, 0). Release 1.1's ECO stages routed clean with the
same scripts, so whether a via lands there depends on the placement.

The top's compact settings now set ``ECO_CLEAR_CLOCK_RULES``, and the hold, channel and closure stages clear
the rule after taking the fill out (``clear_clock_rules`` in ``flow/scripts/open.tcl``). The nets keep the
wires that the route stage gave them with the rule; only the check and any wire routed again use the default
spacing, which the kit's rule deck checks in sign-off's DRC. The slice and release 1.0's outline do not set
it.

The power virus's pass-through
------------------------------

The testbench gave ``pt_in_data`` a new random word and ``pt_in_valid`` a random bit at every edge, the virus
window included, so each bit of the bus changed in about half the cycles. It now inverts every bit at every
``core_clk`` edge from just before the workload's START to its last result (1,072 to 7,200 ns) and keeps random
traffic elsewhere. The slice has no part of the bus, and its figures are unchanged. At the top the bus's two
stages, their port buffers and the legs now switch at the virus's rate, and the worst drop of each net moved
from a slice's supply pins to the east port buffers of the second stage, in the bump cell at (150 to 200, 100
to 150) um that also holds the stages.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, random bus (top-signoff-11)
     - release 1.2, toggled bus (top-signoff-12)
   * - top power with the slices at the virus load
     - 194.87 mW
     - 197.88 mW
   * - current per rail
     - 278.4 mA
     - 282.7 mA
   * - worst drop VDD, VSS (share 1.9%)
     - 0.955% at ``u_slice2``, 0.953% at ``u_slice1``
     - 1.004% at ``output1130``, 0.956% at ``output1008``

The two layouts differ in placement as well as load, so the table is not a controlled comparison. The drop
stays inside the top's share and the grid was not changed.

The DRC pending row
-------------------

The row was keyed ``dcn_top:drc`` and so covered every rule of the check, and ``scripts/drc_memory_pins.py``
kept only the M4.W.3 lines of the violations file. The row is now keyed ``dcn_top:drc:rule/M4.W.3``. The script
was first made to fail on any other line, which failed top-signoff-12: the file also holds 296,848 markers in 18
rules that stock blocks break and that sign-off does not judge (V7.M8.AUX.2 105,154, V2.M3.AUX.2 74,750 and
16 more). It now reads the judged rules from the drc items of the run's ``report.json`` and fails on any marker
or item of a judged rule other than M4.W.3, and on a report without drc items:

.. code-block:: text

   296848 markers in 18 rules that sign-off does not judge: GATE.ACTIVE.S.4 37, GATE.S.1 11, ...
   5389 of 5389 M4.W.3 markers lie on a memory pin (tolerance 3 nm), 0 do not
   DRC MEMORY PINS PASS

and with a ``rule/M2.S.1`` item and marker added to copies of the two files:

.. code-block:: text

   DRC MEMORY PINS FAIL: sign-off judges rules other than M4.W.3 broken: M2.S.1; 1 of their markers in ...

Skew between the clock pins
---------------------------

Flat timing now reports the worst setup and hold slack of the paths between ``core_clk`` and ``axil_clk`` in
each mode and corner (flat-timing-13, on the final databases):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - axil_clk to core_clk, setup / hold (ps)
     - core_clk to axil_clk, setup / hold (ps)
     - axil_clk later / earlier than core_clk, at most (ps)
   * - func, SS
     - 10.6 / 194.8
     - 508.4 / 24.6
     - 10.6 / 194.8
   * - func, FF
     - 291.1 / 66.6
     - 690.5 / 37.1
     - 37.1 / 66.6
   * - shift, SS
     - 6549.7 / 194.8
     - 6682.9 / 37.0
     - 37.0 / 194.8
   * - shift, FF
     - 6761.1 / 68.3
     - 6766.0 / 37.1
     - 37.1 / 68.3

The setup path is ``u_csr/start_pulse`` to ``s_tile_tready``, and the hold paths are ``u_csr/strips_m1`` to
``u_job_control/job_strips_m1`` and ``u_job_control/issue_count`` to ``u_csr/issue_cycles`` at FF, and the scan
input ``scan_in[16]`` to ``u_csr/bist_fail`` at SS in func mode. Every slack already carries the constraints'
uncertainty. On the placed databases of the same run (estimates, ideal clocks) the figures were 73.1 / 49.5 ps
at SS, so they must be read on the final database.

Release run
-----------

``make signoff`` ran in a fresh clone of ``24f1c3e`` from 17:36 UTC at 12 threads. The slice was built, signed
off (slice-signoff-11, SIGNOFF PASS, 27 passed) and its own checks passed. The top stopped in its channel stage
at 20:58 (top-final-15, above). The clone was pulled to ``e2928f2``, which changes only the top's ECO routes,
and the top resumed from its route-repair database at 21:10 with the remaining steps of ``make signoff`` run
in order (``top-final``, ``top-views``, the top's sign-off, the hand-off and the own checks): top-final-16,
top-signoff-12 (SIGNOFF OPEN, 27 passed, open only the M4.W.3 tool row) and flat-timing-13 (PASS), done at
22:19. ``drc_memory_pins.py`` of ``e2928f2`` failed there on the unjudged rules; ``f66d005``'s passes on the
same files. This is therefore not one uninterrupted ``make signoff`` at one commit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (slice-signoff-10, top-signoff-11)
     - release 1.2 (slice-signoff-11, top-signoff-12)
   * - setup at SS, slice / top
     - +17.6 / +15.0 ps
     - +17.6 / +10.6 ps
   * - hold at FF, slice / top
     - +5.2 / +4.9 ps
     - +5.2 / +5.5 ps
   * - worst slew at SS, slice / top
     - 0.2857 / 0.2814 ns
     - 0.2857 / 0.2812 ns (``input24/A``)
   * - clock slew at TT, slice / top
     - 32.2 / 36.4 ps
     - 32.2 / 40.8 ps
   * - register clock pins across the hierarchy, SS / FF (flat timing)
     - 46.9 / 31.6 ps
     - 51.9 / 35.8 ps
   * - top cells, synthesized / placed
     - 10,672 / 18,757
     - 10,636 / 18,916
   * - M4.W.3 markers at the top (tool row)
     - 5,727
     - 5,389

The worst register clock pin is ``u_bist_ctrl/u_march_acc1/check_value``, which the closure left 40.5 um from its
buffer with no leaf of ``core_clk`` within reach. The slice's figures equal release 1.1's, as its inputs do.
