top-area: the top's starting utilization
========================================

The target is 52% starting utilization at the top (+-1.5 in the area
report), standard cells and SRAMs over the core less the partitions'
footprints, on the outline that the limits hold as a goal (at most
3,710.40 x 1,855.20 um). Release 1.0 measures 54.39% (485,149 um2 of
cells and 902,805 um2 of SRAMs in 2,551,656 um2): the outline was set at
52% on the first full pass, and the handoff, the capture banks and the
arbiter's two slots a link came later (doc/specification.rst, Size).
53.5% allows at most about 462,400 um2 of cells, 22,700 um2 (4.7%) fewer
than the release has.

Each figure below is the area report's (``scripts/area_report.sh
--top-floorplan``) on the variant's ``2_floorplan.odb``; the cell mix is an
odb count of the same database.

Where the area is
-----------------

Release 1.0's floorplan database holds 5,441 scan flops (``sg13g2_sdfrbpq_1``,
345,525 um2, 71%), 1,551 tie cells (11,257 um2) and the rest logic. 1,455
of the tie cells drive one SRAM pin each: the BIST inputs, the write masks
held high, the unused data bits of the table SRAMs and the write inputs of
the statistics SRAMs' read port, since
the floorplan's ``repair_tie_fanout`` gives every tied pin a cell of its
own.

top-area-1 (variant u1): shared tie cells
-----------------------------------------

``flow/bxtr_top/tie_share.tcl`` (``TIE_SHARE = 1``), after the scan flops
at the floorplan, hangs the tied pins of each SRAM and level on one tie
cell per 8 pins within 40 um along the pin edge:

::

   tie_share: 12 SRAM pin groups, 1551 tie cells before, 1223 removed,
     232 tie cells now serve the SRAMs' tied pins

Cells 476,273 um2 (-8,876), starting utilization 54.05%: still a miss.

The rest of the flow then places anew. Routed with the release flow (6
threads) and read by sign-off's slack, electrical, clocks and antenna
checks alone (``signoff run --only``, look-u1): setup -1.088 ns on 75
endpoints (``u_ctx.u_sweep.state[1]`` to ``u_ctx.u_desc.key[27]``; the
release flow's base, s31, read -0.243 ns on 24), one antenna net, 15 slew
and 9 capacitance pins; the global route's repair had left -0.467 ns
against the release flow's -0.101. After the flow's repair round (variant
u1e, the same checks, look-u1e): setup +0.016 ns, hold +0.052 ns, antenna
and clocks pass, and one capacitance pin is over, ``u_exp_clk.u_delay/X``
at 327.7 fF against 300: the forwarded clock's delay cell, which has no
fixed place, stood 1.45 mm from the ``exp_clk`` port (113 um on release
1.0), so its own output drives the long wire. Not a sign-off, and not
kept: ``TIE_SHARE`` is 0 in the flow. Pinning that cell beside its port is
the fix for the next placement change.

top-area-2 (variant u2): the default ABC script as well
-------------------------------------------------------

The same with ``ABC_AREA = 0`` (synthesis and floorplan only): 471,160 um2,
53.85%, still a miss. The mapping trades 1,207 ``mux2_1`` and 384
``mux4_1`` for NAND and AOI cells, and 'signoff help closing' reports the
default script 1.25 ns slower on one design of this kit; the top's
setup margin at release 1.0 is 0.063 ns. Not taken further.

What limits it
--------------

Scan flops are 73% of the cells after both steps, and every one serves a
chain. The remaining 13,900 um2 after the shared tie cells (8,800 after
both steps) would have to come out of the
architecture (registers of the handoff, the arbiter or the export), which
the review's findings added to meet the rate and the routing room, or
from a larger outline, which the limits forbid. The miss stays listed.
