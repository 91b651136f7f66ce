link-place-1: the partition through global placement
=====================================================

The first synthesis with ``FILTERS`` = 6 gave 14,390 cells (13,406 without
buffers) against the estimate of 16,000, with 3,922 flops. The floorplan
puts 276,440 um² of cells and the two queue SRAMs (192,533 um²) at 53.0% of
a core of 838.08 by 1,209.60 um.

At the first global route, 69 gcells overflowed with a 60 um band between the
SRAMs, and 114 with a 90 um band, where three nets ran straight across Q1.
Fencing the cells of the SRAM side made it worse (6,414 with an exclusive
region), because the detailed placer keeps every other cell out of a region.
A 120 um band, with the 63 input drivers that had landed over the SRAMs moved
to the band's east end, routed with no overflow.

The Metal5 straps first lay over the rails and blocked the other net's via
stacks to TopMetal1 (PDN-0179); they now lie along the middle of a row.

Placed at the slow corner: clk_port +0.908 ns (cfg_wdata[18] into the
register file, an input buffer driving 0.23 pF), rx_wclk +6.214 ns. The
worst register path, +1.578 ns, runs from the header words through key
orientation and the CRC-8 hash into the SRAM write data. Shift mode: setup
+20.8 ns, hold +0.055 ns. The early sign-off run passed lock, constrained,
exceptions and sdc.
