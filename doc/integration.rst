Integration notes
=================

This document is for you if you place ``dcn_top`` in the NPU. It lists the views that the block hands
off, what the block expects from the chip around it, and what is not yet signed off.

Hand-off views
--------------

``make signoff`` builds every view from a clean checkout into ``build/handoff/``. None of them is committed.
The first set came from the routed layouts of runs slice-final-2 and top-final-2, which do not pass
sign-off, so take them as a first form for floorplanning and early timing only.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``dcn_top.gds``
     - the top with the four slices merged
   * - abstract
     - ``dcn_top.lef``
     - pins on M4 to M7, obstructions up to M7, supply pins on M9
   * - timing
     - ``dcn_top_slow.lib``, ``dcn_top_typical.lib``, ``dcn_top_fast.lib``
     - SS, TT and FF, each written in a session of its own, from constraints without port drivers
   * - netlist
     - ``dcn_top.v``
     - the routed netlist with the slices as blocks; fill, decap and tap cells are left out from the next
       run on, while the first set still holds them
   * - parasitics
     - ``dcn_top.spef``
     - extracted from the routed top with the kit's one set of rules, which serves every corner
   * - constraints
     - ``dcn_top.func.sdc``, ``dcn_top.shift.sdc``, ``dcn_top.ports.sdc``
     - the block's own constraints by mode, and the port budgets
   * - bumps
     - ``bump_map.csv``, ``power_sources.toml``
     - every VDD and VSS bump position and pad, generated from the outline, and the IR feed points on M9

Clocks
------

Drive ``axil_clk`` from ``core_clk``'s source, divided by two, with rising edges aligned. The block times
paths between the two clocks as synchronous and has no synchronizer between them, so a skew between the
two clock pins of more than a few tens of picoseconds eats into those paths. In shift mode both clocks run
at 100 MHz in phase.

Resets
------

``core_rst_n`` and ``axil_rst_n`` may be asserted and released at any time, since each is synchronized
inside. Hold each low for its minimum length with both clocks running (*Interface*, Resets). Reset the
AXI4-Lite master together with ``axil_rst_n``, because a transfer in progress is dropped.

Power
-----

The block's supply pins are its M9 straps. Place the VDD and VSS bumps on the block's bump map, which puts
VDD bumps on a 50 um grid from the die's origin and VSS bumps on the same grid offset by 25 um in x and y.
The block's static drop budget is 1.9% per rail at the top and 0.5% in a slice, at the power-virus load,
which leaves the chip's own grid and package the rest of 3% at 1.25 times that load.

Pass-through
------------

``pt_in`` enters on the west edge and ``pt_out`` leaves on the east edge at the latitude of the horizontal
channels. The bus is registered twice inside and has no reset. Each side carries a budget of 550 ps
outside the block.
