Release 1.0
===========

Release 1.0 is not made yet. It needs one ``make signoff`` from a clean checkout that passes at both
levels, or misses that three different attempts could not clear. The slice is signed off. The top's last
sign-off run ends ``SIGNOFF OPEN`` on two items: the slew of 11 pass-through input legs at SS, which three
attempts could not clear and whose limits are recorded, and the DRC tool row. The project's flat timing
passes setup and hold and fails on the same 11 legs' slew. What is missing is the clean run: the
databases were built stage by stage from the committed scripts, and ``make signoff`` has not been run from
a clean checkout on them. This record gives the candidate, so that integration can start from its hand-off
(*Integration notes*).

Commit and runs
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - none yet
   * - slice final database
     - slice-final-4 (commit 4277bcd)
   * - top final database
     - top-final-8 (built from the worktree of commit 33d54e4)
   * - slice sign-off
     - slice-signoff-4, and the same database under ``--release``
   * - top sign-off
     - top-signoff-7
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
     - ``signoff run signoff/dcn_slice.toml``, run slice-signoff-4
     - ``SIGNOFF PASS dcn_slice: 28 passed``
   * - ``dcn_slice``
     - ``signoff run signoff/dcn_slice.toml --release``
     - ``SIGNOFF PASS dcn_slice: 29 passed``
   * - ``dcn_top``
     - ``signoff run signoff/dcn_top.toml``, run top-signoff-7
     - ``SIGNOFF OPEN dcn_top (not signed off): 27 passed; open: drc, electrical``
   * - ``dcn_top``
     - ``signoff run signoff/dcn_top.toml --release``, run top-release-1 on top-final-8
     - ``SIGNOFF FAIL dcn_top (not signed off): 28 passed; failed: drc, electrical`` (the two open items)

The top's open items fail the release bars, so its ``--release`` run fails by design.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - slice, slice-signoff-4
     - top, top-signoff-7
   * - setup, func, SS
     - 0 ps or more at 1.0 GHz
     - +4.3 ps
     - +14.7 ps
   * - hold, func
     - 0 ps or more
     - +3.8 ps at FF
     - +9.6 ps at SS, +4.6 ps at FF
   * - flat timing across the hierarchy, func (flat-timing-5)
     - 0 ps or more
     - setup +4.3 ps at SS, hold +5.8 ps at SS and +3.8 ps at FF
     -
   * - static IR drop at virus power
     - 0.5% slice, 1.9% top
     - 0.20% VDD, 0.21% VSS
     - 1.04% (worst rail)
   * - power at the virus load, TT
     -
     - 39.02 mW
     - 183.3 mW with four slices
   * - DRC, LVS
     - clean
     - clean
     - 7,229 DRC markers inside the slices (tool limit); LVS clean
   * - scan shift and BIST on the final netlists
     - pass
     - pass (slice-final-4, slice-signoff-4)
     - pass (top-final-8, top-signoff-7)

Open items
----------

These are the rows of ``signoff/pending`` for ``dcn_top`` for the candidate:

- Slew: 11 pass-through input legs over the 0.32 ns limit at SS, none at TT or FF, worst ``input153/A``
  (``pt_in_data[235]``) at 0.340 ns. A leg is 155 um of wire through a channel without rows, driven by the
  BUFx2 that the constraints give every input, on two tracks of every three of M4 and M6. Three attempts took
  the legs from 97 pins and 0.494 ns (*Pass-through legs on M4 and M6*). The spine's broadcast nets and the
  slices' pins are under the limit since the closure stage (*Closure of the top on its routed database*).
- DRC: 7,229 M4.W.3 markers, every one on a slice's via pad over an M4 pin of the slice's SRAMs. The
  sign-off draws LEF pins only for black boxes at the level that it checks, so at the top each pad stands
  alone. The slice's own run draws the pins and passes. This is a tool limit, retried in top-signoff-6 and
  top-signoff-7 with the same result, and ``scripts/drc_memory_pins.py`` confirms that every marker lies on
  such a pin.
- Flat timing (run flat-timing-5, ``scripts/flat_timing.tcl``): the same 11 legs over the slew limit at SS.
  Setup and hold pass in both modes at SS and FF.

The scan shift simulation and the four-state reset check pass on the final netlists of both levels, and the
gate-level BIST run, with its failing-compare case, passes in sign-off's gatesim check (run record *Own
checks on the final databases*).

Estimates
---------

Power, IR drop and the SRAMs' timing rest on typical-only SRAM views and the specification's power
estimates, so they are estimates (*IR drop analysis*, Estimates).
