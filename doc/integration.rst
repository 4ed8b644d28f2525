Integration notes
=================

``dcn_top`` is a hard macro of 375 x 275 um that holds four copies of the hardened slice ``dcn_slice``. You
place it in the NPU as one block, clock it from the chip's ``core_clk`` tree, feed it from the chip's VDD
and VSS bumps on its M9 straps, and run the pass-through bus from the vector unit on the west to the DMA on
the east through it. This document gives what you need for that, and states where a figure rests on an
estimate or on a run that does not yet pass sign-off.

Every figure names the run that made it (the run records and the table of runs in ``runs/``). The hand-off
of release 1.0 comes from the databases of its ``make signoff`` from a clean checkout, slice-final-7 and
top-final-11 (*Release 1.0*): the slice passes sign-off (slice-signoff-7), and the top's run top-signoff-9
ends on the open items of ``signoff/pending``. Figures that name run top-signoff-2 or top-final-3 come from an
earlier build with the same floorplan outline, bumps and power grid.

These notes describe release 1.0. The compact outline that ``make signoff`` now builds by default is 325 x 275 um,
with 42 VDD and 42 VSS bumps on the same 50 um grids and the same pin order on shorter edges. It is not released
yet (*Release 1.1 (not made)*). Its candidate run top-signoff-10 drew 194.95 mW at the virus load with 0.955% of
drop, and its pass-through input legs stay under the slew limit behind the BUFx2 that the constraints give
every input. Its hand-off can be written from that run's databases, but its views, latencies and bump currents
are not given here until the outline is released.

Hand-off views
--------------

``make`` writes each level's views from its final database, and ``make -f flow/Makefile top-handoff``
collects both levels into ``build/handoff/`` once the top's sign-off has run on its final database. None
of these files is committed. ``manifest.csv`` lists each file with its size, its SHA-256, the database or
sign-off run it came from, that run's commit and the commit of the script that wrote it. The hand-off stops
when the top's sign-off run read another database than the one handed off.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - layout
     - ``dcn_top.gds``, ``dcn_slice.gds``
     - the top with the four slices merged, and the slice alone
   * - abstract
     - ``dcn_top.lef``, ``dcn_slice.lef``
     - pins, obstructions and supply pins (the top's on M9, the slice's on M6)
   * - timing
     - ``dcn_top_slow.lib``, ``_typical.lib``, ``_fast.lib`` and the same three of ``dcn_slice``
     - SS, TT and FF, each written in a session with that corner alone, from constraints without port drivers
   * - netlist
     - ``dcn_top.v``, ``dcn_top.lvs.v`` and the same two of ``dcn_slice``
     - ``.v`` for timing, without fill, decap and tap cells; ``.lvs.v`` with every cell and its supply pins
   * - parasitics
     - ``dcn_top.spef``, ``dcn_slice.spef``
     - extracted with the kit's one set of rules, so one file serves SS, TT and FF
   * - constraints
     - ``dcn_top.func.sdc``, ``dcn_top.shift.sdc`` and the same two of ``dcn_slice``
     - each mode as the flow timed it, with the reference register of every port budget written out
   * - bumps
     - ``bump_map.csv``, ``bump_map.png``, ``bump_currents.csv``
     - each bump's net, centre and pad, its picture, and its current at the virus load

Read a slice's SPEF onto each instance (``read_spef -path u_slice0``) for a flat analysis. The written
constraints are complete in themselves. The reasons for each exception stand in the project's constraint
files (``flow/constraints/``).

Outline, pins and layers
------------------------

The die is 375 x 275 um, with the origin at its lower left corner. Its abstract blocks every layer from M1 to
M9 over the whole die, so you route nothing across the block. The block uses M1 to M7 for signals and M8 and
M9 for its supply mesh. The slices use M1 to M6 inside.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - layers
     - span (um)
   * - ``s_tile_*``, ``s_wgt_*``, ``s_off_*``, ``s_axil_*``, ``irq``, ``core_clk``, ``axil_clk``,
       ``core_rst_n``, ``axil_rst_n``
     - north
     - M5, M7 (part of ``s_wgt_*``)
     - x = 177 to 226
   * - ``m_res_*``, ``scan_*``
     - south
     - M5
     - x = 150 to 226
   * - ``pt_in_data``, ``pt_in_valid``
     - west
     - M4, M6
     - y = 132 to 143
   * - ``pt_out_data``, ``pt_out_valid``
     - east
     - M4, M6
     - y = 132 to 143
   * - VDD
     - M9 straps, 1.6 um wide, full height
     - M9
     - x = 1.08, then 49.2 to 349.2 every 50
   * - VSS
     - M9 straps, 1.6 um wide, full height
     - M9
     - x = 24.2 to 324.2 every 50, then 373.1

The north and south pins lie within the spine, between the slices. ``core_clk`` and ``axil_clk`` are
placed by the floorplan near the middle of the spine's north edge on M5 (x = 187.356 and 187.548 um in run
top-final-11), each with a free track on either side, because the clock tree gives each root net a double
spacing rule up to the die's edge. The pass-through pins lie at the
latitude of the channel between the two slice rows, on M4 and M6, on two tracks of every three.

Power and bumps
---------------

Place the VDD and VSS bumps of ``bump_map.csv``: VDD on a 50 um grid from the die's origin, VSS on the same
grid offset by 25 um in x and y, 48 of each, each a 16 um pad over an M9 strap. The block was analysed with
every bump as an ideal source at the supply on the M9 strap under its pad.

.. list-table::
   :header-rows: 1

   * - level
     - power at the virus load (TT, 0.7 V)
     - run
   * - ``dcn_slice``, each copy
     - 41.95 mW, of which the SRAMs 15.96 mW
     - slice-signoff-7
   * - ``dcn_top`` with its four slices
     - 196.1 mW, 280.2 mA a rail (28.4 mW outside the slices)
     - top-signoff-9

``bump_currents.csv`` gives each bump's share of those 280.2 mA. In run top-signoff-9 the most loaded
bumps sit over the slices' supply pins and carry 25.2 mA (VDD at (300, 200)) and 24.5 mA (VSS at (75, 75)),
and the least loaded are corner bumps whose pads lie mostly off the die, down to 0.12 mA (*IR drop
analysis*, Drop maps).

The specification allows a static drop of 3% per rail at 1.25 times the virus power, and shares it between
the levels as 0.5% for a slice and 1.9% for the top at the virus power, since their drops add:
(0.5 + 1.9) x 1.25 = 3.0%. The block uses the whole 3%, so none of it is left for the chip's grid, bumps and
package above the M9 straps. Budget their drop on top of the block's, at 280.2 mA a rail and 1.25 times that
under the virus load. Run slice-signoff-7 read 0.165% on VDD and 0.112% on VSS against the slice's 0.5%,
and run top-signoff-9 read 1.116% on VDD and 1.111% on VSS against the top's 1.9%, so both levels meet their
shares (*IR drop analysis* gives the hot spots).

Clocks
------

Drive ``axil_clk`` from ``core_clk``'s source divided by two, with rising edges aligned. The block times
paths between the two clocks as synchronous and has no synchronizer between them, so the skew between the
two clock pins comes straight off those paths. In shift mode both clocks run at 10 ns, in phase.

Balance the chip's tree so that the edge at ``core_clk`` arrives ahead of your registers by the block's
clock latency. Every port budget below counts from the mean clock arrival at the block's registers, which
sign-off measures. Run top-signoff-9 gives a clock latency of 644.8 ps at SS (the later of the two clocks'
mean arrivals) and a skew of 58.7 ps. The slice's own run slice-signoff-7 gives 305.6 ps and 40.8 ps at SS,
and the top's tree is balanced to the slice's Liberty latency.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - Liberty ``min_clock_tree_path``, ``max_clock_tree_path``, rising (ps)
     - mean arrival at the registers (ps)
     - delay of the constraints' BUFx2 driver at the pin (ps)
   * - ``core_clk``, SS
     - 480.2, 562.0
     - 594.0
     - 61.0
   * - ``core_clk``, TT
     - 361.2, 426.0
     - 439.1
     - 38.7
   * - ``core_clk``, FF
     - 289.0, 353.4
     - 353.3
     - 26.6
   * - ``axil_clk``, SS
     - 585.8, 644.8
     - 644.8
     - 21.4
   * - ``axil_clk``, TT
     - 428.9, 471.7
     - 468.4
     - 15.5
   * - ``axil_clk``, FF
     - 334.7, 370.1
     - 365.0
     - 12.2

The Liberty figures come from the views of top-final-11 and the mean arrivals from run top-signoff-9. The
two count from different edges. The views were written from constraints without port drivers and without
the 5% derates, so their clock tree paths run from an ideal edge at the pin to the earliest and the latest
register, a slice's registers included. The mean arrivals count, as sign-off does, from the edge at the
input of the BUFx2 that the constraints put in front of every input, with the derates; that driver's delay
at the clock pin is in the last column, and its slow edge at SS adds some tens of ps more in the first
buffer. The mean arrival is taken over the top's own registers, as the port budgets are, and at each corner
and for both clocks it lies, less the driver's delay, between the views' minimum and maximum.

The views' clock tree paths are rewritten in the view stage. OpenSTA's model writer picks the earliest and
the latest sink by their latency with a slice's own insertion counted, but wrote the chosen slice pin's
arrival without it, so that the views of the candidate before, top-final-10, gave ``core_clk`` a minimum
of 480.2 ps and a maximum of 264.0 ps at SS (run record *Clock latency in the top's timing views*). Balance
the chip's tree to the mean arrivals of this table, with your own driver's delay in place of the BUFx2's,
and check it with a flat analysis that reads the slices' SPEF.

Port budgets
------------

Each budget is the time outside the block, counted from the mean ``core_clk`` or ``axil_clk`` arrival at
the block's registers. Inputs may change from that arrival on and must be stable by the budget, and outputs
change no earlier than that arrival and are stable by the period less the budget. The constraints assume a
BUFx2 driver on every input and 5 fF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget each way (ps)
   * - ``s_tile_*``, ``s_wgt_*``, ``s_off_*``
     - ``core_clk``
     - 450
   * - ``m_res_*``
     - ``core_clk``
     - 400
   * - ``pt_in_*``, ``pt_out_*``
     - ``core_clk``
     - 550
   * - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 900
   * - ``scan_*``, shift mode
     - ``core_clk`` at 10 ns
     - 3,000

``core_rst_n`` and ``axil_rst_n`` are asynchronous. Their paths are bounded to one ``core_clk`` period and
have no hold check.

Resets
------

Each reset is sampled by a two-register synchronizer in its own domain and may be asserted and released at
any time. Hold ``core_rst_n`` low for at least 4 ``core_clk`` cycles and ``axil_rst_n`` for at least 4
``axil_clk`` cycles, with both clocks running. *Interface*, Resets, gives the exact edges. In short, the
stream ports close two edges after the reset is sampled low, and the first transfer after release can
complete at the fourth edge. Reset the AXI4-Lite master together with ``axil_rst_n``, because a transfer in
progress is dropped. Load the weights and offsets again after either reset. Neither reset touches the
pass-through.

Pass-through
------------

``pt_out_data`` and ``pt_out_valid`` equal ``pt_in_data`` and ``pt_in_valid`` as sampled two ``core_clk``
edges earlier, in every cycle and through both resets. The two register stages of 257 bits have no reset,
so the outputs are undefined for the first two edges after power-up. The first stage sits at the spine's
west side and the second at its east side, both on the block's balanced tree. Each leg between a stage and
its pins runs about 155 um in a channel between the slices, on M4 and M6, without repeaters. Each side
has 550 ps outside the block.

Scan and BIST
-------------

Scan has 21 chains (``scan_in[20:0]``, ``scan_out[20:0]``). Chains 4s to 4s + 3 run through slice s and
chains 16 to 20 through the top's own registers. To shift, hold ``scan_mode`` and ``scan_en`` high and run
both clocks at 10 ns in phase. ``scan_mode`` holds the synchronized resets inactive. The SDFH flops shift
through their inverting output, so a chain may invert its data, and ``tests/scan_shift`` reports each
chain's length and polarity. Each slice's four chains hold 735, 735, 734 and 734 flops, and the top's own
five chains hold 142 flops on ``axil_clk`` (chain 16) and 609, 608, 608 and 608 on ``core_clk`` (chains 17
to 20), since each runs in one clock domain. No chain is longer than a slice's 735 flops. The scan shift
simulation flushed every chain of the final netlists of slice-final-7 and top-final-11 with these lengths
in the release run (*Release 1.0*). Hold both scan controls low in
functional operation.

The memory BIST runs March C- on all 24 SRAMs at once. Start it with CONTROL.BIST_START over the AXI4-Lite
port, wait for STATUS.BIST_DONE (at most 3,000 ``core_clk`` cycles), and read one fail bit per macro in
BIST_FAIL. BIST_MASK inverts the expected data of chosen macros, so that you can see each fail bit set. A
BIST leaves the tile banks undefined and empties the weight ring and the offset slots.

Estimates and open items
------------------------

- The SRAMs are the kit's example macros, with typical Liberty views only. Their timing is derated by 10%
  at SS and FF, and their power counts at the larger of their Liberty power and the specification's
  estimate. Power, IR drop and the SRAM paths' timing are therefore estimates.
- The bump model is ideal sources under 16 um pads. Package and bump resistance are not modelled.
- The top does not pass sign-off. Run top-signoff-9 leaves 7 pass-through input legs over the 0.32 ns slew
  limit at SS (worst ``input123/A`` at 0.340 ns, with the BUFx2 driver that the constraints assume at every
  input; with a BUFx3 at the west neighbour in its place every leg is under it, at 0.294 ns or less on
  the extraction of top-signoff-9, in a session of ``scripts/leg_drivers.tcl``), and 6,472 DRC markers on
  the slices' SRAM pin pads that the tool reports at the top alone. Setup, hold, clocks, routing and LVS pass.
  ``signoff/pending`` lists each open item with its figure.
