Slice detailed route
====================

The slice routes on M2 to M6, with clock nets from M4 up, after fill cells take every free site
(``flow/scripts/route.tcl``).

Rounds without a cap
--------------------

Run slice-route-1 came down to 3 markers by round 20 and then held 2 or 3 markers to round 39, while the
router's memory grew from 15 GB to over 31 GB in its stubborn-tile rounds. The run was stopped when the
machine ran out of memory with the top routing beside it. Rounds are now capped at 20, and a route repair
stage (``flow/scripts/eco_route.tcl``) takes the markers' nets out and routes them again.

Capped route
------------

Run slice-route-2 ran alone on 8 threads in 49 minutes, with a peak of 32.6 GB, and left 3 markers::

   [INFO DRT-0267] cpu time = 05:41:12, elapsed time = 00:47:05, memory = 30215.40 (MB), peak = 32595.78 (MB)
   [INFO ANT-0002] Found 0 net violations.
   Detailed route: 3 violations left

   violation type: Metal Spacing
           srcs: net:net2209 net:VSS
           bbox = (93.1500, 16.2160) - (93.1560, 16.2170) on Layer M3
   violation type: Metal Spacing
           srcs: net:bank_rdata\[192\] inst:u_bank1/u_ram
           bbox = (27.8000, 65.2320) - (27.8240, 65.2800) on Layer M4
   violation type: Metal Spacing
           srcs: net:bank_rdata\[128\] inst:u_bank0/u_ram
           bbox = (17.7760, 65.2320) - (17.8000, 65.2800) on Layer M4

The wires total 197,315 um (M2 57,290, M3 72,040, M4 43,278, M5 14,859, M6 9,846) with 381,019 vias.
Two of the markers are read-data wires against the SRAMs' M4 pin shapes, one wire per bank.

Route repair
------------

The first repair run found only one of the three nets, since the database keeps the escaped bus names
that the router prints. It now looks a name up in both forms. The next run stopped in the router's first
round on a pin whose net it had not touched::

   [ERROR DRT-1231] Pin bank_word_s3\[73\]$_SDFFCE_PP0P_/SE does not have access point

The repair now reads the router's messages, takes the blocked pin's net out as well and starts the router
again, up to six times.
