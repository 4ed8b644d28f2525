Own checks on the final databases
=================================

The project's own scripts cover what the sign-off command doesn't measure. ``make signoff`` runs each of
them after the level's sign-off run, and fails at the end if any of them failed. This record gives what each
was run on and what it printed, and how each was seen to fail on a bad input.

Seen to fail
------------

============================  =========================================================  ==============================
script                        bad input                                                  result
============================  =========================================================  ==============================
``scripts/ir_hotspots.py``    the slice's sign-off run slice-signoff-1, whose ir check   ``IR HOTSPOTS FAIL: ... has no
                              did not run                                                ir_drop_mv and ir_drop_pct
                                                                                         figures``
``scripts/level_figures.tcl``  ``LEVEL=dcn_top`` on the slice's final database            ``LEVEL FIGURES FAIL: dcn_top
                                                                                         holds 0 slices, not 4``
``tests/xcheck``              a slice netlist with one BIST reset cut                    ``XCHECK FAIL``
                                                                                         (``runs/reset_xcheck.rst``)
``tests/scan_shift``          a scan input cut 300 flops before ``scan_out[2]``           ``SCAN FAIL``
                                                                                         (``runs/scan_shift.rst``)
============================  =========================================================  ==============================

Runs on the final databases
---------------------------

====================================  ==============================================  ===============================
check                                 databases                                       result
====================================  ==============================================  ===============================
scan shift, slice                     slice-final-2                                   SCAN PASS, 4 chains of 734 to 735
scan shift, top                       top-final-2 with slice-final-2                  SCAN PASS, 14,327 of 14,327
                                                                                      flops on 20 chains
four-state reset, netlists            sign-off's netlists of both runs                XCHECK PASS, 73 edges, 0 unknown
flat timing                           sign-off's netlists and extraction of both      FAIL, -68.0 ps setup and
                                                                                      -64.4 ps hold at SS in func
IR hot spots, slice                   slice-signoff-2                                 FAIL, VSS 2.50%
IR hot spots, top                     top-signoff-1                                   FAIL, VDD 5.15%, VSS 5.26%
level figures, slice and top          slice-final-2, top-final-2                      PASS
====================================  ==============================================  ===============================

The four-state check first ran on the flow's own final netlists and stopped at elaboration, with no model
for the fill, decap and tap cells that the final stage had left in them. The final stage now leaves them out;
the check then ran on the netlists that sign-off writes from the same databases, which hold no such cells.
The top's own chains stay uneven (142 to 811 flops), since each runs in one clock domain.

Level figures
-------------

``scripts/level_figures.tcl`` on the final database of the top (run top-final-2, SS, clock wires estimated
from placement)::

   PASS SLVT: 2157 of 15555 standard cells, 13.9% (limit 32%), LVT 5637, RVT 7761
   PASS channel u_slice2-u_slice0: 11.26 um wide (limit 12 um), 131.78 to 143.04 um in y, 0 standard cells inside
   PASS channel u_slice3-u_slice1: 11.26 um wide (limit 12 um), 131.78 to 143.04 um in y, 0 standard cells inside
   Clock core_clk at 2435 registers: insertion 425.5 to 506.4 ps, mean 476.0 ps, skew 81.0 ps
   Clock core_clk at 8 macros: insertion 110.4 to 478.8 ps, mean 305.0 ps, skew 368.3 ps
   Clock axil_clk at 144 registers: insertion 562.1 to 572.5 ps, mean 565.1 ps, skew 10.5 ps
   LEVEL FIGURES PASS

The macros' spread at the top counts the slices at their clock pins; each slice adds its own insertion
inside.

On the final database of run slice-final-1 (SS, clock wires estimated from placement)::

   PASS SLVT: 10516 of 38480 standard cells, 27.3% (limit 32%), LVT 7024, RVT 20940
   Clocks: 635 tree buffers, parasitics estimated from placement
   Clock core_clk at 2938 registers: insertion 173.7 to 242.6 ps, mean 215.7 ps, skew 68.9 ps
   Clock core_clk at 5 macros: insertion 168.8 to 187.2 ps, mean 179.8 ps, skew 18.4 ps
   LEVEL FIGURES PASS

The clock-pin slew script that the requirements ask for where the SDC limits clock-path slew has nothing to
measure: neither level's SDC sets ``set_max_transition -clock_path``. Sign-off's own clocks check reads the
slew at every clock pin (34.4 ps at most at TT in run slice-signoff-1, against 60 ps).

Closure runs
------------

The same scripts on the rebuilt levels (slice-final-4 and top-final-3, sign-off runs slice-signoff-4 and
top-signoff-2):

====================================  ==============================================  ===============================
check                                 databases                                       result
====================================  ==============================================  ===============================
scan shift, slice                     slice-final-4                                   SCAN PASS, 4 chains of 734 to 735
scan shift, top                       top-final-3 with slice-final-4                  SCAN PASS, 14,327 of 14,327 on 21
                                                                                      chains; own chains 142, 609, 608,
                                                                                      608, 608
four-state reset, netlists            sign-off's netlists of both runs                XCHECK PASS, 73 edges, 0 unknown
flat timing                           sign-off's netlists and extraction of both      FAIL, setup +4.3 ps, hold -33.1 ps
                                                                                      at SS on the top's crossing paths
IR hot spots, slice                   slice-signoff-4                                 PASS, VDD 0.20%, VSS 0.21%
IR hot spots, top                     top-signoff-2                                   PASS, VDD 1.04%, VSS 1.03%
level figures, slice                  slice-final-4                                   PASS, SLVT 27.3%
level figures, top                    top-final-3                                     PASS, SLVT 13.7%, channels 11.26 um,
                                                                                      no cell inside
DRC markers on slice SRAM pins        top-signoff-2                                   PASS, 7,229 of 7,229
====================================  ==============================================  ===============================

At the top, core_clk reaches its 2,435 registers at 432 to 524 ps (mean 489.6 ps) on the placement
estimate, and the slices' clock pins at about 148 ps, which with the slice's 340 ps of latency lands them
at the registers' mean. The BIST, including the case with failing compares forced through ``BIST_MASK``,
passes in sign-off's gate-level bench (``test=bist``) on the final netlists of both runs.


After the closure stage
-----------------------

The same scripts on slice-final-4 and top-final-8 (sign-off runs slice-signoff-4 and top-signoff-7), with
flat timing now also counting the pins over their transition limit:

====================================  ==============================================  ===============================
check                                 databases                                       result
====================================  ==============================================  ===============================
scan shift, top                       top-final-8 with slice-final-4                  SCAN PASS, 14,327 of 14,327
four-state reset, netlists            the final netlists                              XCHECK PASS
flat timing (flat-timing-5)           sign-off's netlists and extraction of both      FAIL on slew only: 11 input legs
                                                                                      at SS; setup +4.3 ps, hold
                                                                                      +5.8 ps at SS, +3.8 ps at FF
IR hot spots, top                     top-signoff-7                                   PASS, VDD 1.038%, VSS 1.034%
level figures, top                    top-final-8                                     PASS, SLVT 13.0%, channels 11.26 um,
                                                                                      no cell inside
DRC markers on slice SRAM pins        top-signoff-7                                   PASS, 7,229 of 7,229
====================================  ==============================================  ===============================

The slice's checks were not run again, since slice-final-4 did not change. The pin count of flat timing
failed on the layout of top-signoff-5 (106 pins over at SS, 7 at FF; *Closure of the top on its routed
database*). core_clk reaches the top's 2,435 registers at 450.5 to 523.9 ps on the placement estimate
(mean 489.4 ps), and axil_clk its 144 at 635.7 to 645.6 ps. The gate-level bench, BIST with its failing
compares included, passes in sign-off's gatesim check of top-signoff-7.
