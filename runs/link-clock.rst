link-clock: a short clk_port tree and one repair stage
=====================================================

The partition's clk_port tree took 1.85 to 2.13 ns at the slow corner from
its pin, where the plan gives it 1.2 ns. All figures below come from the
RTL of commit ``8ea1add`` (clean tree, synthesized at 08:41), on one
placement that both flows share. The working tree's RTL changed at about
08:50 (``dq_first`` and a 64-bit ``dq_data``); none of these runs used it
beyond a floorplan that checked the pin script on the new ports.

Cause
-----

Read stage by stage at the slow corner after the tree (placement
parasitics), the slowest clk_port path had 14 cells between the pin and the
register, every one a ``sg13g2_buf_16`` but for the clock gate::

   wire clk_port -> clkbuf_0_clk_port/A 0.241
     cell 0.229 (slew in 0.313)                 root at 547, 684
   clkbuf_0 0.471, delaybuf_34 0.584, clkbuf_1_0_0 0.691, clkbuf_1_0_1 0.827,
   delaybuf_33 0.935, clkbuf_2_0__f 1.064, delaybuf_32 1.203, clkbuf_leaf_6 1.321
   u_mask_gate (sg13g2_slgcp_1) 1.587
   four buffers below the gate for its 32 registers             2.170

The time went in four places:

* The tree builder puts its root at the middle of the sinks, about 800 um
  from the pins in the north-east corner, and leaves that wire to the
  driver outside the pin. It cost 0.47 ns before the first buffer's output.
  rx_wclk crossed 1,600 um with one repeater and reached its root at
  0.82 ns.
* The builder estimated every clock wire at the platform's average
  2.49 ohm/um, and the router put the clock nets on any layer.
* ``CTS_BUF_DISTANCE = 100`` gave each gated tree of 32 registers four
  levels of buffers, and the H-tree to the gates two more.
* The latency balancer (41 delay buffers) judges branches before the
  tree's wires are estimated. It put up to three delay buffers above most
  filter gates, whose registers then arrived 0.1 to 0.15 ns after the
  slowest branch without a delay buffer (``u_queue.head_clk``).

Neither the clock gates (82 ``sg13g2_slgcp_1``, 0.19 to 0.26 ns each) nor
the cluster size (Liberty's fanout limit of 8) left room to move.

Fix
---

* The clock nets route on Metal4 and Metal5 (``set_routing_layers
  -clock``, ``clock_rules.tcl``), and the tree builder and every repair
  up to global routing estimate them there (``pre_cts.tcl``).
* ``CTS_BUF_DISTANCE = 300`` and ``CTS_CLUSTER_DIAMETER = 100``.
* After the tree (``post_cts.tcl``): the cells that a clock pin drives move
  beside the pin (``clock_root.tcl``); a clock buffer over the fanout
  limit of 8 gets a level of buffers of its own kind (``clock_fanout.tcl``,
  three queue roots that drove 16 and 32 leaves at the longer distance);
  and a delay buffer is taken out wherever every register below it stays
  within 0.2 ns of the slowest branch without one (``clock_trim.tcl``).

Other settings tried on the same placement, clk_port at slow:

.. list-table::
   :header-rows: 1

   * - Setting
     - Arrival at registers (ns)
   * - ``-no_insertion_delay``
     - 1.279 to 2.398
   * - ``-delay_buffer_derate`` 0 or 0.5, ``-balance_levels``, a buf_8 list
     - no change
   * - macro clustering of 8 within 400 um
     - 1.571 to 1.948
   * - ``-branching_point_buffers_distance 20`` (fanout met)
     - 1.652 to 1.885
   * - a new buf_16 at the pin instead of moving the roots
     - 1.458 to 1.806
   * - trim window 0.25 ns
     - 1.125 to 1.433 (skew 0.308)

Repair flow
-----------

The partition closed through six chained repair rounds, the last one with
an SRAM pin named. The flow now repairs with margins against sign-off:
35% on slew and capacitance, 0.5 ns of setup and 0.05 ns of hold up
to global routing. The repair at global routing runs in
``post_global_route.tcl``, since the flow's own one stopped at its
incremental route (GRT-0116 on a few gcells in the band between the
SRAMs). ``link-eco`` is then one stage on sign-off's parasitics of the
routed base, in the folder ``repair``: shift-mode hold in a session of its
own, then the functional repair, which splits every net with a pin over a
slew or capacitance limit or within 5% of it (found by
``report_check_types`` on those parasitics), and routes the changed nets.

Results
-------

Insertion from the pin, at the registers and the SRAM clock pins. The figures
at the tree are the flow's placement estimate (the platform's clock wire
before, Metal4 and Metal5 after), those at global route its estimate on the
global routes, and the routed ones read sign-off's extracted parasitics of
each corner on the repaired layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk_port at the tree, slow
     - 1.737 to 2.188 ns, skew 0.451
     - 1.215 to 1.447 ns, skew 0.233
   * - clk_port at the tree, fast
     - 0.821 to 1.096 ns
     - 0.547 to 0.692 ns
   * - SRAM clock pins at the tree, slow
     - 1.972 to 2.055 ns
     - 1.316 to 1.344 ns
   * - rx_wclk at the tree, slow and fast
     - 1.574 to 1.740 ns, 0.840 to 0.926 ns
     - 1.150 to 1.330 ns, 0.570 to 0.655 ns
   * - cells from pin to register, clk_port and rx_wclk
     - 10 to 14, 8 to 9
     - 6 to 10, 7
   * - delay buffers of the balancer
     - 41
     - 32 placed, 11 taken out
   * - clk_port at global route, slow and fast
     -
     - 1.254 to 1.538 ns (skew 0.284), 0.571 to 0.784 ns
   * - rx_wclk at global route, slow and fast
     -
     - 1.167 to 1.360 ns, 0.583 to 0.674 ns
   * - clk_port routed, slow
     - 2.192 ns, skew 0.55 (the partition's six-round layout)
     - 1.399 to 1.769 ns, skew 0.370
   * - clk_port routed, fast
     - 0.991 ns
     - 0.628 to 0.853 ns, skew 0.225
   * - rx_wclk routed, slow and fast
     - 1.498 ns, 0.650 ns
     - 1.265 to 1.439 ns, 0.603 to 0.680 ns

At global routing the flow's own view had no overflow (the first route
needed 6 extra iterations), setup +0.635 ns at slow and +1.859 ns at fast,
hold +0.171 ns and +0.040 ns, and no pin over a slew or capacitance limit.
The tree's clock buffers drive at most 8 loads. The flow's final report on
the routed base read setup +0.28 ns.

Sign-off's parasitics of the routed base read setup -0.864 ns at slow
(5 of 8,044 endpoints, from ``u_delim`` header words into the ``u_regs``
counters), hold +0.004 ns, 36 pins over the slew limit and 5 over
capacitance at slow, one SRAM output at 68.6 fF against 64 at typical, and
two scan inputs without a port buffer; clocks and antennas passed::

   fail setup/func/slow_1p08V_125C: -0.86442 ns (at least 0),
     u_delim.g_header[2].header_word[23]$_DFF_PN0_/Q to u_regs.counter[178]$_DFFE_PN0P_/D

The repair stage on those parasitics (``make link-eco``) mended the shift
mode's hold first (5 hold buffers; worst +0.013 ns before, with 42
endpoints under the 0.05 ns margin), buffered both scan inputs, found 76
pins over a limit or within 5% of it, inserted 87 buffers and resized 80
cells, split 42 nets, added 18 hold buffers, and routed the 369 changed
nets to 0 markers with no antenna left. Its own view on the incremental
global route read setup +1.285 ns. Sign-off of the result:

``signoff run`` on the repaired layout (a copy of the partition's
configuration with its paths in the experiment's folder, ``-D
stage=repair``) took 26 minutes and ended SIGNOFF FAIL: 22 checks passed,
electrical, clocks, antenna, routing, DRC, LVS, equivalence and crossings
among them::

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.40404 ns (at least 0),
         u_delim.g_header[2].header_word[23]$_DFF_PN0_/Q to u_regs.counter[178]$_DFFE_PN0P_/D;
         4 of 8044 endpoints miss, by 0.8184 ns in all
   figures: ... cell_area_um2=4.2957e+05 wire_length_um=1.9473e+06
            setup_slack_ns=-0.40404 hold_slack_ns=0.048763

Gate-level simulation, RTL match, power, IR drop, sdc and constrained
failed on the working tree's new ``dq_first`` port, which the layout does
not have, and record on the copy's name.

The first routed run of this flow, whose tree still had the builder's three
over-fanout roots, went through the same stage: slack (setup +0.453 ns,
hold +0.039 ns), clocks and antennas passed, and electrical failed on those
three clock roots and on 4 slew and 2 capacitance pins of nets that the
stage had routed anew.

Failed or unchecked
-------------------

* The insertion target of 1.3 ns is not met. Routed, clk_port reaches its
  registers at 1.399 to 1.769 ns at slow, with 0.370 ns of skew against
  0.3. The slowest registers are the 469 ungated ones (``u_regs``,
  ``u_queue``), whose own tree spreads 0.32 ns once routed, so the trim
  keeps their four delay buffers. Routing adds 0.2 to 0.3 ns to the
  estimate at the tree, most of it on leaf wires of 200 um and more.
* One repair stage does not close setup at sign-off. With a setup margin
  of 0.3 ns the worst path after it, the same ``u_delim`` header word into
  ``u_regs.counter[178]``, has a ``sg13g2_nor4_2`` on 128 fF (1.47 ns) and
  launches 0.29 ns after its capture clock (-0.404 ns, 4 endpoints). The
  stage run again from the same base with 0.8 ns (``repair2``, now the
  setting) left -0.156 ns on that one endpoint, with electrical met and
  hold +0.047 ns; only parasitics, slack and electrical were run on it.
* The RTL-dependent checks (gate-level simulation, power and IR drop, the
  bench and the RTL match) read the working tree's new ports and could not
  run on a layout of the older RTL, so they count as failed here.
* The shift mode's clock figures were not read separately; its trees are
  the same.
