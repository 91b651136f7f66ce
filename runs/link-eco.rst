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
