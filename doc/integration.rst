Integration notes
=================

``dcn_top`` is a hard macro of 325 x 275 um that holds four copies of the hardened slice ``dcn_slice``. You
place it in the NPU as one block, clock it from the chip's ``core_clk`` tree, feed it from the chip's VDD
and VSS bumps on its M9 straps, and run the pass-through bus from the vector unit on the west to the DMA on
the east through it. This document gives what you need for that, and states where a figure rests on an
estimate or on a run that does not yet pass sign-off.

Every figure names the run that made it (the run records and the table of runs in ``runs/``). These notes
describe release 1.2, the compact outline. Its hand-off comes from the databases of its release run,
slice-final-11 and top-final-16 (*Release 1.2*): the slice passes sign-off (slice-signoff-11), and the top's run
top-signoff-12 ends on the one open item of ``signoff/pending``, a DRC rule that the sign-off tool can't judge
at the top. Release 1.0's block, 375 x 275 um, differs in the figures listed at the end.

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

The die is 325 x 275 um, with the origin at its lower left corner. Its abstract blocks every layer from M1 to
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
     - M5, M7
     - x = 153.2 to 194.3
   * - ``m_res_*``, ``scan_*``
     - south
     - M7 (``m_res_*``), M5 and M7 (``scan_*``)
     - x = 130.7 to 194.3
   * - ``pt_in_data``, ``pt_in_valid``
     - west
     - M4, M6
     - y = 131.9 to 142.9
   * - ``pt_out_data``, ``pt_out_valid``
     - east
     - M4, M6
     - y = 131.9 to 142.9
   * - VDD
     - M9 straps, full height, in buses of up to four 4.17 um apart, one bus centred on each VDD bump column
     - M9
     - 39 straps from x = 2.08 to 310.42
   * - VSS
     - M9 straps, full height, in buses of up to four 4.17 um apart, one bus centred on each VSS bump column
     - M9
     - 39 straps from x = 14.58 to 322.92

The north and south pins lie within the spine, between the slices. ``core_clk`` and ``axil_clk`` are
placed by the floorplan near the middle of the spine's north edge on M5 (x = 162.348 and 162.540 um in run
top-final-16), each with a free track on either side, because the clock tree gives each root net a double
spacing rule up to the die's edge. The pass-through pins lie at the
latitude of the channel between the two slice rows, on M4 and M6, on two tracks of every three.

Power and bumps
---------------

Place the VDD and VSS bumps of ``bump_map.csv``: VDD on a 50 um grid from the die's origin, VSS on the same
grid offset by 25 um in x and y, 42 of each, each a 16 um pad over an M9 strap. The block was analysed with
every bump as an ideal source at the supply on the M9 strap under its pad.

.. list-table::
   :header-rows: 1

   * - level
     - power at the virus load (TT, 0.7 V)
     - run
   * - ``dcn_slice``, each copy
     - 41.78 mW, of which the SRAMs 15.93 mW
     - slice-signoff-11
   * - ``dcn_top`` with its four slices
     - 197.88 mW, 282.7 mA a rail (30.8 mW outside the slices)
     - top-signoff-12

The virus load toggles every lane and MAC on random data, accesses every SRAM in every cycle and inverts every
bit of the pass-through at every edge. ``bump_currents.csv`` gives each bump's share of those 282.7 mA. In run
top-signoff-12 the most loaded
bumps sit beside the slices' supply pins and carry 22.1 mA (VDD at (250, 100)) and 21.6 mA (VSS at (75, 75)),
and the least loaded are corner bumps whose pads lie mostly off the die, down to 0.18 mA (VSS at (325, 275))
(*IR drop analysis*, Compact outline).

The specification allows a static drop of 3% per rail at 1.25 times the virus power, and shares it between
the levels as 0.5% for a slice and 1.9% for the top at the virus power, since their drops add:
(0.5 + 1.9) x 1.25 = 3.0%. The block uses the whole 3%, so none of it is left for the chip's grid, bumps and
package above the M9 straps. Budget their drop on top of the block's, at 282.7 mA a rail and 1.25 times that
under the virus load. Run slice-signoff-11 read 0.174% on VDD and 0.133% on VSS against the slice's 0.5%,
and run top-signoff-12 read 1.004% on VDD and 0.956% on VSS against the top's 1.9%, so both levels meet their
shares (*IR drop analysis* gives the hot spots).

Clocks
------

Drive ``axil_clk`` from ``core_clk``'s source divided by two, with rising edges aligned at the block's pins.
Balance ``axil_clk`` to the arrival of ``core_clk`` at the pins, not to its own mean arrival in the table below.
The block times every path between the two clocks as synchronous, with the edges aligned at the pins and no
synchronizer: START and BIST_START into the engine, STATUS, ISSUE_CYCLES and BIST_FAIL back, and the START
pulse to ``s_tile_tready``. Any skew between the two pins comes straight off those paths, and the Liberty
views do not hold them, so a timing run on the views alone shows nothing. A tree that balances each clock to
its own mean arrival, as a clock tree tool does with a hard macro's Liberty latencies, drives ``axil_clk``
about 52 ps ahead of ``core_clk`` at SS in this release. In shift mode both clocks run at 10 ns, in phase.

The skew allowed at the pins comes from the worst setup and hold slack of the paths between the clocks on the
final databases, in both modes (flat-timing-13). Each slack already carries the constraints' uncertainty.

.. list-table::
   :header-rows: 1

   * - corner
     - ``axil_clk`` later than ``core_clk``, at most
     - ``axil_clk`` earlier than ``core_clk``, at most
   * - SS
     - 10.6 ps (setup, ``u_csr/start_pulse`` to ``s_tile_tready``)
     - 194.8 ps (hold, ``axil_clk`` into ``core_clk``)
   * - FF
     - 37.1 ps (hold, ``u_job_control/issue_count`` to ``u_csr/issue_cycles``)
     - 66.6 ps (hold, ``u_csr/strips_m1`` to ``u_job_control/job_strips_m1``)

Balance the chip's tree so that the edge at ``core_clk`` arrives ahead of your registers by the block's
clock latency. Every port budget below counts from the mean clock arrival at the block's registers, which
sign-off measures. Run top-signoff-12 gives a clock latency of 599.1 ps at SS (the later of the two clocks'
mean arrivals) and a skew of 54.3 ps. The slice's own run slice-signoff-11 gives 291.4 ps and 54.8 ps at SS,
and the top's tree is balanced to the slice's Liberty latency.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - Liberty ``min_clock_tree_path``, ``max_clock_tree_path``, rising (ps)
     - mean arrival at the registers (ps)
     - delay of the constraints' BUFx2 driver at the pin (ps)
   * - ``core_clk``, SS
     - 411.4, 543.0
     - 546.6
     - 39.1
   * - ``core_clk``, TT
     - 317.7, 415.1
     - 409.8
     - 28.3
   * - ``core_clk``, FF
     - 263.0, 343.1
     - 333.6
     - 22.4
   * - ``axil_clk``, SS
     - 545.5, 607.8
     - 599.1
     - 14.2
   * - ``axil_clk``, TT
     - 398.7, 436.2
     - 433.7
     - 10.3
   * - ``axil_clk``, FF
     - 312.2, 336.0
     - 337.0
     - 8.1

The Liberty figures come from the views of top-final-16 and the mean arrivals from run top-signoff-12; the
driver's delay is the ``(in)`` step of the clock port in the run's setup report. The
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
the chip's ``core_clk`` tree to the ``core_clk`` mean arrival of this table, with your own driver's delay in
place of the BUFx2's, drive ``axil_clk`` with its edge aligned to ``core_clk``'s at the pins, within the skew
allowed above, and check both with a flat analysis that reads the slices' SPEF.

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
its pins runs about 136 um in a channel between the slices, on M4 and M6, without repeaters. Each side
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
simulation flushed every chain of the final netlists of slice-final-11 and top-final-16 with these lengths
in the release run (*Release 1.2*). Hold both scan controls low in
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
- The top's sign-off (top-signoff-12) leaves one item open: 5,389 M4.W.3 markers on the slices' SRAM pin
  pads, which the tool reports at the top alone (``scripts/drc_memory_pins.py`` finds every one on such a pad).
  Setup, hold, slew, clocks, IR drop, routing and LVS pass, and flat timing passes across the hierarchy
  (flat-timing-13). ``signoff/pending`` lists the open item.
- Flat timing reads the slice SRAMs' clock pins at 99.3 ps at SS and 86.5 ps at FF; sign-off's clock slew
  check, which the registers pass at 40.8 ps at TT, leaves macro pins out.

Release 1.0's block
-------------------

Release 1.0 (commit ``abf3f75``, ``make signoff OUTLINE=1.0``) is 375 x 275 um with slices of 148.6 um and the
same pins, layers, modes, budgets, resets, scan chains and BIST. Its figures differ: 48 bumps of each net;
196.1 mW at the virus load, 280.2 mA a rail, bumps from 0.12 to 25.2 mA; 1.116% of drop at the top and 0.165% in
the slice; a clock latency of 644.8 ps at SS and a skew of 58.7 ps at the top (top-signoff-9); pass-through
legs of about 155 um, with 7 input legs over the 0.32 ns slew limit at SS, worst 0.340 ns; 6,472 DRC markers
on the slices' SRAM pin pads. Its release record (*Release 1.0*) gives the rest.
