Flat timing's port reference
============================

Run flat-timing-6 (``scripts/flat_timing.tcl`` on the layouts and extractions of slice-signoff-6 and
top-signoff-8) failed hold at FF by 1.1 ps on one pass-through input leg, which passes in the top's sign-off
at +4.1 ps::

   FLAT RESULT func FF 207.9 0.0 -1.1 -1.1
   Startpoint: pt_in_data[181] (input port clocked by core_clk)
   Endpoint: u_passthrough/west_data[181]$_DFF_P_
     323.2 ^ u_slice0/clkbuf_2_1__f_u_mac_array/_06063_/Y (BUFx16f_ASAP7_75t_L)
     324.2 ^ u_slice0/u_mac_array/gen_column[0].half_s10[34]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     324.2 v input external delay

Cause
-----

The top's port constraints take each budget's reference from sign-off's ``at_mean_arrival``: the register
whose rising clock arrival lies nearest the mean over the registers that the clock reaches. Sign-off reads
the top with the slices as hardened blocks and leaves them out of that mean, as it leaves out every macro;
its reference at FF in top-signoff-8 is ``u_reduce/acc_addr_line[4][6]``, at the mean of 353.3 ps over the
top's 2,435 ``core_clk`` registers. Flat timing reads the same constraints on the flat netlist, where the
slices' registers count as well, and the helper picked a register inside ``u_slice0`` whose early arrival
(324.2 ps) stood 29 ps before the top's reference. The leg's hold budget then counted from that earlier edge.
The specification and the interface count every port budget from the mean arrival at the block's
registers as the top's sign-off measures it, and the chip's clock is balanced to that, so the flat check read
a budget that the block does not state.

Fix
---

``scripts/flat_timing.tcl`` defines ``flat_port_reference``, which applies the same rule (the register
nearest the mean, ranked as ``at_mean_arrival`` ranks them) to the registers outside the slices, with the
SRAMs left out. ``flow/constraints/dcn_top.ports.sdc`` calls it in place of ``at_mean_arrival`` where it is
defined, at the same point, so that the drivers and derates are set as at sign-off. A first version computed
the reference before the ports' constraints were read; without the clock port's driving cell the mean came
out 23 ps early at FF (323.1 ps against sign-off's 346.6 ps in a top-only session of the same database
without drivers, and 353.3 ps with them), so the call had to move into the constraints. Each session now logs
the mean over the top's registers, the mean over all registers and the register chosen.
``FLAT_REFERENCE=all`` keeps sign-off's helper over every register, for comparison, and any other value stops
the check.

Figures
-------

Both runs on the layouts and extractions of slice-signoff-6 and top-signoff-8, with the fix's commit.

.. list-table::
   :header-rows: 1

   * - run, reference
     - ``core_clk`` reference, FF, func
     - func SS setup, hold (ps)
     - func FF hold (ps)
     - shift SS, FF hold (ps)
     - slew, SS
   * - flat-timing-7, top's registers
     - ``u_reduce/acc_addr_line[4][6]``, mean 353.3 ps over 2,435 registers
     - +10.4, +10.1
     - +4.1
     - +20.0, +7.8
     - 7 pins over, worst ``input123/A``
   * - flat-timing-8, ``FLAT_REFERENCE=all``
     - a register inside ``u_slice0`` (as flat-timing-6)
     - +12.3, +10.1
     - -1.1
     - +24.7, +7.1
     - 7 pins over, worst ``input123/A``

With the top's reference, flat timing picks the register that sign-off picked (at SS, the mean is 594.0 ps,
as sign-off's level figures give), and its setup and hold equal the top's sign-off: +10.4 ps setup at SS and
+4.1 ps hold at FF, on the same leg. No path inside the slices has less hold slack than that leg in the flat
design.
Flat timing still fails, on the 7 pass-through input legs over the slew limit at SS, which are the top's open
electrical item.

The release run's flat timing (flat-timing-9, on slice-signoff-7 and top-signoff-9 at commit abf3f75) gives
the figures of flat-timing-7 to the tenth of a ps, on databases equal to the ones before.
