First full sign-off of the top
==============================

Run top-signoff-1 is ``signoff run signoff/dcn_top.toml -j 8 --record`` on the top's final database
(commit 803b8c6). The top was taken from its clock tree with the fixed chain reorder (run top-cts-2), its
tree balanced to the slice views of run slice-final-1, routed to 2 markers (run top-route-5), and finished
without route repair (run top-eco-2). The slices in it are those of run slice-final-2. The run took 24
minutes, 10 of them in the DRC deck::

   SIGNOFF FAIL dcn_top (not signed off): 6 passed; failed: gatesim, equiv, rtl, placement, grid, routing,
   antenna, power, corners, parasitics, clocks, sdc, constrained, exceptions, goals, record; open: structure,
   crossings, macros, ir, drc, lvs, slack, electrical, levels

Every check in the failed list failed only on a pending row that nothing failed under, so each passed, and
its row is gone: the gate-level bench on the final netlists, equivalence to synthesis and to the RTL,
placement, the grid's connections, routing (the router's two port markers are held to the clock rule, which
sign-off doesn't apply), clocks, SDC, constraints and exceptions.

Misses
------

==========  ===============================================================================================
check       figure
==========  ===============================================================================================
ir          VDD 5.15%, VSS 5.26% against 1.9%; worst at the slices' supply pins, then the accumulator SRAMs
            at 2.0 to 3.8%
slack       pass-through output setup -12.7 ps at SS on 3 of 332 endpoints; hold -13.4 ps at SS on
            ``u_csr/issue_cycles[9]`` (6 endpoints) and -7.2 ps at FF from ``scan_in[17]``
electrical  101 pins over the 0.32 ns slew limit at SS, worst ``input114/A`` at 0.456 ns
drc         36,544 M4.W.3, 3,022 M4.S.1 and 104 M4.AUX.3 markers near the north edge, x = 188 to 197 um
lvs         2 shorts on M4: VDD to ``net467`` at (151.812, 137.400), VSS to ``bist_mask[12]`` at (188.340, 1.050)
structure   36 constant outputs and 47 unread inputs not yet listed with their reasons
crossings   18 crossings without an entry: both reset synchronizers and the scan inputs into the slices
macros      the slice's LEF differs in pin VDD from the one the top was placed with
levels      the slice's own run does not pass
==========  ===============================================================================================

The top's power under the virus load is 182.0 mW, of which the four slices take 154.6 mW at the 38.65 mW
of their own run.

IR hot spots
------------

``scripts/ir_hotspots.py`` on the run::

   VDD: 10 worst hot spots, at least 5 um apart
     rank      x um      y um   drop mV   drop %  bump cell  instance
        1     75.40     66.18    36.055    5.151     1,1     u_slice2
        2     75.40    208.65    30.846    4.407     1,4     u_slice0
        3    299.58     66.18    30.403    4.343     5,1     u_slice3
        4    218.03     25.15    26.759    3.823     4,0     u_acc1/u_ram
   VSS: 10 worst hot spots, at least 5 um apart
        1    299.59    208.26    36.821    5.260     5,4     u_slice1
        2    299.59     66.56    31.143    4.449     5,1     u_slice3
        5    218.03     74.78    15.216    2.174     4,1     u_acc0/u_ram

The slices' points lie on their supply pins, where the top's mesh feeds each slice, so the top's grid
does not bring the slices' 38.65 mW each down to their M6 pins within its share. The accumulator SRAMs in
the spine's south half come next.

Flat timing
-----------

``scripts/flat_timing.tcl`` in sta, on sign-off's netlists and extraction of both levels, each slice
copy with its own parasitics::

   FAIL func   SS   setup WNS    -68.0 ps TNS     -581.7 ps   hold WNS    -64.4 ps TNS    -2149.9 ps
   FAIL func   FF   setup WNS    131.8 ps TNS        0.0 ps   hold WNS    -37.0 ps TNS    -2444.3 ps
   FAIL shift  SS   setup WNS    960.4 ps TNS        0.0 ps   hold WNS    -38.6 ps TNS     -442.4 ps
   FAIL shift  FF   setup WNS    980.2 ps TNS        0.0 ps   hold WNS    -20.5 ps TNS     -188.1 ps

Flat timing is worse than either level alone, as expected where the top's tree was balanced to views of an
earlier slice route than the one it holds. The top's tree is to be built again from the views of the slice
that it places.
