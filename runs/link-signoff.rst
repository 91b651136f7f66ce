link-signoff: the first whole sign-off of the routed partition
=================================================================

``signoff run signoff/bxtr_link.toml`` on the finish stage of link-route-2
(partition RTL and flow settings of commit ``91c32be``) took 16 minutes.
Placement, macros, grid, routing, antenna, DRC, LVS, corners, equivalence,
constraints, exceptions and SDC passed. What failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
   * - slack
     - setup -3.590 ns at slow (46 of 8,044 endpoints), hold -0.007 ns at
       fast, shift-mode hold -0.065 ns
     - long detoured nets in the filter banks driven by small gates
       (a nor4_1 on 145 fF, 3.7 ns of slew), from ``u_delim`` header words
       to the ``u_regs`` counters
   * - electrical
     - 271 pins over the slew limit, 26 over the capacitance limit
     - the same nets; the flow's last repair saw global-route estimates
   * - clocks
     - clock-pin slew 261 ps at typical on 11 pins (limit 150)
     - filter mask clocks below their gates
   * - parasitics
     - 6 nets without full parasitics
     - the scan-out buffers' names held brackets, which the parasitics
       reader did not match
   * - bench, gatesim, power, ir, mutants, coverage
     - the bench did not build
     - the top's memories had no ``[[macro]]`` entry here
   * - rtl, structure, crossings
     - resets declared synchronous, ``test_mode`` unread, no crossing entries
     - configuration

The flow's own final report read -2.01 ns on nominal extraction, against
+0.21 ns at global route: detailed routing lengthened the nets in the
crowded filter banks. The configuration was mended and the repair stage
``flow/common/eco.tcl`` was written to mend slew, capacitance, setup and hold
on the extracted wires of the routed database (link-eco).
