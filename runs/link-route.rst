link-route: the partition from the clock tree to detailed routing
=================================================================

In link-route-1 the global route after the tree did not converge::

   Metal2  75454  47124  62.45%  0 / 1 / 39
   Metal5 214184  84789  39.59%  3 / 0 / 72
   Total                          4 / 2 / 134
   [ERROR GRT-0116] Global routing finished with congestion.

The flow kept repeating rounds of 30 extra iterations, each disabling the
non-default rule of a few more gated clock nets, and was stopped after 20
minutes. The overflow lay in the filter logic (x 300 to 700 um) and on
Metal5 beside its straps, where the 0.15 layer adjustment came on top of the
straps' own blockage, and on Metal2, which the 0.65 adjustment had cut to a
third.

link-route-2 placed at a density of 0.58 instead of 0.62 and set the
adjustments to 0.55 on Metal2, 0.45 on Metal3 and 0.10 above. Global
routing then had no overflow (Metal2 62.7%, Metal3 57.9%, Metal4 44.5%,
Metal5 30.8%), setup slack +0.39 ns and 26 hold endpoints before the routed
repair. Detailed routing converges slowly: 4,504 markers after the first
pass, 491 after the seventh, 303 at the last one read, each pass taking about
ten minutes. The markers are Metal2 spacing and shorts in the filter banks
(x 400 to 600 um, y 100 to 600 um), where the value and mask flops of each
filter word and their gated clocks crowd the pins. The next run spreads the
filter banks with cell padding there, so that detailed routing starts from a
less crowded Metal2.

link-route-2 was let run to the end, without the padding. Detailed
routing reached 0 markers after 44 passes and 6 hours 55 minutes (15,078
after the first pass, 303 after the fourteenth, 22 from the twenty-third to
the twenty-seventh, 4 for four passes before the last), then one round of
antenna repair put 647 markers back, which six more passes cleared. The
finish stage gave the GDS in 2 minutes::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 642513 um^2 63% utilization.

The routed database had 19,178 cells and 2,139,740 um of wire. Its whole
sign-off run is recorded in link-signoff.

link-route-3: the gated clock nets without non-default rules
------------------------------------------------------------

The markers that held detailed routing of link-route-2 for thirty passes
were all on the gated clock nets of the filter banks, for example::

   5_route_drc.rpt-25.rpt: 22 markers, 21 Metal2 spacing
     clknet_1_0_0_u_filter.g_filter\[5\].g_word\[0\].mask_clk   8
     clknet_0_u_delim.g_header\[0\].header_clk                  6
     clknet_1_0_0_u_filter.g_filter\[2\].g_word\[4\].mask_clk   5

The tree builder had given 372 clock nets a non-default rule of double
width and spacing, one root for each clock gate (72 of them in the filter
banks alone). A step before global routing (``flow/common/clock_rules.tcl``)
now keeps the rule only on the four nets at the root of the clk_port and
rx_wclk trees. The repairs up to global routing also keep margins for the
detours that detailed routing added (0.3 ns setup, 20% slew and
capacitance), and detailed routing runs on eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - link-route-2
     - link-route-3
   * - Global route overflow, wire length
     - 0, 2,679,717 um
     - 0, 2,522,109 um
   * - Hold endpoints at global route
     - 26 (-1.393 ns TNS)
     - 1 (0 ns)
   * - Detailed route markers by pass
     - 15,078, 4,965, 4,504, 1,359 ... 0 after 44
     - 10,692, 2,591, 2,207, 37, 2, 2, 0
   * - Detailed routing time, antenna rounds included
     - 6 h 55 min (4 threads)
     - 15 min 30 s (8 threads)
   * - Flow's final setup, slow
     - -2.01 ns
     - -0.756 ns (TNS -3.32 ns)
   * - Flow's final slew and capacitance misses
     - 271 and 26 (at sign-off)
     - 66 and 7

The whole flow from synthesis to GDS took 24 minutes. The routed block was
then repaired in two rounds (link-eco).
