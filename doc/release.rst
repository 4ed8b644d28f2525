Release 1.0
===========

Release 1.0 is not made yet. It needs one ``make signoff`` from a clean checkout that passes at both
levels, or misses that three different attempts could not clear. That run has now been made (*Full sign-off
from a clean checkout*, second run): the slice is signed off, and the top's sign-off ends ``SIGNOFF OPEN`` on
the slew of 7 pass-through input legs at SS, which three attempts could not clear, and the DRC tool row. The
project's flat timing fails on the same legs and on a hold miss of -1.1 ps at FF on one input leg, whose port
budget it takes from a register inside a slice; that miss has had no attempt, so the release waits for it.
This record gives the candidate, so that integration can start from its hand-off (*Integration notes*).

Commit and runs
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - none yet; the candidate's flow ran at 4cd76f2, with the top's closure stage and later at 4017bca
   * - slice final database
     - slice-final-6 (commit 4cd76f2)
   * - top final database
     - top-final-10 (4cd76f2 to the channel stage, 4017bca from the closure stage)
   * - slice sign-off
     - slice-signoff-6, and the same database under ``--release`` (slice-release-1)
   * - top sign-off
     - top-signoff-8
   * - hand-off
     - ``build/handoff/manifest.csv`` names the run and commit of every file

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - command
     - verdict
   * - ``dcn_slice``
     - ``signoff run signoff/dcn_slice.toml``, run slice-signoff-6 (outside the working copy, so without the lock check)
     - ``SIGNOFF PASS dcn_slice: 27 passed``
   * - ``dcn_slice``
     - ``signoff run signoff/dcn_slice.toml --release``
     - ``SIGNOFF PASS dcn_slice: 29 passed``
   * - ``dcn_top``
     - ``signoff run signoff/dcn_top.toml``, run top-signoff-8 (outside the working copy)
     - ``SIGNOFF OPEN dcn_top (not signed off): 26 passed; open: drc, electrical``
   * - ``dcn_top``
     - ``signoff run signoff/dcn_top.toml --release``, run top-release-2 on top-final-10, from the working copy
     - ``SIGNOFF FAIL dcn_top (not signed off): 28 passed; failed: drc, electrical`` (the two open items; lock and record pass)

The top's open items fail the release bars, so its ``--release`` run fails by design.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - slice, slice-signoff-6
     - top, top-signoff-8
   * - setup, func, SS
     - 0 ps or more at 1.0 GHz
     - +23.9 ps
     - +10.4 ps
   * - hold, func
     - 0 ps or more
     - +11.1 ps at SS, +2.3 ps at FF
     - +10.1 ps at SS, +4.1 ps at FF
   * - flat timing across the hierarchy, func (flat-timing-6)
     - 0 ps or more
     - setup +12.3 ps at SS, hold +10.1 ps at SS and -1.1 ps at FF (one input leg, see below)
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
   * - DRC, LVS
     - clean
     - clean
     - 6,472 DRC markers inside the slices (tool limit); LVS clean
   * - scan shift and four-state reset on the final netlists; BIST in sign-off's gatesim
     - pass
     - pass (slice-final-6, slice-signoff-6)
     - pass (top-final-10, top-signoff-8)

Open items
----------

These are the rows of ``signoff/pending`` for the candidate:

- Slew: 7 pass-through input legs over the 0.32 ns limit at SS, none at TT or FF, worst ``input123/A`` at
  0.340 ns (11 in top-signoff-7). A leg is 155 um of wire through a channel without rows, driven by the
  BUFx2 that the constraints give every input, on two tracks of every three of M4 and M6. Three attempts took
  the legs from 97 pins and 0.494 ns (*Pass-through legs on M4 and M6*).
- DRC: 6,472 M4.W.3 markers, every one on a slice's via pad over an M4 pin of the slice's SRAMs. The
  sign-off draws LEF pins only for black boxes at the level that it checks, so at the top each pad stands
  alone. The slice's own run draws the pins and passes. This is a tool limit, retried in top-signoff-6,
  top-signoff-7 and top-signoff-8 with the same result, and ``scripts/drc_memory_pins.py`` confirms that every
  marker lies on such a pin.
- Flat timing (run flat-timing-6, ``scripts/flat_timing.tcl``): the same 7 legs over the slew limit at SS,
  and hold -1.1 ps at FF from ``pt_in_data[181]`` to ``u_passthrough/west_data[181]``. Flat timing takes
  that leg's budget from a register inside ``u_slice0``, 29 ps before the mean over the top's registers that
  the specification and sign-off use (*Full sign-off from a clean checkout*). No attempt has been made on it.

The scan shift simulation and the four-state reset check pass on the final netlists of both levels, and the
gate-level BIST run, with its failing-compare case, passes in sign-off's gatesim check (run record *Own
checks on the final databases*).

Estimates
---------

Power, IR drop and the SRAMs' timing rest on typical-only SRAM views and the specification's power
estimates, so they are estimates (*IR drop analysis*, Estimates).
