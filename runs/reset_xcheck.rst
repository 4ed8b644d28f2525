Four-state reset check on the netlists
======================================

The four-state reset check (``tests/xcheck``) runs the same Icarus testbench in two modes.
``make -C tests/xcheck`` simulates the RTL converted by yosys, as CI does. ``make -C tests/xcheck
NETLIST=final`` simulates the routed netlists, ``dcn_top`` with its four copies of ``dcn_slice``, with the
platform's ASAP7 standard-cell models and the SRAM models in ``models/``. In both modes the inputs are idle,
``scan_en``, ``scan_mode`` and ``scan_in`` are held low, and both resets are asserted together at their
minimum length of 4 cycles of their own clock. Every control output is then checked for an unknown value on
each ``core_clk`` edge from edge 25 to edge 97. ``TOP_NETLIST`` and ``SLICE_NETLIST`` select other netlists,
with relative paths taken from the repository's root.

The final netlists did not exist yet. The netlist mode was therefore run on netlists written by
``write_verilog`` from the global-route databases (``6_2_global_route.odb``) of both levels into
``build/xcheck_dev``, with fillers, decaps and taps removed as the final stage removes them.

=========  ================  ========================  ==============================
level      standard cells    macros                    RVT / LVT / SLVT cells
=========  ================  ========================  ==============================
dcn_slice  38,480            4 fakeram_256x64,         20,940 / 7,024 / 10,516
                             1 fakeram7_64x256
dcn_top    15,693            2 fakeregfile_128x64,     7,877 / 5,661 / 2,155
                             2 fakeram7_256x32
=========  ================  ========================  ==============================

Cell models
-----------

The platform ships Verilog models of the RVT cells only. The LVT and SLVT models are made at run time under
``build/bench/xcheck_final`` from the RVT files by renaming each cell, since the three threshold voltages
share every cell's function. The simulation has zero delay. The models' specify blocks are not compiled, and
iverilog reports 9 path delays of the sequential cells (``sorry: ifnone with an edge-sensitive path is not
supported``) that are left out with them. A cell without a model stops the elaboration, so a netlist that
still holds a physical-only cell fails.

Slice outputs
-------------

The first netlist runs checked the top's ports alone. A copy of the slice netlist whose BIST engine kept an
unknown state after reset then passed::

   xcheck: 73 edges checked, 0 with an unknown control output
   XCHECK PASS

All four slices drove ``bist_busy`` unknown, but the top's BIST controller holds its own busy flag low until
a BIST is started, so the unknown value could reach ``s_tile_tready`` and ``s_off_tready`` only after a
BIST start, which this check does not make. The check now also reads each slice's ``bist_busy`` port, in both modes.

Results
-------

=========================  =============================================  ========  ======
netlists                   result                                         run time  memory
=========================  =============================================  ========  ======
RTL                        73 edges checked, 0 unknown, XCHECK PASS       2 s       0.1 GB
global route, both levels  73 edges checked, 0 unknown, XCHECK PASS       26 s      2.1 GB
slice reset cut            73 edges checked, 73 unknown, XCHECK FAIL      28 s      2.1 GB
slice with a tap cell      no model for TAPCELL_ASAP7_75t_L, XCHECK FAIL  2 s       0.4 GB
=========================  =============================================  ========  ======

In the slice reset cut, the input of the inverter ``u_bist/u_march_weight/_439_``, which turns the slice's
``reset`` into the enable of the weight SRAM march's running flag (``u_bist/u_march_weight/ram_enable``),
was tied to ``1'b0`` in a copy of the slice netlist. The flag then has no reset and holds its unknown value,
and it reaches ``bist_busy`` through the slice's output register::

   xcheck: u_slice0 bist_busy is unknown from 25.0 ns, edge 25
   xcheck: u_slice1 bist_busy is unknown from 25.0 ns, edge 25
   xcheck: u_slice2 bist_busy is unknown from 25.0 ns, edge 25
   xcheck: u_slice3 bist_busy is unknown from 25.0 ns, edge 25
   xcheck: 73 edges checked, 73 with an unknown control output
   XCHECK FAIL

A second copy of the slice netlist with one ``TAPCELL_ASAP7_75t_L`` added failed in elaboration::

   xcheck: no model for cell TAPCELL_ASAP7_75t_L
   XCHECK FAIL

Without the final netlists, ``make -C tests/xcheck NETLIST=final`` stops with
``xcheck: .../build/flow/dcn_top/6_final.v is missing`` and ``XCHECK FAIL``.

Not yet run: the check on the final netlists of either level, which ``make signoff`` runs once they exist.
