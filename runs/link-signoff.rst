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

link-signoff-6: the final partition (eco2)
------------------------------------------

``signoff run signoff/bxtr_link.toml --record`` on the second repair round
of link-route-3, with the bench that waits for the first reset, took 26
minutes and ends SIGNOFF OPEN: 25 checks pass, gate-level simulation (80
runs) among them, and three are open with their rows in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - link-signoff-3
     - link-signoff-4 (eco)
     - link-signoff-6 (eco2)
   * - Setup, slow
     - -3.590 ns, 46 endpoints
     - -1.791 ns, 17 endpoints
     - +0.268 ns
   * - Hold, func, fast
     - -0.007 ns
     - met
     - met
   * - Hold, shift
     - -0.065 ns
     - -0.181 ns
     - -0.090 ns (6 endpoints, write-side synchronizer first stages)
   * - Slew and capacitance pins over, slow
     - 271 and 26
     - 18 and 2 (with the SRAM pin limits)
     - 18 and 2
   * - Clock-pin slew, typical
     - 261 ps, 11 pins
     - met
     - 168 ps, 2 pins
   * - Gate-level runs
     - 18 of 20
     - 18 of 20
     - 20 of 20 items, 80 runs
   * - Wire length
     - 2,139,740 um
     - 2,040,300 um
     - 2,048,300 um

The shift-mode hold misses are on the crossings from rx_wclk into clk_port,
which the func mode does not time for hold, and the repair rounds load the
func mode only. Reading the shift constraints into the repair session after
the func ones stopped OpenROAD (exit 134), so a repair in shift mode needs a
session of its own. The slew and capacitance misses are on nets that the
second round routed anew.

link-signoff-7: the partition signed off (eco6)
-----------------------------------------------

``signoff run signoff/bxtr_link.toml -j 6 --record`` on the layout of the
sixth repair round (runs/link-eco.rst), with no pending row for the
partition, took 17 minutes and ended::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bxtr_link: 28 passed; not applicable: frozen, rebuilt,
     levels, goals, faults, record

with setup +0.711 ns and hold +0.050 ns (worst over both modes and all
corners), power 5.964 mW on the workload at typical, static IR drop
0.042% (VDD) and 0.032% (VSS), 454,740 um2 of cells and 2,055,900 um of
wire. The bench, coverage (100% of lines and branches) and mutants (30 of
30) pass at this level too. The excerpt is from the run's console output.

link-signoff-9: the partition of the two-beat handoff
-----------------------------------------------------

The partition was built again for the two-beat handoff (partition RTL of
commit ``d2aa079``) with the short clk_port tree and the single repair stage
of runs/link-clock.rst: the routed base (link-route-4) read +0.027 ns of
setup on sign-off's parasitics and -0.017 ns of shift-mode hold, and the
repair stage (link-repair) mended both and every pin within 5% of a slew or
capacitance limit. Its whole sign-off, recorded, ends::

   SIGNOFF PASS bxtr_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - link-signoff-7 (first pass)
     - link-signoff-9
   * - setup at slow, func
     - +0.711 ns
     - +0.890 ns
   * - hold at fast
     - +0.050 ns
     - +0.054 ns
   * - clk_port arrival at the registers, slow (mean)
     - about 2.0 ns
     - 1.333 ns
   * - clock skew, port skew
     -
     - 0.329 ns, 0.213 ns
   * - power (workload)
     - 5.964 mW
     - 5.158 mW
   * - IR drop
     - 0.042%
     - 0.069%
   * - cells synthesized, placed
     - 14,133, 19,178
     - 14,119, 18,577
   * - gate-level runs
     - 80 of 80
     - 20 of 20 items

The project's clock report on it (``scripts/clock_report.sh --level
bxtr_link``) passes: clk_port insertion 1.546 ns and skew 0.329 ns, rx_wclk
1.452 ns and 0.154 ns, at slow in func. The scan shift simulation flushes
all three chains intact. An earlier whole run (link-signoff-8) on the same
layout failed bench, coverage, mutants and gate-level simulation while the
bench was being edited, with every layout check passing.
