Interface
=========

This document gives what you see at the ports and registers of ``dcn_top``, in enough detail to verify
the block from it. An edge is a rising edge of the clock that the paragraph names. A transfer on an
AXI4-Stream or AXI4-Lite channel completes at an edge at which both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - engine clock, 1.0 GHz
   * - ``axil_clk``
     - in
     - 1
     -
     - register clock, ``core_clk`` divided by two, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - async
     - engine reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``s_tile_tdata``, ``_tvalid``, ``_tlast``, ``_tready``
     - in, in, in, out
     - 256, 1, 1, 1
     - ``core_clk``
     - tile load
   * - ``s_wgt_tdata``, ``_tvalid``, ``_tlast``, ``_tready``
     - in, in, in, out
     - 256, 1, 1, 1
     - ``core_clk``
     - weight load
   * - ``s_off_tdata``, ``_tvalid``, ``_tlast``, ``_tready``
     - in, in, in, out
     - 64, 1, 1, 1
     - ``core_clk``
     - strip headers and offsets
   * - ``m_res_tdata``, ``_tvalid``, ``_tlast``, ``_tready``
     - out, out, out, in
     - 64, 1, 1, 1
     - ``core_clk``
     - results
   * - ``s_axil_awaddr``, ``_awvalid``, ``_awready``
     - in, in, out
     - 12, 1, 1
     - ``axil_clk``
     - write address
   * - ``s_axil_wdata``, ``_wstrb``, ``_wvalid``, ``_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``axil_clk``
     - write data
   * - ``s_axil_bresp``, ``_bvalid``, ``_bready``
     - out, out, in
     - 2, 1, 1
     - ``axil_clk``
     - write response
   * - ``s_axil_araddr``, ``_arvalid``, ``_arready``
     - in, in, out
     - 12, 1, 1
     - ``axil_clk``
     - read address
   * - ``s_axil_rdata``, ``_rresp``, ``_rvalid``, ``_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axil_clk``
     - read data
   * - ``irq``
     - out
     - 1
     - ``axil_clk``
     - interrupt, active high, level
   * - ``pt_in_data``, ``pt_in_valid``
     - in
     - 256, 1
     - ``core_clk``
     - pass-through from the west
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - 256, 1
     - ``core_clk``
     - pass-through to the east
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - shift
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - shift
     - scan chains 0 to 20 (0 to 15 through the slices, 16 on the top's ``axil_clk`` registers, 17 to 20 on its
       ``core_clk`` registers); ``scan_out`` carries the chains' last flops and is not defined in functional mode

Tie ``scan_en`` and ``scan_mode`` low in functional operation. Every handshake output is driven from
registers through at most one gate, so it changes only shortly after a clock edge. The gate takes the
domain's reset, the BIST_START pulse for all three stream readies and the START pulse for
``s_tile_tready``, so that no beat enters in the cycle in which the BIST begins and no tile beat in the cycle
in which a job begins.

Registers
---------

The registers are 32 bits wide at byte addresses, and address bits 1:0 are ignored. A read of an unused
address returns 0 and a write to one is ignored. Bits outside the listed fields (CONTROL 31:5 and 3:2,
STATUS 31:7 and 3:2, JOB 31:13, BIST_MASK and BIST_FAIL 31:24) read 0 and ignore writes. Both responses are
always OKAY (0). A field marked W1C is cleared by writing 1 to it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - CONTROL
     - 0 START
     - W
     - 0
     - write 1 to start a job; reads 0
   * -
     -
     - 1 BIST_START
     - W
     - 0
     - write 1 to start the memory BIST; reads 0
   * -
     -
     - 4 IRQ_ENABLE
     - R/W
     - 0
     - drives ``irq`` from the status events
   * - 0x004
     - STATUS
     - 0 BUSY
     - R
     - 0
     - a job is running
   * -
     -
     - 1 BIST_BUSY
     - R
     - 0
     - the BIST is running
   * -
     -
     - 4 DONE
     - W1C
     - 0
     - a job has ended and all its results have left on ``m_res``
   * -
     -
     - 5 BIST_DONE
     - W1C
     - 0
     - the BIST has ended and BIST_FAIL holds its result
   * -
     -
     - 6 ABORTED
     - W1C
     - 0
     - a job or the BIST was stopped by a reset of the engine domain
   * - 0x008
     - JOB
     - 7:0 STRIPS_M1
     - R/W
     - 0
     - number of strips minus one (1 to 256 strips)
   * -
     -
     - 12:8 PASSES_M1
     - R/W
     - 0
     - number of passes minus one (1 to 32 passes of one output channel)
   * - 0x00C
     - ISSUE_CYCLES
     - 31:0
     - R
     - 0
     - cycles from the first to the last sample issue of the last completed job, both counted
   * - 0x010
     - BIST_MASK
     - 23:0
     - R/W
     - 0
     - inverts the expected data of each macro whose bit is set, to show its fail bit
   * - 0x014
     - BIST_FAIL
     - 23:0
     - R
     - 0
     - fail bit of each macro in the last BIST that completed; a running or stopped BIST leaves it unchanged

``irq`` is IRQ_ENABLE and (DONE or BIST_DONE or ABORTED), registered on ``axil_clk``, so it follows a
change of those bits one ``axil_clk`` edge later.

The STATUS bits change at the ``axil_clk`` edges below. A read that completes at the edge of a change
returns the value before it.

.. list-table::
   :header-rows: 1

   * - event
     - edge of the change
     - change
   * - START write
     - the write's edge, so that BUSY reads 1 from the next edge
     - BUSY set
   * - BIST_START write
     - the write's edge, so that BIST_BUSY reads 1 from the next edge
     - BIST_BUSY set
   * - job's last result beat accepted
     - the first edge two or more ``core_clk`` cycles after that beat
     - DONE set, ISSUE_CYCLES written, BUSY cleared
   * - end of the BIST
     - the edge after which the stream readies rise again
     - BIST_DONE set, BIST_FAIL written, BIST_BUSY cleared
   * - engine reset (edge A, in ``core_clk`` edges, as in *Resets*)
     - the first edge after ``core_clk`` edge A + 2
     - ABORTED set if BUSY or BIST_BUSY read 1, and BUSY and BIST_BUSY cleared

The macros are numbered for BIST_MASK and BIST_FAIL as follows. Bit 5s + k is bank k (0 to 3) of slice s,
bit 5s + 4 is the weight SRAM of slice s, and bits 20 to 23 are ``u_off0``, ``u_off1``, ``u_acc0`` and
``u_acc1``.

A job's throughput in samples per 1,000 cycles is 1,000 x 9 x PASSES x (total strip length) divided by
ISSUE_CYCLES.

AXI4-Lite port
~~~~~~~~~~~~~~

The port has one write and one read in flight at a time, and its two channels are independent.
AWREADY and WREADY rise together for one cycle, once both AWVALID and WVALID are high and no write
response is waiting, so a master must not wait for one ready before it raises the other valid. BVALID rises
at the next edge and stays high until BREADY. ARREADY rises for one cycle once ARVALID is high and no read
data is waiting, and RVALID rises at the next edge and stays high until RREADY. WSTRB is honoured byte by
byte.

Tile load
---------

Beat n of a load carries pixel n = 32y + x in raster order, and byte ch carries channel ch. The engine
counts beats. The count wraps from 1023 to 0, and a beat with TLAST high sets it back to 0, so a shorter
load rewrites only the first pixels. Either reset and the BIST also clear the count. ``s_tile_tready``
falls just after the edge at which the START write completes, and rises again after the job's last result
beat has been accepted, so beats that arrive after START wait for the end of the job. Every beat that
completes up to and including the START write's edge is part of the job's tile.

Weight load
-----------

Each beat is one field of a weight word. Byte ch is the weight of input channel ch, and four beats make a
word. The words come in the order in which the job reads them: for each strip, for each batch, for each of
the 9 taps (kx fastest), one word, whose field f carries pass f of the batch. A batch has at most four
passes, and the fields beyond its last pass are padding whose value is ignored. Strip after
strip the same sequence is sent again. TLAST is ignored.

The engine holds up to 64 words in a ring, and a word is freed after its last read. The first three beats
of a word are taken even while the ring is full. ``s_wgt_tready`` is low for a word's fourth beat while the
ring is full and in cycles in which the word's write would meet a read of the weight SRAM. Those are single
cycles, except in one-pixel strips, which read the weight SRAM in consecutive cycles. Beats are accepted
whether a job runs or not, except during reset and BIST, and beats sent ahead stay for the next job.

Offsets
-------

A strip is one packet on ``s_off``. Its first beat is a header and the next 9 x L beats are offset words in
bits 31:0, with bits 63:32 ignored. Offset beat k belongs to tap k div L and pixel k mod L of the strip.
TLAST is ignored, since the header gives the length.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - description
   * - 4:0
     - X
     - column of the strip's first output pixel
   * - 12:8
     - Y
     - row of the strip
   * - 20:16
     - LENGTH_M1
     - pixels minus one, 0 to 27; 28 to 31 are taken as 27

Pixel i of the strip is output pixel (X + i, Y), and X + i may exceed 31. All other header bits are ignored.
Strip packets fill two offset slots in turn, and the job takes them in the same order. ``s_off_tready`` is
low while both slots hold strips that have not finished issue. A strip sent beyond the job's count stays
for the next job.

Results
-------

For each batch of each strip, in order, ``m_res`` carries np x L beats. Beat j x L + i of the batch is
the one for batch pass j and pixel i. It carries output pixel (X + i, Y), with the result of output channel
4b + j in bits 31:0 and 0 in bits 63:32, where b is the batch's index in the strip. TLAST is
high on the last beat of each batch. The job ends after its last result beat has been accepted, and
STATUS.DONE is set as *Registers* gives.

You must take results while you send a job's inputs. Issue waits for an accumulator to drain, and the
weight and offset ports wait for issue, so a host that sends all of a job's weights and offsets before it
takes any result stalls for good once the job is longer than the weight ring, the two offset slots and the
two accumulators hold.

Pass-through
------------

``pt_out_data`` and ``pt_out_valid`` equal ``pt_in_data`` and ``pt_in_valid`` as sampled two ``core_clk``
edges earlier. This holds in every cycle, in every state of the engine and through both resets. The bus has
no reset, so its outputs are undefined for the first two edges after power-up.

Both sides of the bus have 550 ps outside the block, counted like every other port budget from the mean
``core_clk`` arrival at the block's registers. ``pt_in`` may change from that arrival on and must be
stable 550 ps after it. ``pt_out`` changes no earlier than that arrival and is stable 450 ps after it.
Balance the chip's clock at the ``core_clk`` pin to the block's clock latency, which the block's Liberty
view gives at each corner as the ``core_clk`` clock tree path, so that this arrival lines up with the
registers at both ends of the bus. Both stages are clocked from the block's balanced tree, within 30 ps of
the mean arrival.

Jobs, BIST and conflicts
------------------------

A job runs from the START write until its last result beat has left. It copies JOB when it starts. You
may write JOB and BIST_MASK at any time, and a change takes effect at the next start.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START while STATUS reads BUSY or BIST_BUSY at that edge
     - ignored
   * - START while the engine domain is in reset
     - ignored
   * - BIST_START while STATUS reads BUSY or BIST_BUSY at that edge, or in the same write as START
     - ignored; a START in the same write takes effect
   * - a read and a write of one register complete at the same edge
     - the read returns the value before the write
   * - a W1C write and the setting event at the same edge
     - the bit stays set
   * - tile beats during a job
     - held off by ``s_tile_tready`` until the job ends
   * - weight beats during a job
     - accepted into free ring words; a word being read is never overwritten
   * - offset beats during a job or at a slot swap
     - accepted into the slot that is not in use; the slot in use is freed after the strip's last issue
   * - stream beats during BIST
     - held off; BIST empties the weight ring and the offset slots and leaves the tile banks undefined

The BIST tests all 24 macros at once with March C- and takes at most 3,000 ``core_clk`` cycles. It copies
BIST_MASK when it starts. At its end STATUS.BIST_DONE is set and BIST_FAIL holds the result. Load the
tile, weights and offsets again after a BIST.

Resets
------

Each reset input is sampled by a two-register synchronizer, which delays assertion and release alike. In
the tables below, edge A is the first edge of the named clock at which the reset input is sampled low, and
edge R the first at which it is sampled high again.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clocks that must run
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - ``core_clk`` and ``axil_clk``
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles
     - ``core_clk`` and ``axil_clk``

``core_rst_n`` alone, with A and R counted in ``core_clk`` edges:

- The engine domain's control enters reset after edge A + 2. ``s_tile_tready``, ``s_wgt_tready``,
  ``s_off_tready`` and ``m_res_tvalid`` are low after edge A + 2, so no transfer on these ports completes at
  edge A + 3 or later. Weight and offset beats that complete at edges A to A + 2 are discarded with the
  job. Tile beats that complete at those edges are written to the tile, which survives the reset. A job
  ends with DONE if DONE is set no later than edge A + 2, and is otherwise aborted with ABORTED, even when
  all its results have left.
- The running job or BIST stops. Its results are lost, the weight ring, the offset slots and the
  accumulators are emptied, and BUSY and BIST_BUSY read 0. STATUS.ABORTED is set if a job or the BIST was
  running, and START and BIST_START are ignored while the domain is in reset.
- The register port keeps working, and the registers keep their values.
- The engine domain leaves reset after edge R + 2. The stream ports stay closed through edge R + 3, so the
  first transfer can complete at edge R + 4.

``axil_rst_n`` alone, with A and R counted in ``axil_clk`` edges:

- The register domain enters reset after edge A + 2. AWREADY, WREADY, BVALID, ARREADY, RVALID and ``irq``
  are low after edge A + 2. A write or read in progress is dropped, and every register returns to its reset
  value.
- The engine domain's control enters reset one ``core_clk`` cycle after ``axil_clk`` edge A + 1, one cycle
  before the register domain, with the same effects as ``core_rst_n`` except that ABORTED is not kept. No
  stream transfer completes after that ``core_clk`` edge. Tile beats that complete before the stream ports
  close are written to the tile.
- The register domain leaves reset after edge R + 2, and the first AXI4-Lite transfer can complete at edge
  R + 4. The engine domain leaves reset one ``core_clk`` cycle after edge R + 1, and its first stream
  transfer can complete two ``core_clk`` edges after that.

Both resets together act as the later of the two releases. Neither reset affects the pass-through. Memory
contents are not cleared, but no state that refers to them survives, so you load the weights and offsets
again after any reset. The tile survives an engine reset.
