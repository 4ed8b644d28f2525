RTL freeze
==========

The RTL is frozen at commit 35891e8. ``rtl/`` and ``models/`` have not changed since, and a change to
either now needs a new entry here with the report or failing test that calls for it.

The first full pass called for no RTL change. Its functional failures on the slice's final netlist came
from the flow's scan chain reorder, which moved a buffer shared with mission logic, and were mended in
the flow (``runs/slice_signoff.rst``). The bench's line and branch coverage is 100% at both levels in CI
(``make bench``), above the 90% that the freeze asks for.

The outline that the slices' 47% utilization gives is derived in the specification (section "Floorplan",
die outline table): a slice of 148.6 x 130.7 um and a die of 375 x 275 um. Both outlines are now goals of
the sign-off, as ``die_area_um2`` bounds in ``signoff/dcn_slice.toml`` and ``signoff/dcn_top.toml``.
