closure: the misses of the first full pass, by class
====================================================

The first full pass ended with the partition at SIGNOFF PASS (link-signoff-7)
and the top at SIGNOFF OPEN (top-signoff-5). This record follows each class
of miss through the runs of the second pass: the count and the worst figure
before and after each run that changed it, the cause found and the fix.
Figures are sign-off's unless a run of the flow is named.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 23 23

   * - Class
     - Before
     - After
     - Cause
     - Fix
   * - rate
     - 9.181 and 8.745 retire cycles with bench seeds 4 and 6 (8.5 needed)
     - 6.985 and 6.762 (by hand on the bench's build), 6.689 in the
       workload run
     - the arbiter waited after each pop of a backlogged link for a round
       trip between ``clk_core`` and ``clk_port``
     - two slots a link at the top, filled by credits (``d2aa079``)
   * - read-modify-write
     - 6 cycles on an appending insert, 3 *k* + 5 on a keyless entry
       taken in place (scratch simulation of the engine)
     - at most 5 (pipeline model check)
     - the tail's link was queued behind the new entry
     - link first, keyless entries taken only at the tail (``24c77fb``)
   * - partition clock insertion
     - 1.85 to 2.13 ns from the pin (slow)
     - 1.215 to 1.447 ns after the tree, 1.399 to 1.769 ns routed
       (runs/link-clock.rst)
     - root far from the pins, clock wires on any layer, four buffer levels
       on each gated branch, delay buffers from the latency balancer
     - roots beside the pins, clocks on Metal4 and Metal5, 300 um buffer
       distance, delay buffers trimmed
   * - partition repair rounds
     - six chained rounds, the last naming one SRAM pin
     - one stage, targets found by report_check_types
     - the flow's repair ran without margins against sign-off
     - 35% slew and capacitance margins, 0.5 ns setup margin in the flow
   * - top overflow after repair
     - 1,450 gcells (band30r)
     - 161 before repair, and a clean detailed route in 8 passes after the
       repair at global route (top-route-5); the count after the repair's
       incremental route is not reported by the step
     - repaired nets detoured across the partitions at the mouth of the
       export channel; then the SRAM straps, which left 2 to 7 Metal5
       tracks a gcell over the SRAMs, the top's only horizontal layer there
     - context table stacked, arbiter at the mouth (``c894f12``,
       ``69efcac``), SRAM straps every 40 um (``c2850f8``); met in effect,
       the count itself not measured
   * - top setup
     - -13.960 ns on 574 endpoints (top-signoff-5), exp_ready into the
       export data
     - -1.486 ns on 272 endpoints (top-signoff-8, ``read_select`` into
       ``evt_lost``); -10.38 and -6.80 ns in the final reports of
       top-route-3 and -4, without repair at global route
     - the engine's stage D loop spread along two 784 um SRAM edges side by
       side, the decision driving wide loads, and no repair at global
       route, so that the routed nets kept their detours unbuffered
     - stacked table; the decision off the wide loads (``c281ce5``); repair
       at global route (``f9d0254``). The release run (top-signoff-10,
       ``715bd19``) reads -2.654 ns on 292 endpoints: the routed detours
       read 1.7 to 2.2 ns worse than the global route, whose estimate puts
       Metal5 at half the extracted capacitance. With that estimate fitted
       and a buffer at each far partition output (``bc99588``), the release
       run at ``625328d`` (top-signoff-12) reads -2.305 ns on 164
       endpoints (66.1 ns in all against 201.3), C1's read data into the
       queue's read register; top-route-10 had read -1.566 ns, its worst
       path inside the home vector spread down the west channel, and
       holding the home vector in the strip pushed the queue out instead
       (top-route-11, -12); the routed repair (top-eco-2, -3) did not
       finish routing. The C1 read path's cause: C1 stands mirrored with
       its pins on its north edge and its output registers were placed
       under it, so the net went round the partitions (4 mm, 27
       repeaters). With the registers on the pin edge the path is gone,
       but the placement moved and the tick counter and home vector paths
       got worse (top-route-17, -20: -2.481 ns on 245 endpoints); the
       switch is off; moved there after global placement instead, the
       placement stays and setup reads -1.456 ns on 125 endpoints after
       the repair round, but five bridge clock pins miss 150 ps
       (top-route-21, top-eco-7; off). One repair round on the routed top
       is now the last flow stage: -2.341 ns on 144 endpoints, 50.8 ns in
       all, on the release run at ``46a66f1`` (top-signoff-14). With C1's
       registers moved after global placement and the long hclk leaves
       split (top-route-22), a repeater on each slow net of the paths that
       still miss (top-eco-9: -1.456 to -0.852 ns on the same start) and
       hold mended in sessions of the fast corner alone, so that no false
       hold cell lands on a setup path (top-eco-10 to -12): -0.254 ns on 49
       endpoints, 5.2 ns in all (top-eco-12), and the release run at
       ``76b0f3c`` repeats it (top-signoff-16: -0.254 ns on 49, 5.15 ns).
       The endpoints left are weak gates on long wires to logic that
       placement spilled into the rows beside and below the partitions
       (the home vector at y = 37 um); the slow-net step on the paths
       within 0.5 ns of a miss: -0.224 ns on 29 (top-eco-17); with the
       clock steps of top-route-24: -0.249 ns on 8 endpoints, 0.48 ns in
       all (top-eco-22, a variant run); the strip alone during global
       placement overflowed 22,888 gcells (top-route-25). At a placement
       density of 0.50 the south rows stay empty, the global route has no
       overflow and the routed base reads -0.243 ns (top-route-27); after
       the repair round setup is met, +0.092 ns at slow (top-eco-24, a
       variant run), +0.063 ns with the port driver's repeater
       (top-eco-25). Release 1.0 (``cee56ab``, top-signoff-17), whose top
       layout is top-eco-25's by digest: +0.063 ns at slow, every corner
       and mode met; closed
   * - top recovery
     - -0.700 ns (top-signoff-5)
     - -1.805 ns on 507 endpoints (top-signoff-8); -2.749 ns on top-route-3
     - the core reset tree's buffers: 5.24 ns of slew at
       ``core_rst_tree_2_0`` on the stacked floorplan
     - reset trees built in the flow (``a82b3e1``); met on top-signoff-9,
       the release run and top-route-8 to -10, open on top-route-5 only;
       the first routed repair round broke it (-2.428 ns on 2,091
       endpoints, top-eco-4: its fanout fix hung the level-2 reset buffers
       on a size-1 buffer), and the round keeps the reset tree nets as
       routed since (met on top-eco-5 and the release run at ``46a66f1``)
   * - top hold, func
     - -0.445 ns at fast (top-signoff-5)
     - -0.154 ns at fast on 8 endpoints, -0.102 ns at typical
       (top-signoff-8, the event register into the event FIFO)
     - the repair's hold margin of 0.03 ns against sign-off's extraction;
       on the release run the gated event FIFO entries, which the tree
       reaches up to 1.3 ns after their scan predecessors
     - repair at global route; hold margin 0.08 ns (``bc99588``): -0.011
       ns at slow and -0.100 ns at fast on 3 endpoints on the release run
       at ``625328d`` (-0.366 ns at slow at ``715bd19``); the routed
       repair met it in its own view (top-eco-3) but did not finish
       routing; one small round on the routed top, now the last flow
       stage, meets it (+0.045 ns on top-eco-5, +0.008 ns at fast on the
       release run at ``46a66f1``); met. A session that defines the slow
       corner as well reads every hold check from clk_core into clk_port
       and clk_stat 0.47 ns short at fast (the slow delays on the generated
       clocks' source paths), so the round's hold repair put delay cells on
       setup paths (top-eco-9, -10); the round now mends hold in sessions
       of the fast corner alone (+0.029 ns on top-eco-12 and on the
       release run at ``76b0f3c``). With the clock steps of top-route-24
       one SRAM data input missed at slow by 0.064 ns after the round
       (top-eco-19), a net that the round's repair_design buffered; hold
       sessions ahead of the round or in it did not see it (top-eco-20,
       -21); hold mended again on the round's own extracted result, each
       corner alone, meets it (+0.034 ns, top-eco-22); release 1.0:
       +0.051 ns in func, +0.065 ns in shift (top-signoff-17). The flow's
       repairs after the tree and at global route still use the
       two-corner view (2,116 hold buffers, 5.01% of the top's cell area)
   * - top hold, shift
     - -1.294 ns (scan_out[15], hrdata), -1.260 ns (AHB request
       synchronizer)
     - -0.162 ns at fast on partition 0's word bus inputs (top-signoff-8)
     - the shift mode was repaired only in a late ECO
     - shift-mode hold session on the tree (``shift_hold.tcl``); -0.100
       ns at fast and -0.003 ns at slow on the release run at
       ``625328d`` (the same event FIFO entries as in func); the routed
       repair round's shift-mode session meets it (top-eco-5, and the
       release run at ``46a66f1``); met
   * - scan chain ends and scan port buffers
     - the hclk chain ended on a flop without a reset, mended after
       routing; 4 scan ports without a buffer
     - every chain ends on a flop with a reset and every scan port is
       buffered, in the stitching; scan shift passes on top-route-5, but
       top-signoff-8 fails crossings (the hclk chain ended on the bridge's
       request toggle, a synchronized source) and the four-state run finds
       ``scan_out[12]`` unknown until the table sweep ends (chain 12 ends
       on a register that loads the table's read data)
     - the stitching took the chain end from placement, with a reset as
       its only rule
     - ``scan_stitch.tcl``; no chain ends on a flop that feeds another
       clock (``845dd46``); chains start and end on the ungated tree and
       end on a register that reads no memory (``644a23f``): crossings,
       four-state and scan shift pass on the release run; met
   * - cloned clock gates
     - not seen
     - the tree builder's clones of four event FIFO gates had open CLK pins
       on top-route-3 (304 flops unclocked: structure, crossings,
       equivalence and 12 of 24 gate-level runs failed in top-signoff-6)
     - clock gate cloning in the tree builder
     - the flow stops on a clock gate with an open input (``6116ae4``);
       none on top-route-4 and -5
   * - top slew, capacitance, fanout
     - 958 and 204 pins; hclk root 16 (top-signoff-5)
     - 171 and 60 pins at slow, fanout met (release run); 20 and 5 pins on
       top-route-10 (partial sign-off)
     - detoured nets that the global route's estimate reads short, and
       partition outputs driving long wires; the first stage drove 9
       loads
     - repair at global route; the branches behind one buffer
       (``24766cd``, fanout met); the fitted estimate and partition output
       buffers (``bc99588``): 20 slew and 6 capacitance pins on the release
       run at ``625328d``; the routed repair round: 3 and 2 on the release
       run at ``46a66f1``, at a net that the round's own split made
       longer. Then ``test_mode`` undriven across 3.3 mm past its
       do-not-touch clock muxes, buffers that the round's repair_design
       sized for no wire, and a weak port buffer 855 um from its port
       (top-eco-9): a buffer tree for the test port and buf_4 for such
       buffers; no pin over a limit on top-eco-10 to -12 and on the
       release run at ``76b0f3c`` (top-signoff-16); met. A buf_1 port
       buffer 1 mm from its port read 308 fF after top-eco-19's round:
       weak port buffers near a limit now take buf_4 (top-eco-20, -22:
       none over). On top-eco-24 (placement at 0.50) a hold delay cell on
       the export port ``exp_data[38]`` drives 356.5 fF: its port buffer
       stands 1.8 mm from the port. Such a driver now moves to a net of its
       own behind a buf_4 half way to the port (``8de74dc``, top-eco-25);
       no pin over a limit on release 1.0 (top-signoff-17); closed
   * - top clock-pin slew and port-register skew
     - 348 ps on 42 pins; 1.877 ns in shift (top-signoff-5)
     - met: sign-off's clocks check passes on the release runs
       (top-signoff-10, -12); top-route-8 to -10 had 1 to 6 clk_stat clock
       pins over 150 ps at typical, registers that the tree builder hung on
       upper-level nets
     - dividers without a tree, scan chains ending on late leaves
     - first stage and trunks (``a82b3e1``); chain ends on the ungated
       tree (``644a23f``); leaf buffers for registers on inner nets
       (``bc99588``); met. Five bridge clock pins at 270 ps once C1's
       registers moved (top-route-21): the hclk leaves over 500 um split
       (``CLOCK_LEAF_SPAN``); met on top-route-22 and top-eco-10 to -12
   * - top insertion and crossing skew
     - clk_core 3.446 ns, crossings 1.26 and 1.617 ns
     - clk_core 4.189 ns, clk_stat 4.302 ns, crossings 0.813 and 1.438 ns
       at slow (clock report on the release run); clk_port, rx_wclk and
       hclk met
     - the gated event FIFO entries at the end of the clk_core tree (each
       gate's 122 registers spread over 3,636 um), the trunk of about
       1.8 ns; cloning the gates by position made it worse (s9, and again
       top-route-18: clock-pin slew 880 ps), and moving each gate to its
       tree's root moved the long wire in front of the gate
       (top-route-19). On the release run at ``76b0f3c``: clk_core 3.51
       ns, clk_stat 3.90 ns, clk_stat skew 1.829 ns, crossings 0.881 and
       1.116 ns; the gates' shared tree went down the delay chain with
       the rest (two dummy loads on it), and one clk_stat net of the tree
       builder drove leaf buffers 1.3 mm away
     - clock structure (``a82b3e1``); repeaters on the tree builder's long
       nets and the event FIFO's gates early on the chain (top-route-24,
       -26): clk_core 2.801 ns (met), clk_stat 3.371 ns, clk_stat skew
       1.253 ns, crossings 0.780 and 1.341 ns; with the placement at 0.50
       (top-eco-24): clk_core 2.684 and clk_stat 2.874 ns (both met), skew
       within clk_core 2.528 and clk_stat 0.757 ns, crossings 0.963 and
       0.728 ns. Release 1.0 (clock report on its layouts): insertion met
       (2.686 and 2.880 ns), skew within clk_core 2.530 ns (1.182 without
       the divider flops) and clk_stat 0.759 ns, crossings 0.962 and 0.735
       ns. Tree builder buffers moved back to their loads and the
       branches and clk_stat's gates matched (top-clock3-1, -2): clk_stat
       skew and crossing met when routed, crossing to clk_port 0.752 ns,
       but setup -0.985 ns at the event FIFO's gate enables; clk_stat's
       gates alone (top-clock3-3): worse on every figure; not kept. Early
       leaves delayed to a window below each clock's latest
       (top-clock4-3, -5, -6, routed and repaired): 1.051 / 0.509 / 0.693
       / 0.717, 1.008 / 0.720 / 0.690 / 0.881 and 0.784 / 0.657 / 0.999 /
       0.729 ns, each with an insertion near or over 3.0; not kept. Open
       on the skews
   * - top antenna
     - 228 nets (top-signoff-5)
     - 39 nets (release run at ``715bd19``; the stricter deck on its GDS:
       115 gate areas over 200, 93 over 220); none on the release run at
       ``625328d`` (the stricter deck: 26 gate areas over 200, 8 over 220,
       the highest 1,241); none on release 1.0 (the stricter deck, counted
       by ``sum_m1_tm2``: 19 over 200, 5 over 220, 3 over 300, the highest
       603)
     - antenna repair left out at global route and after routing
     - repair on the global route, its incremental route accepting
       congestion (``284b44a``); up to two rounds after the detailed route
       (``625328d``): 54 nets, then 5, repaired with 77 diodes; met
   * - top DRC and LVS
     - clean (top-signoff-5)
     - DRC and LVS clean on the release run (top-signoff-10) and on
       top-signoff-8
     - -
     - -
   * - top supply connection and IR drop
     - met (grid and IR checks pass on every earlier release run)
     - 388,126 supply pins on no net; IR drop not counted (release run at
       ``46a66f1``, top-signoff-14); grid met on top-eco-8
     - the repair round's do-not-touch marks on every net that touches a
       reset tree buffer took in VDD and VSS, which the global connection
       after the round then skipped
     - the round leaves the supply nets free (``eco_keep.tcl``,
       ``6d016c8``); the release run at ``a539bf3`` (top-signoff-15)
       passes the grid and IR checks (0.159%); met
   * - repair of the routed top
     - none; the partition's scripts fell back to legalizing every cell
       (top-eco-1)
     - legalization with a 10 um window works (top-eco-2, -3), and the
       timing repair on sign-off's parasitics reaches -0.832 ns setup and
       met hold in its own view, but the detailed route of about 1,900
       opened nets did not end (16 to 73 violations after 54 passes)
     - in a fresh session the incremental global route routes the opened
       nets against a route of its own, not the detailed wires; with
       margins of 35% and 0.5 ns the round opened about 1,900 nets
     - margins of 10% and 0.1 ns: 245 cells changed, 523 nets opened,
       routed clean in 7 passes (top-eco-4, -5); the reset tree nets kept
       as routed and port nets left whole after top-eco-4's faults; the
       round is the top's last flow stage (``make top-final``, variant
       repair); met
   * - top starting utilization
     - 52.04% on the first full pass's netlist
     - 54.39% on release 1.0 (485,149 um2 of cells; the outline is held
       at most at the first pass's)
     - the review's handoff, capture banks and two slots a link added
       registers after the outline was set; 1,455 tied SRAM pins had a
       tie cell each
     - tie cells shared by up to 8 pins of one SRAM (top-area-1): 54.05%;
       the default ABC script as well (top-area-2): 53.85%; the partition
       seven rows shorter, since it started 0.48 points under its own
       target (top-area-3): 52.53% at the top and 53.69% in the partition,
       met

After three attempts that missed (top-eco-1 to -3), the fourth and fifth
repair rounds of the routed top route clean, and the round is now part of
the flow. Release 1.0 (``cee56ab``, link-signoff-16 and top-signoff-17)
ends SIGNOFF PASS at both levels from one clean ``make -k signoff``, and
``signoff/pending`` is empty. The own checks that still missed there
are the clock report's skews and the top's starting utilization (54.39%).
With the partition seven rows shorter and a second repair round
(top-area-3, runs/top-area.rst) the starting utilizations are met and
both levels pass sign-off again (link-signoff-18, top-signoff-19, at
``9ec643e``, not a release run); the clock report fails there on more
figures than on release 1.0, with slower trunks to the partitions.
