Pass-through legs on M4 and M6
==============================

Run top-signoff-2 failed the slew limit at SS on 97 pins, every one the A pin of an input port buffer at the
spine end of a pass-through leg (worst ``input116/A`` at 0.494 ns against 0.32 ns). A leg is driven from
outside by the BUFx2 that the constraints give every port and runs about 155 um through a channel without
repeaters, because a channel has no rows. The floorplan had put the 257 pins of each side on every M6 track
and the rest on M4, so the legs ran at minimum pitch, and 34 of a leg's 46 fF was coupling to its two
neighbours (*Causes of the top's timing misses*). The attempts before this one:

1. Placing and sizing the port buffers at the channel mouths. The input buffer's pin is 0.6 fF of the 46, so
   this changed nothing on the input legs. It closed the output legs, which are driven by the BUFx4f port
   buffers.
2. A routing rule with a free track beside every leg, with the pins still at minimum pitch. Global routing
   dropped the rule on 24 legs (GRT-0273) and its incremental pass after repair stopped at the west edge
   (GRT-0228).

Third attempt
-------------

The experiments below ran at global route on a copy of the clock-tree database of run top-cts-4, with the
pass-through pins redrawn by the new floorplan code and nothing routed in detail.

.. list-table::
   :header-rows: 1

   * - pins and routing setup
     - result at global route
   * - every other track of M2, M4 and M6; rule with a free track on each side; derating 0.25
     - rule dropped on 80 legs
   * - same, M2, M4 and M6 derated 0.10
     - rule dropped on 114 legs
   * - same, no derating in the channels (region adjustment 0.25 over the spine only)
     - derated capacity reported as -2,866% on M2, overflow on every horizontal layer; not used
   * - same, M4 and M6 not derated
     - rule kept on every leg, no overflow

The full rebuild with the last setup (run top-grt-5) showed where the legs went. The router took most input
legs down to M2, the layer nearest their buffers' pins (``pt_in_data[61]``: 156 of 163 um on M2), and the
estimate put the input legs at up to 353.9 ps at SS (``input216/A``). M2 has 46 ohm/um, against 20 on M4
and 12 on M6, so on M2 the leg's resistance alone puts it near the limit.

The design that was kept needs no routing rule:

- The pins lie on M4 and M6 only, on two tracks of every three, so that a leg has at most one neighbour at
  minimum pitch. M6 takes 116 pins and M4 the other 141 (``flow/dcn_top/floorplan.tcl``).
- An M2 obstruction covers each channel. In run top-grt-6 it covered the channel alone, and the router still
  put the legs on M2, in the 1.06 um strip along the slices' edges that the slice's abstract leaves free
  (its obstructions cover only its core): 34 input pins were estimated over the limit, worst ``input164/A``
  at 357.5 ps. The obstruction now reaches one slice core margin into each slice.
- M4 and M6 are derated to 0.34, so the router can put no more legs on a layer than two of every three
  tracks hold (``flow/dcn_top/pre_global_route.tcl``). The spine uses under a quarter of either layer.

Run top-grt-7 (commit 21a7b90) then routed globally with no overflow, setup +1.0 ps and hold +7.3 ps at SS on
the estimate, and no slew, capacitance or fanout miss. The legs' wire is 47.9 mm on M4, 31.1 mm on M6 and
1.0 mm on M2, at the pins and the mouths. The estimated slew at SS is:

.. list-table::
   :header-rows: 1

   * - legs
     - minimum (ps)
     - median (ps)
     - maximum (ps)
   * - input, at the port buffer's A pin
     - 192.2
     - 235.2
     - 280.0
   * - output, at the port
     - 146.3
     - 200.9
     - 260.8

The estimate's capacitance per micron is a correlated average that includes coupling, which for a leg with
one neighbour at minimum pitch is close to what the extraction of top-signoff-2 gave (11.6 fF to ground and
17 fF to each neighbour over 154 um).

Extraction
----------

Run top-signoff-3 (commit c89230a, the pins and derating above, routed in run top-route-8) still found 69 input
pins over the limit at SS, 45 at TT and 5 at FF, worst ``input44/A`` at 0.434 ns (was 97, 31 and 7, worst
0.494 ns). The worst leg, ``pt_in_data[137]``, has 41.6 fF of wire. The routed DEF shows why::

   + LAYER M4 ( -48 -12 ) ( 48 12 )   + FIXED ( 48 137772 ) N ;
   ...
   NEW M4 ( 2349 142764 ) ( 154233 * )

The pin is at y = 137.772 um, and the leg runs its 152 um at y = 142.764 um, among other legs on neighbouring
tracks. The global router counts tracks per cell, and the detailed router then packs the legs that a cell
holds onto neighbouring tracks, whatever the pins' spacing.

Tracks blocked along the channels
---------------------------------

A stage after hold repair (``flow/dcn_top/eco_channels.tcl``, stage ``channels``) blocks every third M4 and M6
track along each channel, in the pins' own phase and one slice core margin into each slice, and routes the 514
legs again on the routed database. A blocked track is an obstruction in the database only, with nothing drawn,
so each leg keeps at most one neighbour at minimum pitch wherever the router puts it. The stage checks that
no pin lies under a blocked track.

Its first version also split clock leaves whose register sinks stood more than 80 um apart, for the clock
slew miss of top-signoff-3 (126.8 ps at TT against 60 on 16 pins, where one clock gate's leaf in
``u_load_dist`` reached five registers 138.5 um from its other fifteen). Its first run held the new leaf
buffer with the placed cells, so it stayed off its row and the final stage stopped on its unconnected VDD pin
(PSM-0069). Run top-channels-2 placed 326 obstructions, split that one leaf and left 0 router markers (1,320
in the first round). Run top-signoff-4 on it::

   OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 15 pins over; worst place3744/Y 0.3455 ns (at most 0.32), u_coord_gen/_800_/Y 0.3417 ns
   FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.060154 ns (at most 0.05), u_load_dist/wgt_data[212]$_DFFE_PP_/CLK ...
        fail slew/func/TT: 116.83 ps (at most 60), u_load_dist/wgt_addr[3]$_DFFE_PP_/CLK; 11 of 2579 pins over
   OPEN  lvs          6 of 7 items passed
        fail opens: 1 of 17592 nets open: clknet_split_6_u_load_dist__0715_8495 ...

Of the 15 pins left at SS, 11 are the A pins of input legs' port buffers (worst ``input153/A`` at
0.3411 ns, ``pt_in_data[235]``), and 4 drive the nets that broadcast from the spine to all four slices
(``place3744`` and ``u_coord_gen/_800_`` each reach pins of every slice). None is over at TT or FF. An
earlier version of this record took the report's first two names for the whole list and said that no leg
was over the limit; the report of top-signoff-4 (``timing/func/SS/max_slew.rpt``) lists the 11 legs, and
top-signoff-5 the same 11. The leaf split made things
worse: the new net was left open between two of its registers, although the router reported no marker, and
the five registers came 60 ps after the mean clock arrival, over the 50 ps that port registers may stand
from it. The split was taken out of the stage, and the leaf's slew stays open.

.. list-table::
   :header-rows: 1

   * - input legs over 0.32 ns
     - SS
     - TT
     - FF
     - worst (ns)
   * - top-signoff-2, legs at minimum pitch
     - 97
     - 31
     - 7
     - 0.494
   * - top-signoff-3, pins two tracks in three
     - 69 pins in all
     - 45
     - 5
     - 0.434
   * - top-signoff-4, one track in three blocked
     - 11
     - 0
     - 0
     - 0.341

Run top-channels-3 routed the legs alone (0 markers), and run top-signoff-5 on top-final-6 ends::

   SIGNOFF OPEN dcn_top (not signed off): 26 passed; open: drc, clocks, electrical

with setup +14.5 ps at SS, hold +7.3 ps at SS and +5.0 ps at FF, routing and LVS clean, IR 1.04%, and the 15
pins at SS (11 input legs, worst 0.3411 ns, and 4 broadcast drivers, worst 0.3455 ns), the one leaf's clock
slew (126.8 ps at TT) and the DRC tool row open.

What limits the legs
--------------------

The flow's extraction of top-final-6 gives the legs the same slews as sign-off's. Of the 256 data legs,
109 are over 0.30 ns at SS and 11 over 0.32 ns; a leg carries 18 to 39 fF (median 31.6 fF) and about
1.9 to 3.6 kohm (the worst three legs 3.4 to 3.6), and the BUFx2 that the constraints put at every port gives 174 ps at the port of
``pt_in_data[235]`` and 341 ps at its buffer 155 um away, so the wire's own delay makes most of the slew.
What is left to change is outside the three attempts: a repeater in the channel, which the specification's
plain channels rule out; a stronger driver at the west neighbour, which would change the interface that the
constraints state; or fewer legs per layer, which the 257 pins on two layers of a 12 um channel do not
allow, since M4 and M6 already carry a leg on two tracks of every three. On the extraction of top-final-8, a
BUFx3 at every input leg would put the worst at 0.294 ns and a BUFx4f at 0.272 ns (the same wires timed
with that driving cell in place of the BUFx2); the integration notes give this to the integrator, and the
constraints keep the BUFx2. ``scripts/leg_drivers.tcl`` repeats that analysis on a sign-off run's netlist and
extraction. On top-signoff-9 it gives 340.0 ps and 7 legs over the limit with the BUFx2, as sign-off does,
293.9 ps with a BUFx3 and 273.0 ps with a BUFx4f, with no leg over the limit with either. The legs stay open
in ``signoff/pending`` with their best figure.
