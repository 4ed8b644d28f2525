Deformable-convolution engine
=============================

The engine computes one group of a modulated deformable 3x3 convolution for the NPU of a camera SoC.
You load a 32 x 32 pixel input tile of 32 INT8 channels, stream per-tap offsets and weights, and receive
32-bit accumulated sums. It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as one top
level, ``dcn_top``, with four copies of one hardened partition, ``dcn_slice``. Each slice serves 8 of the
group's 32 input channels. Ports, registers and the order of events are given in *Interface*; this
document gives the function, the pipeline, the floorplan and the clocking.

Dataflow
--------

A job processes one group. Before it starts you load the tile. The job then walks a list of output
strips, each a run of 1 to 28 output pixels in one row. For each strip it produces ``PASSES`` passes of
``COLUMNS`` output channels each. ``COLUMNS`` is 1, as *Budgets and sizing* derives. The passes of one strip are taken in batches of up to
four, so a batch needs at most 4 x 28 = 112 accumulator words.

Within a batch the engine loops over taps, then passes, then pixels. Every cycle issues one sample
(pixel, tap, pass) for all 32 channels. The weights of one (tap, pass) therefore stay in the MAC arrays for
as many cycles as the strip has pixels, and one accumulator word comes back only after a sweep of the
batch's pixel-pass entries.

Issue is held in four cases:

1. The strip's offsets are not yet all written. A strip's 9 x L offset words are written one per cycle into
   the idle offset SRAM while the previous strip is computed, so a strip that is much shorter than the next
   one stalls until the next one's offsets are in.
2. The weight word of the next (tap, pass) is not yet in the weight SRAM. This matters only for one-pixel
   strips with many passes, whose weight reads leave few free cycles for writes. The throughput figure
   applies to full strips, and the rate of one-pixel strips is not specified.
3. A tap's sweep of the batch is shorter than 4 cycles. The accumulator's read-modify-write needs four
   cycles between two accesses to one word, so the sweep is padded with idle cycles to 4.
4. The accumulator SRAM that the batch will use still holds results of an earlier batch that have not all
   left on ``m_res``. Without this hold a stalled result stream would lose sums.

The tile is not reloaded during a job, because every bank is read in every compute cycle. Throughput is
counted from the first to the last sample issue of a job. With full strips, the workload that you feed at
the rate of issue gives one sample per cycle, that is one kernel tap of all 32 channels per cycle, so a 3x3
output pixel takes 9 cycles per pass. Loading a tile takes 1,024 beats before the job.

Weights are sent again for every strip, in batch order, for any pass count. The weight SRAM is a ring of 64
words, and a word is freed after its last read in its strip. A strip with more passes than fit in 64 words
therefore streams its weights while it runs.

Formats
-------

.. list-table::
   :header-rows: 1

   * - item
     - format
   * - activation, weight
     - INT8, two's complement
   * - offset word (32 bits)
     - ``dx`` in bits 11:0, ``dy`` in bits 23:12, ``m`` in bits 31:24
   * - ``dx``, ``dy``
     - signed, 8 fraction bits, range -8 to +2047/256 pixels; a host clamps +8.0 to 0x7FF
   * - ``m``
     - unsigned, the modulation is m/256
   * - interpolated sample
     - signed 12 bits with 4 fraction bits
   * - slice partial sum
     - signed 24 bits per column
   * - accumulated result
     - signed 32 bits per column in a 64-bit word, column 0 in bits 31:0; bits 63:32 carry column 1
       where ``COLUMNS`` is 2 and are 0 where it is 1

Arithmetic
----------

The engine is bit exact to the reference model, ``model/dcn_model.py``. Every step below uses integers
and ``>>`` is an arithmetic shift, that is a floor division by a power of two.

For output pixel (ox, oy) of a strip and tap t (kx = t mod 3, ky = t div 3) with offset word (dx, dy, m):

.. code-block:: text

   X  = 256 * (ox + kx - 1) + dx          Y  = 256 * (oy + ky - 1) + dy
   x0 = X >> 8    fx = X & 255            y0 = Y >> 8    fy = Y & 255

The four corners are a = v(x0, y0), b = v(x0 + 1, y0), c = v(x0, y0 + 1) and d = v(x0 + 1, y0 + 1), where
v(x, y) is the tile's INT8 value of the channel, or 0 where x or y lies outside 0 to 31. Each channel's
sample is formed with three multiplies and one rounding:

.. code-block:: text

   top    = 256 * a + fx * (b - a)        (8 fraction bits, exact)
   bottom = 256 * c + fx * (d - c)
   mixed  = 256 * top + fy * (bottom - top)   (16 fraction bits, exact)
   sample = (mixed + 2048) >> 12          (4 fraction bits, -2048 to 2032)

A slice's partial sum for column c is the sum over its 8 channels of sample times weight, 24 bits wide.
The top adds the four slices' partial sums and applies the modulation once per column, since m is common
to all 32 channels of a tap:

.. code-block:: text

   reduced   = psum0 + psum1 + psum2 + psum3
   modulated = (reduced * m + 128) >> 8
   result    = sum of modulated over the 9 taps

The result magnitude is at most 9 x 2^23 x 255/256, so the 32-bit sum never overflows. The model
computes with unbounded integers and checks these bounds.

Tile banks
----------

Each slice holds its 8 channels of the whole tile in four 256 x 64 banks, split by row and column parity.
Pixel (x, y) lies in bank ``2 * (y & 1) + (x & 1)`` at word ``16 * (y >> 1) + (x >> 1)``, and byte k of the
word is channel 8s + k of slice s. Any 2x2 neighbourhood then reads one word from each bank. The
coordinate generator sends each bank its own word address, the address of whichever corner lies in that
bank, and a zero mask for corners outside the tile. The slice's swizzle steers the four words to the
corners a, b, c and d by the parity of (x0, y0), and hands byte k of each to interpolator lane k.

Weight words
------------

A weight word holds the weights of one tap for the slice's 8 channels in four 64-bit fields. Field f of a
word carries output channel ``4w + f`` of the batch, counted from the batch's first channel, where w is the
word's index within the tap. With ``COLUMNS`` = 1 a word therefore carries four passes. A batch of np passes
uses ``ceil(np * COLUMNS / 4)`` words a tap, one word with ``COLUMNS`` = 1, fields beyond its last channel are padding, and the words of
the batch come in the order taps, then words. Byte k of a field is the weight of the slice's channel k.

Each weight beat carries one field for all 32 channels, and byte ch of the beat is the weight of input
channel ch. The top sends each slice its 8 bytes. A slice stages the first three fields of a word and
writes the word to its weight SRAM with the fourth. The weight SRAM is read once per (tap, pass), and the
read word's fields for that pass are held in the MAC array's stationary register for all of the strip's
pixels.

Pipeline
--------

From the registered broadcast bundle to the modulated, reduced partial sum takes 18 cycles. Every
partition boundary has exactly one register on each side.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - step
   * - -3 to -1
     - top
     - issue counters, offset SRAM read, sample position, fractions and bank addresses
   * - 0
     - top
     - broadcast bundle registered in the spine
   * - 1
     - slice
     - bundle registered at the slice pins
   * - 2
     - slice
     - bank SRAMs capture the addresses
   * - 3
     - slice
     - bank words registered
   * - 4
     - slice
     - swizzle
   * - 5, 6
     - slice
     - x interpolation
   * - 7, 8
     - slice
     - y interpolation and rounding
   * - 9, 10
     - slice
     - MAC multiply
   * - 11, 12
     - slice
     - adder tree
   * - 13
     - slice
     - partial sums registered at the slice pins
   * - 14
     - top
     - partial sums registered in the spine
   * - 15, 16
     - top
     - four-way sum
   * - 17, 18
     - top
     - modulation
   * - 17 to 20
     - top
     - accumulator read at 17, sum written at 20

The same accumulator word can be read again from cycle 21, hence the 4-cycle minimum sweep. The weight
SRAM is read at cycle 7 of the (tap, pass)'s first sample, so its word reaches the stationary register as
that sample reaches the multipliers. Weight writes reach the SRAM at cycle 2 of their lane transfer, and
the top never sends one that would meet a read.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.0 ns
     - everything except the control and status registers
   * - ``axil_clk``
     - 2.0 ns
     - the AXI4-Lite port, the control and status registers and ``irq``

``axil_clk`` is divided by two from ``core_clk``'s source outside the block, with rising edges aligned.
The constraints declare it as a generated clock of ``core_clk`` on the ``axil_clk`` port, so paths between
the domains are timed as synchronous and need no synchronizer. A signal that crosses from ``axil_clk`` to
``core_clk`` lasts at least one ``axil_clk`` cycle, and the receiving logic detects its edge. A signal that
crosses the other way is a level held for at least two ``core_clk`` cycles.

The resets ``core_rst_n`` and ``axil_rst_n`` are asynchronous inputs, active low and independent. Each is
sampled by a two-register synchronizer in its own domain, which delays both assertion and release, so
that every handshake output changes only at a clock edge of its own domain. The synchronized reset is
registered once more in the spine, and once again at each slice's pins. Only control registers are reset.
The synchronizer registers are not on a scan chain, and ``scan_mode`` holds the synchronized resets
inactive.

Either reset aborts the running job or BIST in both domains. The core domain's control is held in reset
while either synchronized reset is asserted, and the control and status registers see the core domain's
reset and report the abort. The pass-through has no reset and is not affected by either reset, because
``pt_in`` has no ready with which to refuse a beat. Memory contents survive a reset, but the weight ring,
the offset slots and the accumulators are emptied. *Interface* gives the exact edges and the minimum
lengths.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - func
     - ``core_clk`` 1.0 ns, ``axil_clk`` 2.0 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - shift
     - ``core_clk`` and ``axil_clk`` both 10.0 ns, in phase
     - ``scan_en`` = 1, ``scan_mode`` = 1

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - content
   * - top
     - control and status registers
     - AXI4-Lite slave on ``axil_clk``, job and BIST registers, interrupt
   * - top
     - job control
     - strip, batch, tap, pass and pixel counters, the four hold cases, drain sequencing
   * - top
     - offset buffer
     - two 256 x 32 SRAMs, ping-pong by strip, written from ``s_off``
   * - top
     - coordinate generator
     - sample position, fractions, bank addresses and zero mask, registered as the broadcast bundle
   * - top
     - load distributor
     - splits each 256-bit tile or weight beat into four 64-bit slice lanes, tracks the weight ring
   * - top
     - reduction
     - sums the four slices' partial sums per column and applies m
   * - top
     - accumulator
     - two 1R1W 128 x 64 SRAMs, ping-pong by batch, read-modify-write and drain to ``m_res``
   * - top
     - pass-through
     - two register stages of 257 bits with no reset
   * - top
     - MBIST controller
     - march test of the top's 4 macros, starts and collects the slices' engines
   * - slice
     - tile banks
     - four 256 x 64 SRAMs, one per row and column parity
   * - slice
     - weight store
     - one 64 x 256 SRAM, a 192-bit staging register, the stationary weight register
   * - slice
     - swizzle
     - steers four bank words to eight lanes by the parity of (x0, y0)
   * - slice
     - interpolators
     - eight lanes, three multipliers each
   * - slice
     - MAC array
     - 8 inputs by ``COLUMNS`` columns, one adder tree per column
   * - slice
     - MBIST engine
     - march test of the slice's 5 macros

Slice partition
---------------

The top drives every slice with the same broadcast bundle and its own 64-bit lanes of the tile and weight
beats. Every functional input and output of the slice is registered right at its pin, with no logic
between pin and register. The clock and the scan ports are not registered: ``scan_en`` and ``scan_mode``
are buffered straight from the top's ports and timed in shift mode.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - engine clock
   * - ``core_rst_n``
     - in
     - 1
     - the top's registered engine reset, active low, used as a synchronous reset
   * - ``tile_valid``, ``tile_pixel``, ``tile_data``
     - in
     - 1, 10, 64
     - tile write of pixel 32y + x, the slice's 8 channels
   * - ``wgt_valid``, ``wgt_field``, ``wgt_data``
     - in
     - 1, 2, 64
     - one field of a weight word, the slice's 8 weights
   * - ``wgt_write``, ``wgt_addr``
     - in
     - 1, 6
     - with field 3: write the staged word to the weight SRAM
   * - ``smp_valid``
     - in
     - 1
     - the bundle carries a sample
   * - ``smp_addr``
     - in
     - 32
     - word address of bank k in bits 8k + 7 to 8k
   * - ``smp_zero``
     - in
     - 4
     - the corner in bank k lies outside the tile
   * - ``smp_parity``
     - in
     - 2
     - x0 and 1 in bit 0, y0 and 1 in bit 1
   * - ``smp_fx``, ``smp_fy``
     - in
     - 8, 8
     - fractions
   * - ``smp_wgt_read``, ``smp_wgt_addr``, ``smp_wgt_field``
     - in
     - 1, 6, 2
     - first sample of a (tap, pass): read this weight word and use its ``COLUMNS`` fields from
       ``smp_wgt_field`` on
   * - ``psum_data``
     - out
     - 24 x ``COLUMNS``
     - partial sum of column c in bits 24c + 23 to 24c
   * - ``bist_start``, ``bist_mask``
     - in
     - 1, 5
     - start pulse and expected-data inversion of the slice's macros
   * - ``bist_busy``, ``bist_fail``
     - out
     - 1, 5
     - engine running, fail bit of each macro (banks 0 to 3, then the weight SRAM)
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

Bank k is the bank of row parity k div 2 and column parity k mod 2. The corner that lies in bank k has
x = x0 + ((k mod 2) xor px) and y = y0 + ((k div 2) xor py), where px and py are the bits of
``smp_parity``, so the swizzle takes a from bank 2py + px, b from bank 2py + (1 - px), c from bank
2(1 - py) + px and d from bank 2(1 - py) + (1 - px). A corner whose ``smp_zero`` bit is set reads as 0, and
the banks are enabled only for a valid sample.

All latencies count from the top's register at edge 0. A bundle is registered at the slice's pins at edge 1
and its partial sums at edge 13. A tile or weight write reaches its SRAM at edge 2, and a weight read at
edge 7, so the top never sends a weight write lane at edge n when the bundle of edge n - 5 reads the weight
SRAM. ``bist_busy`` rises within 4 edges of ``bist_start`` at the pins and falls when the engine is done,
with ``bist_fail`` valid from then on. The slice's control is reset one edge after the top's.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - count
     - size (um)
     - role
     - under the power virus, each cycle
   * - ``u_slice*/u_bank0`` to ``u_bank3``
     - fakeram_256x64
     - 16
     - 16.72 x 42.0
     - tile banks
     - read
   * - ``u_slice*/u_wgt``
     - fakeram7_64x256
     - 4
     - 33.25 x 46.8
     - weights
     - read or write
   * - ``u_off0``, ``u_off1``
     - fakeram7_256x32
     - 2
     - 8.36 x 42.0
     - offsets
     - one read, one write
   * - ``u_acc0``, ``u_acc1``
     - fakeregfile_128x64
     - 2
     - 8.36 x 33.6
     - accumulator
     - read and write

Every macro sits behind a wrapper, which also holds the MBIST multiplexers. The project's behavioural
models in ``models/`` have the pins of the kit's LEF views, because the kit's models for the 64 x 256 and
128 x 64 parts are stubs or have other ports. A model reads the old word when a write and a read meet,
and its read data is not defined in a cycle after its chip enable was low, so the design never uses it
then. Both clocks of the 1R1W part are ``core_clk``.

For power and IR analysis each macro counts once, at the larger of its Liberty power under the virus load
and the estimate (256 x 64 3.0 mW, 64 x 256 3.0 mW, 256 x 32 1.8 mW, 1R1W 128 x 64 2.5 mW). The Liberty
views give 2.69 mW for each clock pin at 1 GHz, so the 1R1W part reads about 6 mW and the 256 x 32 part
about 3 mW. Where the estimate is larger, the difference is added as macro power in the sign-off
configuration.

Test
----

The design has full scan with ASAP7's SDFH cells, whose single QN output inverts the chains. Each slice has
four chains of equal length (``scan_in[3:0]``, ``scan_out[3:0]``). The top's ports are ``scan_in[20:0]``,
``scan_out[20:0]``, ``scan_en`` and ``scan_mode``, and its 21 chains are shared as follows.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - clock
   * - 4s to 4s + 3
     - slice s
     - ``core_clk``
   * - 16
     - the top's own
     - ``axil_clk``
   * - 17 to 20
     - the top's own
     - ``core_clk``

Chains do not mix clock domains, and no chain ends on a synchronizer. Within those rules none of the top's
own chains may be longer than a slice's longest chain, because the longest chain sets the shift cycles of
every pattern. The top's own ``core_clk`` registers therefore take four chains and its ``axil_clk`` registers one. The flow
shares the top's free chain ports among the domains by their flop counts and cuts each domain into chains
of equal length. In the RTL the top's own scan outputs are tied low, and the flow stitches the chains.
Clock gates take ``scan_en`` on their test enable.

The chain lengths below come from run top-scan-chains-1, which took the top through global placement on
the views of slice-final-2, and from the scan shift simulation of its netlist.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
   * - 0 to 15, each slice
     - 735, 735, 734, 734
   * - 16
     - 142
   * - 17 to 20
     - 609, 608, 608, 608

March BIST (March C-, solid backgrounds of all zeros and all ones) covers all 24 macros. You start it from
the AXI4-Lite port, and it reports one fail bit per macro. A diagnostic mask inverts the expected data of
chosen macros, so that you can see each fail bit set.

Floorplan
---------

.. code-block:: text

                north: s_tile, s_wgt, s_off, s_axil, irq, clocks, resets
           +-----------------+-------+-----------------+
           |  u_slice0  R0   |       |  u_slice1  MY   |
           |  channels 0-7   |       |  channels 8-15  |
    pt_in  +-----------------+ spine +-----------------+  pt_out
    west   |  u_slice2  MX   |       |  u_slice3  R180 |  east
           |  channels 16-23 |       |  channels 24-31 |
           +-----------------+-------+-----------------+
                south: m_res, scan

The slice's pins lie on its east edge in R0, so every copy faces the spine. Utilization is the synthesized
netlist's instance area, standard cells and macros, over the core area, as the flow's
``CORE_UTILIZATION`` defines it, and release 1.0's slices start at 47%. The die's width and height are odd multiples of
25 um, so that both rails have a bump column and a bump row within 25 um of every edge. The first
estimate was a slice of 136 x 118 um, a spine 48 um wide, horizontal channels of 12 um and a die of about
325 x 275 um. The flow derives the outline from the synthesized areas as follows.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - figure
   * - slice core
     - 8,731 um2 of cells and macros at 47% is 18,577 um2; the height is chosen so that the top's height
       comes to an odd multiple of 25 um
     - 148.6 x 130.7 um
   * - die height
     - 2 x 130.7 + 12 (channel) = 273.4, rounded up to 11 x 25
     - 275 um
   * - die width
     - 2 x 148.6 + 48 (spine) = 345.2, rounded up to 15 x 25
     - 375 um
   * - spine
     - 375 - 2 x 148.6
     - 75.6 um
   * - channels
     - the gap between the two slice rows, as placed
     - 11.34 um

The rounding leaves the spine wider than its logic needs, which gives the north-edge pins and the
pass-through room. This outline becomes a goal of the sign-off when the RTL is frozen.

That is release 1.0's outline, which ``make OUTLINE=1.0`` still builds. From release 1.1 the block uses the
compact outline below (``OUTLINE=compact``, the default). The die is 325 x 275 um, 13% less area than 375 x 275
um, and the slice's width is set by the pass-through legs rather than by a fixed utilization. A leg is
unrepeated wire from the die's edge to its port buffer at the channel's mouth, about 7 um longer than a slice is
wide, and its own resistance and capacitance make most of its slew. At 47% the slice stays 148.6 um wide and the
legs 155 um long, which put 7 input legs at 0.340 ns against the 0.32 ns limit at SS in release 1.0.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - figure
   * - die
     - 2 x 129.6 + 48 (the smallest spine) + 2 x 1.08 (core margins) = 309.4, rounded up to 13 x 25; the
       height stays 11 x 25
     - 325 x 275 um
   * - slice height
     - as in release 1.0, fitted to the die's height
     - 130.680 um (128.52 um of rows)
   * - slice width
     - 8,826.9 um2 of synthesized cells and macros at 54% is 16,346 um2 of core, over 128.52 um of rows, plus
       the margins, rounded up to 0.432 um
     - 129.600 um
   * - spine
     - 325 - 2 x 1.08 - 2 x 129.6
     - 63.64 um
   * - channels
     - the gap between the two slice rows, as placed
     - 11.26 um
   * - pass-through leg
     - from the die's edge to the port buffer at the mouth
     - 136 to 137 um
   * - spine utilization
     - 1,465 um2 of the top's synthesized cells over 14,340 um2 of spine rows (release 1.0's final top had
       2,541 um2 of cells, 17.7% of these rows)
     - 10.2%
   * - north-edge pins
     - 696 pins on the 2,319 M5 and M7 tracks within the spine
     - 30% of the tracks
   * - channels' latitude
     - each pass-through stage takes about 18 to 19 um of spine beside its slice (keep-out, mouth, gap and three
       register columns), so both take about 37 um
     - 26.7 um left for the reduction and the clock buffers

At the 51% that a 145 um leg would allow, the slice is 136.9 um wide and the spine 48.9 um, which leaves 11.7 um
at the channels' latitude. Routed and extracted alone on the clock-tree database, the worst input leg read
313.8 ps there and 292.3 ps at 54%, and both slices and both tops routed globally without overflow. The
record *Compact outline* gives the runs. 54% keeps 28 ps under the limit at the cost of a denser slice, and
the die is the same, so the slice is 129.6 um wide. The slice's macros stand as in release 1.0: the banks in
two columns at the west edge with the pin channel between them, the weight SRAM beside them and the logic
between the macros and the east-edge pins. Its grid, pins and scan chains follow the new width.

The kit's macros have all their pins on one vertical side, on M4, so they can be mirrored but not rotated.
Inside a slice the four banks stand in two columns of two at the outer edge, pins facing a shared pin
channel between the columns, and the weight SRAM stands beside them with its pins facing the logic. The
swizzle sits next to the banks, the lanes and MAC array between them and the pins. The bank address path
from the cycle 1 register to the farthest bank is about 200 um, so that register is placed between the
pins and the banks.

In the spine, from north to south, lie the stream input registers and the load distributor, the control
and status registers, the offset SRAMs and coordinate generator, the pass-through registers and the
reduction at the channels' latitude, the accumulator SRAMs and the result drain. The north-edge pins lie
within the spine's width, because no signal can cross a slice horizontally above M6. The 256-bit
pass-through runs in the two 12 um channels on M4 and M6. Its first stage sits at the spine's west
side and its second at the east side, with the port buffers beside them. The channels carry a hard
placement blockage, an M2 obstruction and no grid below M7. Each leg, 136 um long in the compact outline and 155 um in release 1.0's, is driven without repeaters.
Its pins lie on two tracks of every three, and the router may put no more legs on a layer than that, so a
leg has at most one neighbour at minimum pitch. With two, coupling was 34 of a leg's 46 fF and put the input
legs over the slew limit.

The pass-through budgets count from the mean clock arrival at the block's registers, like every other port
budget, and the constraints and the sign-off use the same reference. Both stages are clocked from the
balanced tree with the rest of the top's registers. The output leg therefore has 1,000 - 550 - 30 = 420 ps
after that arrival for clock-to-output, the polarity inverter, the port buffer and the leg's wire, and the
input leg has the same 420 ps for the leg, the port buffer and setup. The stages cannot be clocked from an
early branch, because the sign-off holds every register on a port path to within 30 ps of the mean arrival
on ASAP7. The chip's integrator balances the clock at the block's ``core_clk`` pin to the block's latency,
which its Liberty view gives at each corner, so that the mean arrival inside the block lines up with the
chip's registers at both ends of the bus. Run top-early-branch, in the run record *Top clock tree and the
pass-through branch*, built the early branch, missed every pass-through budget by about 300 ps and ran out
of hold buffers, which settled this reference.

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - layers
   * - slice
     - M1 and M2 followpins, M5 and M6 straps, macro grids on M4 to M5, supply pins on M6
   * - top
     - M1 and M2 followpins and M5 and M6 straps in the spine, M7 straps over the spine, the slices and the
       SRAMs, M8 and M9 mesh of 2 um straps

VDD and VSS bumps each lie on a 50 um grid, the VSS grid offset by 25 um in x and y, and land on M9. The
bump map is aligned to the die's origin, with a VDD bump there. Each bump is modelled as a 16 um pad, with
a source point on every M9 strap under it, and every bump whose pad overlaps the die is a source. The top's
four macros are spread along the spine, one to a 50 um bump cell, each next to a VDD and a VSS bump.

The static drop limit of 3% per rail at 1.25 times the virus power is shared between the levels, since
their drops add: 0.5% for a slice and 1.9% for the top at virus power, (0.5 + 1.9) x 1.25 = 3.0%.

The top's mesh gives every bump column and row a bus of six 2 um straps of its own net, 4.17 um apart and
centred on it, on M9 over the columns and on M8 along the rows. Four straps lie under every pad, two under
the pads at the die's edges, and the two nets' buses alternate every 25 um, so each layer is about half
covered. Over each slice the top's M7 pairs (0.544 um) repeat every 5.4 um and land on the slice's M6 pins
with 28-cut V6 arrays. Over each of the top's SRAMs they repeat every 2.16 um, and the spine keeps one pair
every 10.8 um for its signals.

Sign-off draws a slice's whole current (38.65 mW in run top-signoff-1, 55 mA per rail) at the middle of
its M6 pins. That point lies under a bump column of one net and 25 um from the nearest column of the other,
whose current crosses those 25 um on M8, so most of the top's budget is spent there. The M7 strap of that
net is placed on the slice's centre line, VDD over the west slices and VSS over the east ones, to keep the
pins' own share small. The table gives the budget for the worst slice of either rail, split by the layer that carries the
current, against the 1.9% (13.3 mV) of the top.

.. list-table::
   :header-rows: 1

   * - path
     - budget (mV)
   * - bump pad along M9
     - 1.0
   * - V8, M9 to M8
     - 0.5
   * - M8, from the bump column to the slice's centre line
     - 5.0
   * - V7, M8 to M7
     - 0.5
   * - M7, along the strap to the pins
     - 1.5
   * - V6, M7 to the slice's M6 pins
     - 1.0
   * - the slice's M6 pins to their middle
     - 3.0
   * - total, with 0.8 mV in reserve
     - 12.5

The top's SRAMs draw their current through the spine's lower layers, and an accumulator SRAM (5.5 mW) is
budgeted 3 mV below M6 within the same total. The layer split of each run and the grid that set these
figures are in the run record *Top power grid from its drop budget*.

Budgets and sizing
------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells
     - slice 26,000 estimated, 37,000 at trial synthesis (ceiling 52,000); top 16,000 (ceiling 32,000)
   * - static IR drop at virus power
     - slice 0.5%, top 1.9% per rail
   * - SLVT
     - at most 32% of each level's cells
   * - channels
     - at most 12 um
   * - throughput
     - 990 samples per 1,000 cycles or more, first to last issue of the workload's job
   * - uncertainty
     - setup 30 ps, hold 8 ps, with 5% OCV, at SS and FF

Port budgets are 450 ps for the north streams, 900 ps for the AXI4-Lite port and ``irq``, 400 ps for the
results, 550 ps for the pass-through and 3.0 ns for scan in shift mode, each counted from the mean clock
arrival at the registers. A slice budgets 500 ps each way on its functional ports. Its registers sit at the
pins, so it needs only a few tens of picoseconds inside, and the top's register, the wire and its buffers
get the other half of the cycle.

``COLUMNS`` is set after the first synthesis to the value in 1 to 2 that comes nearest 26,000 slice
cells. The first synthesis of the slice in the flow gave 43,735 cells with 2 columns and 37,122 with 1, so
``COLUMNS`` is 1. Both counts lie well above the estimate, because ASAP7's flip-flops have only an inverted
output and the 24 fraction multipliers, which do not depend on ``COLUMNS``, take about 24,000 cells. The
slice estimate is therefore corrected to 37,000 cells, still inside the ceiling of 52,000. The run record
*Trial synthesis* in ``runs/`` gives the counts. The accumulator word holds two 32-bit sums, so 3 columns
would need a wider accumulator.
