top-place and top-cts: the top through placement and the clock tree
====================================================================

These runs used trial views of the partition, written from its placed
database with ideal clocks, placement parasitics and 1.2 ns of clock latency
standing in for its tree, so every top figure here is an estimate. The
synthesis gave 20,141 cells (18,568 without buffers) against the estimate of
15,000, with 4,690 flops. The die is 3,710.40 by 1,855.20 um and the top's
core outside the partitions is filled to 52.2% at the floorplan.

Placed at the slow corner, after a setup repair in the report session, the
worst slack was -0.213 ns on clk_core (the stage D bypass select into the
event key), -0.045 ns on clk_stat (the event FIFO head to the statistics
SRAM read enables across the strip), and positive on every other clock. The
table SRAM read path had +1.00 ns once its output registers were fixed at
the macro pins.

The records of the runs follow, in the order they were made.

::

   Run A, placement with the partitions on the die's south core edge (before this work)
     trial global route on 3_3_place_gp: 1,633 overflow, 864 gcells at the partitions' south edges.
     congestion report: "srcs: net:ln1_data[4] net:ln1_data[12] comment: capacity:0 usage:2 overflow:2
       bbox = (1476.0000, 28.8000) - (1483.2000, 36.0000)"
     Diagnosis: net ln0_data[4] runs from its pin at (537.12, 0.5) to its port buffer input1633 at
     (543.83, 16.60), which global placement had put over partition 0 (outline from y = 11.34 um). The
     partition abstract blocks Metal1 to TopMetal1, and no row lay below the partitions, so the word-bus
     port buffers had no legal place near their pins. The top pins were already straight below the
     partition pins (pins.tcl reads them from the partition LEF).
     Fix: the partition row stands on LINK_SOUTH_ROWS = 7 standard-cell rows (26.46 um, six usable
     after the 4 um halo cut); partitions now at y = 37.80 um. The top strip is 26.46 um shorter.

   Run B, same with the south rows, flow through 3_5 (detailed placement)
     3_5 failed: "[WARNING DPL-0008] Region placement check failed (34)" (u_arb.capture_data*, u_export.slot_*),
     then "[ERROR DPL-0033] detailed placement checks failed". The legalizer's own check before the
     improver reported "Found 0 cells in wrong regions", so improve_placement moved region members out.
     Fix: ENABLE_DPO = 0.
     Trial global route on 3_place: 5,713 overflow (Metal3 5,176), 10 gcells at the south edge and none
     on ln* nets. The rest sit on straight horizontal runs across partitions 1 and 2, for example net
     _07166_ from _23766_ at (1860.6, 1170.0) to _23767_ at (1771.2, 1525.0). 395 cells
     (3,828 um2) had been placed down the 40 um channel between partitions 1 and 2, whose tracks also
     carry the export port, and the channel overflowed.
     First fix, soft placement blockages over the channels: global placement diverged,
     "[ERROR GPL-0305] RePlAce diverged", since the blockages became dummy instances in every
     region ("Region name: export_group ... Fixed instances area: 146378.534 um^2 ... Utilization:
     -153.794 %"). Second fix, channel rows removed for good: "[ERROR DPL-0036] Detailed placement
     failed" on wire4409, a repair_design repeater on export net exp_data[11] at (1871.4, 1035.3) with
     no row within reach. Kept fix: the 972 channel rows are taken out in PRE_GLOBAL_PLACE and put back
     in POST_GLOBAL_PLACE (channel_rows.tcl), so logic stays out and repeaters still find rows.

   Run C, first clock tree (scripted trunks, SRAM pins held, divider flops on the root)
     4_clock_latency.rpt at slow: clk_core flops mean 2.516 ns, clk_stat flops 4.040, partition
     clk_port pins 3.575, rx_wclk pins 1.625. Path to u_link1/clk_port:
       u_clkgen.port_phase$_SDFF_PP0_/Q   slew 1.510  delay 1.372
       u_clkgen.u_port_mux.u_mux/X        slew 0.374  delay 0.822
     The divider flops had been moved next to the clk_core pin in PRE_CTS, 830 um from their own
     next-state gates (_30165_ at 1021.9, 1287.3), so each divided clock lost 1.6 ns. Hold after
     repair: -2.999 ns at u_link1/cfg_toggle (launch at 2.34 ns, partition pin at 4.73 ns).
     TritonCTS also put 7 delay buffers (1.03 ns) ahead of the clk_core register tree.
     Fix: the divider flops, bypass cells and four muxes are fixed below the clk_core pin before
     global placement (clock_cells.tcl), so their logic is placed with them.
   Run D, same with the clock cells fixed before placement
     slow: capture banks 2.577, clk_stat 2.860, partition pins 2.569 (+1.661 view = 4.230).
     The root delay chain inserted on a fixed 0.095 ns per stage moved the banks by 0.05 ns only,
     since the chain also unloaded the root. Fix: the chain is measured and extended in rounds.
     Setup after repair: -2.757 ns, u_ctx.u_queue.match_old -> u_ctx.open_count[9], through 37
     rebuffer cells in a row (rebuffer5768 to rebuffer5805, 3.9 ns). Other failing endpoints were
     scan_en into partitions and SRAM enables at the functional clocks (-1.5 to -2.6 ns), which block
     hold repair on scan_en (-0.969 ns at u_link1/scan_en). Fix: rebuffer chains over three cells are
     removed after repair and setup repaired again without buffering; the flow's functional SDC cuts
     paths from scan_en, which is a constant in both sign-off modes.

   Run E, from synthesis (the flow SDC change retriggered it) through global route
     Clock matching at slow: capture banks 2.737, clk_stat 2.672 ns (5 and 2 delay stages), partition
     clk_port pins 2.410 ns, partition flops 4.262 ns with the trial view's 1.661 ns tree. The top's
     3.0 ns insertion limit leaves 1.5 ns between capture banks and partition flops.
     After the tree: setup -1.175 ns (u_ctx.u_queue.match_old -> u_ctx.evt_key[33]), hold -0.618 ns
     (scan_in[4] -> u_link1/scan_in[1], whose setup slack is 0.13 ns), 2,492 hold buffers.
     1,031 partition antenna diodes placed. Global route did not converge: congestion-25.rpt,
     3,347 overflow in 1,162 gcells, then "[WARNING GRT-0273] Disabled NDR (to reduce congestion)
     for net: clk_stat" and a second round of 30 iterations; stopped there.
     Where: the mouth of the channel between partitions 1 and 2 and partition 1's pin group
     (x 1700-2000 um, y 1150-1300 um: exp_data, u_arb.dq_data*), the rows below partitions 1 and 2
     (exp_data[55] alone over 45 blocked gcells), and the east edge of the export region
     (u_export.slot_record, slot_key, slot_info). The export port buffers had been placed in the rows
     below the partitions, since the channel had no rows during global placement, so the export nets
     ran sideways under the partitions.
     Fix: the lowest 60 um of each channel keeps its rows (CHANNEL_FOOT), so the port buffers sit at
     their pins; the arbiter and export regions are filled to 0.45 instead of 0.6.

   Run F, with CHANNEL_FOOT = 60 and regions at 0.45
     Clock: capture banks 2.543, clk_stat 2.832, partition flops 4.599 ns; the clk_core spread grew to
     0.647 ns, so the limit gave a target below the banks and no delay stages went in.
     Global route at iteration 10: 14,491 overflow (congestion-10.rpt), 1,000 to 1,700 per 100 um
     square along x = 2,200 to 2,300 um, y = 1,200 to 1,700 um, all horizontal: the taller export
     region (400 by 361 um) filled the space under C0 and C1, and the context engine logic and the
     handoff wires from partitions 2 and 3 then crossed its east edge. Worse than run E; stopped.
     Fix: regions back to 0.6. Global-route layer adjustment 0.15 on Metal2 and Metal3 and 0.05 above
     (was 0.3 and 0.15), since the overflow is horizontal wire demand across the strip and not pin
     density (placement utilization of the strip 28%).

   Run G, regions at 0.6, layer adjustment 0.15 / 0.05 (base variant)
     Clock at slow: capture banks 2.720, clk_stat 2.710 ns (4 and 2 delay stages), partition flops
     4.297 ns. After the tree (4_cts.odb, placement parasitics, slow):
       clk_core setup -0.880 (u_ctx.evt_key[25]), TNS all clocks -162.0; clk_port setup -0.046
       (u_link1/cfg_wdata[22]); clk_port hold -0.650 (scan_in[4] -> u_link1/scan_in[1]); every other
       clock and check positive. 28,331 cells, 577,152 um2, hold cells 41,918 um2 (7.3%), top
       utilization 58.0% of the core outside the partitions.
     Global route: 2,191 / 1,803 / 1,900 / 1,859 overflow at iterations 5 / 10 / 15 / 20 (was 14,491
     at 10). Left: the rows below each partition's word-bus pins (x = 500, 1,400, 2,200, 3,100 um;
     horizontal, capacity 25, ln*_data nets) and the mouth of the channel between partitions 1 and 2.
     Stopped in its second round.
     Fix: LINK_SOUTH_ROWS = 12 (45.36 um, eleven usable rows), tried as FLOW_VARIANT south12.
   Run H, south12
     Global route: 707 / 488 / 526 overflow at iterations 5 / 10 / 15, then the final report:
       Metal3 1 / Metal5 2 / Total 3, "[ERROR GRT-0116] Global routing finished with congestion",
       total wirelength 4,942,332 um (Run E: 4,537,267 um).
     The last three gcells lie below partition 1 (x = 1,440 um, y = 7 to 36 um) and carry
     u_arb.dq_data2/dq_data3, cfg_rdata and exp_data: the router takes handoff wires of partitions 2
     and 3 under the partition row, because the strip above overflows where partition 1's pin group
     meets the mouth of the export channel (congestion-15.rpt: 383 of 526 overflow within x = 1,700
     to 2,000 um, y = 1,150 to 1,320 um). Detailed routing was not started.
     Fix: a 30 um band above partitions 1 and 2 has no rows during global placement and the arbiter
     and export regions start above it (MOUTH_BAND), tried as FLOW_VARIANT mouth.
   Run I, mouth (south12 with MOUTH_BAND = 30)
     Global route: 188 / 183 / 177 / 278 overflow at iterations 5 / 10 / 15 / 20 (Run H: 707 / 488 /
     526). The mouth of the export channel is clear; what is left is horizontal, x = 2,200 to 2,300 um,
     y = 1,200 to 1,700 um, at the east edge of the export region, where the handoff wires of
     partitions 2 and 3 cross it. The router then disabled the non-default rule of the export gated
     clocks, "[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_export.g_slot\[0\]...",
     and started further rounds; see the end of this file for where it stood at the stop.
     Not tried: moving the export region off the handoff path (east of partition 2's pin group or
     into the channel's upper end), which changes the floorplan of the specification.

   Open, all runs: no detailed route, fill or GDS (stopped at 09:30 by the schedule); the real
   partition views did not appear (the partition was still in detailed routing); shift-mode hold not
   repaired in the flow; crossing skew clk_core to partition flops 1.5 ns on the trial view (limit 0.6).
   Run I, end: final report Metal2 3 / Metal3 67 / Metal4 1 / Metal5 88 / Total 159, "[ERROR GRT-0116]",
     total wirelength 4,274,553 um (Run H 4,942,332). After the tree: setup -1.481 ns
     (u_ctx.u_queue.port_c0[57]), hold -0.613 ns (u_link1/scan_in[1]). Fewer detours, more overflow;
     config.mk keeps MOUTH_BAND = 2 (off) and LINK_SOUTH_ROWS = 12, the settings of Run H.
