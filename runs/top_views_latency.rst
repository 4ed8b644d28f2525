Clock latency in the top's timing views
=======================================

The integration notes of the last candidate said that the top's Liberty gave ``core_clk`` a clock tree path
far below the mean arrival at its registers, and that this was inferred from figures, not traced. The views
of top-final-10 show worse: at SS the minimum lay above the maximum. From the hand-off's
``dcn_top_slow.lib``::

   pin("core_clk")  min_clock_tree_path  cell_rise 480.23645  cell_fall 253.25020
                    max_clock_tree_path  cell_rise 264.00690  cell_fall 619.96948

Cause
-----

OpenSTA's timing model writer (``write_timing_model``, the class MakeTimingModel in its source) takes each
clock's tree paths from the same search as ``report_clock_latency -include_internal_latency``. That search
chooses the earliest and the latest sink by the latency with a hardened block's own insertion (its Liberty
clock tree path) added, and the writer then stores the chosen sink's delay without that insertion. Where the
chosen sink is a register, both agree. Where it is a slice's ``core_clk`` pin, the value is the arrival at
that pin, about 240 to 264 ps at SS, and the slice's own 239 to 322 ps are lost. In the same session,
without derates (the writer sets them aside too), ``report_clock_latency -include_internal_latency`` gives
for top-final-10:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - written min, max rise (ps)
     - min, max rise from report_clock_latency (ps)
     - written min, max fall (ps)
     - min, max fall from report_clock_latency (ps)
   * - ``core_clk``, SS
     - 480.2, 264.0
     - 480.2, 562.0
     - 253.3, 620.0
     - 492.4, 620.0
   * - ``core_clk``, FF
     - 150.8, 353.4
     - 289.0, 353.4
     - 157.1, 366.4
     - 297.9, 366.4
   * - ``axil_clk``, SS
     - 585.8, 644.8
     - 585.8, 644.8
     - 649.4, 706.8
     - 649.4, 706.8

Every value whose sink is a register agrees to 0.00001 ps, and only those whose sink is a slice's pin differ.

Fix
---

``flow/scripts/views.tcl`` rewrites each clock pin's four clock tree path values from
``report_clock_latency -include_internal_latency`` in the view's own session, after the derates are unset,
and ``flow/scripts/clock_tree_paths.tcl`` then stops the stage if a minimum exceeds its maximum. That check
fails on the hand-off view of top-final-10 (``core_clk min_clock_tree_path rise 480.23645 exceeds
max_clock_tree_path 264.00690``) and passes on the slice's views. On the slice, which holds no hardened
block, the rewritten values equal the written ones; on the CI slice's views from global placement (ideal
clock) too. The figures above are from test sessions of the new ``views.tcl`` on the final database and
extraction of top-final-10; the views of the next full run are written by it.
