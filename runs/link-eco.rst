link-eco: repair of the routed partition
========================================

The repair stage (``make link-eco``, ``flow/common/eco.tcl``) loads the
finished partition, extracts its wires with the kit's rules, repairs slew,
capacitance, setup and hold, and routes again only the nets whose pins
changed. On the extracted wires the repair closed setup in the session's own
view::

   worst slack max -2.014                (before, nominal extraction)
   Inserted 91 buffers in 181 nets.       (175 slew, 45 capacitance misses)
   final | ... | 0.270 | ... u_regs.counter[178]     (setup, margin 0.3 ns)
   Inserted 42 hold buffers.

Rerouting did not succeed, in five attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Global routing of the changed nets
     - Detailed routing
   * - 1
     - incremental, 50 minutes on one thread
     - stopped with DRT-1010 (non-orthogonal wire) on nets kept from the
       routed block, all on SRAM and port pins
   * - 2
     - plain, 3 minutes
     - stopped with DRT-1010 as in attempt 1
   * - 3
     - plain, with those nets rerouted as well: 3 overflowed gcells
     - stopped: the plain router does not accept congestion by default
   * - 4
     - plain, 661,766 um for the unrouted nets
     - 195,480 markers at 60% of the first pass: the plain router ignores
       the wires that stay
   * - 5
     - incremental, 10 rounds: 1,012 nets, 1,334 overflowed gcells
     - 103,247 markers at 40% of the first pass, stopped

The changed nets lie in the filter banks, where Metal2 was already the
limit of the first detailed route (six hours to converge, link-route). A
repair there cannot be routed in place, so the partition stays as routed
in link-route-2, with the misses of link-signoff. The fix is in placement:
pad or spread the filter banks so that their nets route short, then repair
the timing that remains. The stage stays in the flow, since its repair step
and its rules for choosing the nets to reroute worked.

Repair rounds on the partition of link-route-3
----------------------------------------------

With the partition routing in a quarter of an hour, the repair stage no
longer routes only the changed nets: it removes every signal wire and
routes the repaired placement whole. Rerouting only the changed nets of
link-route-3 (1,973 nets) started detailed routing with 103,380 markers
again and was stopped; the whole route converged in the same passes as the
flow's own.

The first round (``make link-eco``) repairs on the flow's extraction. In
its view setup reached +0.672 ns against its 0.8 ns margin, and the routed
result read -0.450 ns in the flow's final report, but sign-off read
-1.791 ns on 17 endpoints (link-signoff-4), on the same filter-to-counter
paths::

   _10104_/Y (sg13g2_nand4_1)   179.1 fF   slew 3.249   delay 3.303
   _10868_/Y (sg13g2_nor4_1)     42.4 fF   slew 1.385   delay 1.779

Sign-off's extraction gives each via cut a resistance, and its slow corner
more capacitance, so small gates on long nets read much slower there. The
second round (``make link-eco2``) reads sign-off's parasitics of the first
round for each corner (``signoff run ... --only parasitics -D stage=eco``,
44 s) and repairs on them: from -1.791 ns to +0.761 ns in its view, 15
cells resized, 18 buffers and 3 hold buffers added. Its routed result
reads +0.900 ns setup and +0.023 ns hold in the flow's final report, with
8 slew misses and none of capacitance. It is the partition's final layout;
its sign-off run is link-signoff-5.

Rounds three to six: shift-mode hold, then incremental repairs
--------------------------------------------------------------

The second round left shift-mode hold (-0.090 ns on the word FIFO's first
synchronizer stages), 18 slew and 2 capacitance pins, clock-pin slew on 2
flops, and two scan inputs without a port buffer. Each round below reads
sign-off's parasitics of the round before (``signoff run ... --only
parasitics -D stage=...``), and its figures are from a sign-off run of the
slack, electrical, clock and antenna checks on its layout
(``--only parasitics,slack,electrical,clocks,antenna``).

.. list-table::
   :header-rows: 1

   * - Round
     - What it does
     - Changes
     - Result at sign-off
   * - eco3 (``make link-eco3``)
     - shift-mode hold in a session that reads the shift constraints alone
       (``eco_hold.tcl``); then the functional repair with port buffers and
       registers moved off inner clock nets; every wire removed, routed whole
     - 6 shift hold buffers; 3 port buffers; 7 registers from level-4
       clock nets to leaf nets; 10 buffers, 8 resized, 1 hold buffer;
       24 diodes; 0 markers after 12 passes
     - shift hold, clock-pin slew and port buffers met; setup -0.047 ns
       (1 endpoint); 29 slew and 7 capacitance pins on nets routed anew
   * - eco4 (``make link-eco4``)
     - functional repair, unchanged cells held in place and unchanged nets
       keeping their wires; the changed nets routed by the incremental
       global route and the detailed router (``eco_incremental.tcl``)
     - 9 buffers, 8 resized, 25 hold buffers; wires of 88 nets removed
     - setup +0.734 ns, hold met; 27 slew and 4 capacitance pins;
       3 antenna nets
   * - eco5 (``make link-eco5``)
     - as eco4, and each net over the slew or capacitance limit split by a
       buf_4 repeater at its middle; antenna rounds on the routed wires
     - 2 buffers, 17 nets split, 1 hold buffer; 8 diodes in two rounds
     - setup +0.749 ns; slew met; 1 capacitance pin (an SRAM output at
       64.5 fF against 64); antennas met
   * - eco6 (``make link-eco6``)
     - as eco5, with that SRAM output named (the flow's timer reads it just
       under the limit)
     - 3 buffers, 1 net split; wires of 6 nets removed
     - setup +0.711 ns, hold +0.050 ns; slew, capacitance, clocks and
       antennas met

repair_design left the detoured nets as they were: it judges a wire by its
own estimate, which knows nothing of the detour that sign-off's parasitics
show (a nand4_1 310 um from its flop read 3.26 ns of slew through three
rounds). The split by a repeater at the net's middle mended them. The
incremental route took 4 to 11 detailed-route passes and about 8 minutes
a round. Its antenna round first stopped with DRT-0352, since the
antenna repair's own global route marked the guides congested; with
``repair_antennas -allow_congestion`` it routed clean. eco6 is the
partition's final layout; its whole sign-off run is link-signoff-7.
