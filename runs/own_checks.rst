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

Slice figures
-------------

``scripts/level_figures.tcl`` on the final database of run slice-final-1 (SS, clock wires estimated from
placement)::

   PASS SLVT: 10516 of 38480 standard cells, 27.3% (limit 32%), LVT 7024, RVT 20940
   Clocks: 635 tree buffers, parasitics estimated from placement
   Clock core_clk at 2938 registers: insertion 173.7 to 242.6 ps, mean 215.7 ps, skew 68.9 ps
   Clock core_clk at 5 macros: insertion 168.8 to 187.2 ps, mean 179.8 ps, skew 18.4 ps
   LEVEL FIGURES PASS

The clock-pin slew script that the requirements ask for where the SDC limits clock-path slew has nothing to
measure: neither level's SDC sets ``set_max_transition -clock_path``. Sign-off's own clocks check reads the
slew at every clock pin (34.4 ps at most at TT in run slice-signoff-1, against 60 ps).
