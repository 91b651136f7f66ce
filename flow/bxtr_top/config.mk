export DESIGN_NAME = bxtr_top
export DESIGN_NICKNAME = bxtr_top
export PLATFORM = ihp-sg13g2

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
TOP_FLOW := $(TOP_ROOT)/flow/bxtr_top
COMMON_FLOW := $(TOP_ROOT)/flow/common
SRAM_HOME := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# partition views, written by the partition's abstract step
LINK_VIEWS ?= $(TOP_ROOT)/build/bxtr_link/results/ihp-sg13g2/bxtr_link/repair2
LINK_LEF ?= $(LINK_VIEWS)/bxtr_link.lef
LINK_SLOW_LIB ?= $(LINK_VIEWS)/bxtr_link_slow.lib
LINK_FAST_LIB ?= $(LINK_VIEWS)/bxtr_link_fast.lib
LINK_TYP_LIB ?= $(LINK_VIEWS)/bxtr_link_typ.lib
LINK_GDS ?= $(LINK_VIEWS)/6_final.gds
# the partition's final database, for the gate areas behind its inputs
# (link_gate_areas.tcl)
export LINK_FINAL_ODB ?= $(LINK_VIEWS)/6_final.odb

# Runs repeat exactly only at one thread count. The top's runs of record
# from top-route-5 to the release at 76b0f3c were made on 8 threads; the
# runs that set this flow (top-route-27 and its repair rounds, top-eco-24
# on) on 6, two side by side, so a build at 6 repeats them: its floorplan
# is the same by digest, and placement on depends on the count.
export NUM_CORES = 6

# sources
# the package comes first, and the partition is read as a black box from its Liberty view
LINK_ONLY := bxtr_link bxtr_word_fifo bxtr_delim bxtr_crc32 bxtr_filter bxtr_desc \
  bxtr_queue bxtr_link_regs bxtr_sram_2p256x32
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_ROOT)/rtl/bxtr_pkg.sv \
  $(filter-out $(foreach name,bxtr_pkg $(LINK_ONLY),$(TOP_ROOT)/rtl/$(name).sv), \
    $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)))
export SDC_FILE = $(TOP_ROOT)/constraints/bxtr_top_func.sdc
export TOP_SDC = $(SDC_FILE)
export ABSTRACT_SDC = $(SDC_FILE)

# libraries and corners
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lef/$(sram).lef) $(LINK_LEF)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds) $(LINK_GDS)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib) $(LINK_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib) $(LINK_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_fast_1p32V_m55C.lib) $(LINK_FAST_LIB)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_typ_1p20V_25C.lib) $(LINK_TYP_LIB)
# synthesis maps at the slow corner, where the paths are judged
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# 52% of the core outside the four partitions holds the synthesized cells
# with scan flops and the six SRAMs, and the die is twice as wide as tall.
# The partitions sit in the middle of the south row with 39.84 um channels,
# on twelve rows that take the word bus port buffers under their pins.
export DIE_AREA = 0 0 3710.40 1855.20
export CORE_AREA = 10.08 11.34 3700.32 1843.86
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/preserve.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
# With TIE_SHARE = 1 the SRAMs' tied inputs share tie cells, 8 at most
# within 40 um along the pin edge (tie_share.tcl): 1,223 fewer cells and a
# starting utilization of 54.05% instead of 54.39%, still over the target
# (top-area-1, runs/top-area.rst). Off: the placement that follows is a new
# one, and its routed base missed setup by 1.088 ns before the repair round
# and kept one capacitance pin over after it, at the forwarded clock's delay
# cell, which the placer had put 1.45 mm from exp_clk (now fixed at the
# port, clock_cells.tcl).
export TIE_SHARE ?= 0
export TIE_SHARE_FANOUT = 8
export TIE_SHARE_SPAN = 40
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export LINK_CHANNEL = 39.84
export LINK_SOUTH_ROWS = 12
export SRAM_HALO = 4
# The export region is as tall as at 0.6 in a 400 um width, but wider and
# filled to 0.45, like the rest of the strip. The arbiter, with two slots a
# link, has 1.4 times the export's area and spreads wider. With the arbiter
# in the north row (ARBITER_PLACE = north), global routing overflowed 344
# gcells before repair and the tree's repair ended at -2.881 ns, against 199
# and -1.391 ns with it at the mouth.
export ARBITER_PLACE = mouth
export GROUP_REGION_WIDTH = 530
export ARBITER_REGION_WIDTH = 800
# The home vector's registers in a region west of the context table during
# global placement (floorplan.tcl) at this density; 0 leaves them to the
# placer.
export HOME_REGION_DENSITY ?= 0
# table: between S1 and partition 0's north pins, west of the table;
# band: the east end of the band between S1 and S0
export HOME_REGION_PLACE ?= table
# The tick counter's registers are held in a box of this width (um) west
# of C1 during global placement (floorplan.tcl); 0 leaves them free.
export TICK_REGION_WIDTH ?= 0
# 1 places C1's output registers on its pin edge before global placement,
# 2 after it (pin_registers.tcl); 0 keeps both banks under their SRAMs.
# Under C1, away from its pins, their read data net went 4 mm round the
# partitions (the worst path of top-route-14); moved before global
# placement, the whole strip's placement moved and other paths got worse
# (top-route-17, -20); moved after it, the placement stays and the worst
# path at the base went from -2.290 to -1.410 ns (top-route-21).
export TABLE_PIN_EDGE ?= 2
export GROUP_REGION_DENSITY = 0.45
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement
# The timing-driven placer's trial buffering stops with RSZ-2008 on the long
# nets that span the strip, so placement is driven by wire length.
# The strip's cells fill 28% of the core outside the partitions and SRAMs
# (34% after the tree and hold repair), but at a density of 0.60 the placer
# packed the middle of the strip to 55 to 67% per 100 um square, where the
# handoff wires of all four partitions pass, and the detailed router could
# not finish there. At 0.45 the middle spreads into the free rows, and so
# did the home vector and other loosely tied logic, into the rows beside
# and below the partitions, 0.5 to 1.3 mm from their readers. At 0.50 the
# south rows stay empty, the global route has no overflowed gcell (82 at
# 0.45), 17% less wire, the detailed route ends clean, and the routed base
# reads -0.243 ns on 24 endpoints where 0.45 read -1.474 ns on 94
# (top-route-27, -26).
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_fixed_cells.tcl
# With 1, the rows beside and below the partition row are out during global
# placement (channel_rows.tcl), so that the strip's logic stays in the strip.
export GPL_STRIP_ONLY ?= 0
# The placement improver moves members of the arbiter and export regions out
# of them (DPL-0008), which the legalizer alone does not.
export ENABLE_DPO = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export CHANNEL_FOOT = 60
# Without rows for 30 um above partitions 1 and 2 during global placement,
# global routing overflowed 97 gcells instead of 557, and none above
# partition 1's pin group.
export MOUTH_BAND = 30
export SCAN_FIRST_CHAIN = 12
export SCAN_CLOCKS = clk_core clk_core clk_stat hclk
export SCAN_BAND = 20
# A chain ends on a flop whose data input no memory or partition output
# reaches within this many cells (scan_stitch.tcl).
export SCAN_END_DEPTH = 24
# A partition output whose loads lie farther than this (um) from its pin
# is buffered beside the pin after global placement (link_out_buffers.tcl);
# 0 leaves them. On top-route-8 partition 0's read-back bits drove 860 um
# of wire from the pin, 8.76 ns of slew at slow (runs/top-route.rst).
export LINK_OUT_REACH ?= 300
export LINK_OUT_BUFFER = sg13g2_buf_4

# clock tree
# The first stage of clk_core, the clk_port and rx_wclk trunks, the SRAM
# clock pins, the delay stages and the reset trees are placed by script
# around the tree builder, and timing is repaired once the constraints are
# read again on the built tree.
# Layer parasitics of the tree, shift-mode and global route stages
# (set_rc.tcl). With TOP_RC_FIT = 1, Metal4, Metal5 and the signal average
# are taken from a fit to sign-off's extraction, which reads Metal5 at 0.200
# fF/um where the platform has 0.086; 0 keeps the platform's values.
export TOP_SET_RC = $(TOP_FLOW)/set_rc.tcl
export TOP_RC_FIT ?= 1
# A clock gate whose registers spread wider than this (um) is split by x
# into copies, one for each span (clock_trunks.tcl); 0 leaves every gate.
export GATE_SPLIT_SPAN ?= 0
# A clock gate whose nearest load lies farther than this (um) after the
# tree is moved beside that load (post_cts.tcl); 0 leaves every gate.
export GATE_ROOT_REACH ?= 0
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# With a buffer every 100 um, the clk_core tree put 20 buf_16 stages between
# the pin and its last flop (5 in a row on the first level), at 0.1 to 0.25 ns
# each. A buf_16 drives 300 um of wire with a sharp edge.
export CTS_BUF_DISTANCE = 300
# Registers on a tree net that also drives tree buffers and spreads over
# more than this (um) get leaf buffers of their own (post_cts.tcl); 0
# leaves them. Left, six clk_stat register clock pins had 279 ps of slew
# (top-route-10).
export CLOCK_INNER_SPAN ?= 150
# A leaf net of ungated registers that spreads over more than this (um)
# with its driver is split by position under leaf buffers of their own
# (post_cts.tcl); 0 leaves them. Three hclk leaves to the bridge span 548
# to 901 um (bounding box of driver and registers, top-route-21 after the
# tree), and routed round the moved C1 registers one gave five clock pins
# 270 ps of slew at typ. The widest clk_core leaf spans 456 um.
export CLOCK_LEAF_SPAN ?= 500
# A tree builder's net whose loads lie farther than this (um) from its
# driver reaches them through repeaters (post_cts.tcl); 0 leaves them. On
# top-eco-12 one clk_stat net of 1.3 mm gave 1.3 ns to its next stage; with
# 500 and EARLY_GATES, clk_stat insertion fell from 3.90 to 3.371 ns and
# clk_core from 3.51 to 2.801 ns at slow (top-route-26).
export CLOCK_NET_REACH ?= 500
# Nets (patterns) that the step leaves as built: with its repeaters on
# three hclk nets the hclk skew rose from 0.492 to 0.639 ns against 0.6
# (top-route-24).
export CLOCK_NET_REACH_SKIP ?= *hclk*
# 1 starts each far group's chain at the buffer of the same tree that
# brings it closest to its driver's own arrival (post_cts.tcl); 0 starts
# every chain at the group's own driver. With 0, the export output
# registers and the event read registers hung on two-stage chains from
# level-4 buffers 650 to 850 um away and were the latest of clk_stat (3.262
# ns at slow against 3.0, 0.699 ns of skew, release run at 1ee6566).
export CLOCK_NET_REACH_SOURCE ?= 1
# A tree net's loads over the fanout limit of 8 move first to a buffer on
# the same parent net with room within this many um (post_cts.tcl), and
# only the rest is split under a new stage; 0 splits them all. Off: at 100
# (top-clock6-4) 3 loads moved and 8 nets were split instead of 11, but
# clk_stat's latest registers, now the export registers, kept their
# arrival (2.858 ns against 2.857, estimated), and clk_core's delay chain
# came out one stage shorter, which put both crossing skews over 0.6 ns
# (0.896 and 0.669, against 0.781 and 0.533 on top-clock6-3).
export CLOCK_FANOUT_SIBLINGS ?= 0
# A tree builder's buffer that the legalizer left more than this (um) off
# the way from its parent to its loads moves to a free site at its loads'
# centre, and the steps' own leaf, repeater and split buffers take free
# sites at once (post_cts.tcl); 0 leaves both to the legalizer. On
# top-route-27's tree two clk_core buffers stood in the top row, 530 and 830
# um off their way, ahead of the latest registers of clk_core.
export CLOCK_DETOUR ?= 0
# Latency matching (post_cts.tcl): the branches beside and below the
# partitions delayed to the capture banks' target, and on clk_stat the
# gated export slots and the ungated registers delayed apart, each to the
# target; 0 leaves them as before. Routed together with a third step
# (top-clock3-2, variant c2) they met the clk_stat skew and crossing skew
# (0.517 and 0.512 ns) and brought the crossing skew to clk_port from 0.963
# to 0.752 ns, but the routed base missed setup by 0.985 ns on 188
# endpoints, at the enables of the event FIFO's clock gates, whose clock
# pins stay early on the delay chain while the tree moves later. The
# branches alone are matched: their 204 registers, most of the home
# vector, came at 1.78 to 2.04 ns against a target of 2.42 on the tree
# (routed, 1.58 to 1.88 ns), and the worst paths into them had 0.12 ns of
# setup slack where those out of them had 2.2. With the step the global
# route read +0.041 ns after its repair, and 40 hold buffers, where the
# same placement without it read -0.424 ns and took 105 (top-clock5).
export CLOCK_BRANCH_MATCHED ?= 1
export STAT_GATES_MATCHED ?= 0
# Clock gates (patterns) taken off the gates' shared tree onto a leaf of
# their own, fed from the latest delay stage of clk_core at which their
# registers stay within the insertion budget (post_cts.tcl); empty leaves
# them. The event FIFO's gated entries came 3.51 ns after the clock pin,
# routed, behind all seven stages (top-eco-12).
export EARLY_GATES ?= u_stat.g_entry*
# Leaves under the latest arrival of their clock less this window (ns, at
# slow, estimated), or under the partitions' or the other clock's latest
# less it where their registers exchange data, get delay cells after the
# tree's repair, each as far as the setup slack of the paths that its
# registers launch allows less EARLY_LEAF_SLACK_MARGIN (post_cts.tcl, early
# leaves; top-clock4, runs/top-clock.rst); 0 leaves them. A second pass
# changed no figure of the clock report (top-clock4-4). Off: at 0.45, with
# the chains' 1,630 cells left to the legalizer, the tree's figures fell
# (0.988 to 0.812, 0.822 to 0.476, 1.188 to 0.915, 0.763 to 0.625 ns,
# estimated) and the global route read -0.080 ns, but the routed base
# missed setup by 1.787 ns on 106 endpoints (the worst through a queue
# read net of 648.8 fF that had no repeater, where the release flow's repair
# had put one), and the repair round left -0.552 ns (top-clock4-3).
export EARLY_LEAF_WINDOW ?= 0
export EARLY_LEAF_MIN = 0.06
export EARLY_LEAF_LINK_ALLOWANCE = 0.27
export EARLY_LEAF_SLACK_MARGIN = 0.15
export EARLY_LEAF_PASSES = 1
# The window within each clock, where it is wider than EARLY_LEAF_WINDOW
# (which then binds the crossings alone), and 2 to put the chains' cells on
# the nearest free sites at once, 1 to leave them to the legalizer.
export EARLY_LEAF_OWN_WINDOW ?= 0
export EARLY_LEAF_LEGAL ?= 1
export EARLY_LEAF_DELAY_CELL = sg13g2_dlygate4sd1_1
export EARLY_LEAF_STAGE_DELAY = 0.22
export EARLY_LEAF_DRIVER = sg13g2_buf_4
export EARLY_LEAF_DRIVER_DELAY = 0.12
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export CLOCK_INSERTION_LIMIT = 3.0
# The tree is matched 0.2 ns below the limit, for the growth from estimated
# to extracted wires.
export CLOCK_INSERTION_MARGIN = 0.2
# clk_stat's latest register grew by 0.30 ns from the tree's estimate after
# its repair (2.963 ns) to sign-off's extraction of the routed top (3.262
# ns, release run at 1ee6566), while clk_core's latest went from 3.068 ns
# after the matching to 2.969 ns, so clk_stat's latest register bounds the
# tree's target with a margin of its own.
export CLOCK_STAT_INSERTION_MARGIN = 0.3
export CLOCK_DELAY_CELL = sg13g2_buf_16
# A margin of 0.03 ns left -0.049 ns at slow and -0.134 ns at fast at
# sign-off (top-route-10); 0.08 left -0.012 and -0.102 (top-route-14).
export HOLD_SLACK_MARGIN = 0.08
# 1 repairs hold after the tree in sessions of the fast corner alone
# (shift_hold.tcl, both modes, top.mk), and neither in the tree's nor in the
# global route's repair: with the slow corner defined as well the timer
# reads every hold check from clk_core into clk_port and clk_stat 0.47 ns
# short at fast (top-eco-10). On top-route-23 it put 1,341 and 381 hold
# buffers in after the tree where the two-corner repair had put 1,935 and
# about 350, and the routed top then read -0.436 ns on 23 endpoints after
# its repair round, against -0.254 ns on 49 (top-eco-12), with one reset
# tree pin over the slew limit; 0, the flow of record, keeps the repairs
# of top-route-22. The repair round on the routed top mends hold in such
# sessions either way (top.mk). top.mk passes the value of its own
# HOLD_FAST_SESSIONS.
export HOLD_FAST_SESSIONS ?= 0

# shift mode hold on the built tree, in a session of its own (shift_hold.tcl)
export SHIFT_SDC = $(TOP_ROOT)/constraints/bxtr_top_shift.sdc
export SHIFT_HOLD_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
# The top's clock trees cross the crowded middle of the strip, where global
# routing took their non-default rules off one net per round of 30
# iterations (12 minutes a round), so no clock net keeps one.
export CLOCK_RULE_NETS =
# A few overflowed gcells below the partition row are left to the detailed
# router, which has the tracks that global routing keeps back.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
# The project's global route step (global_route.tcl) repairs slew,
# capacitance, setup and hold on the global route's parasitics and routes
# each repair again incrementally. Without it the routed top kept the global
# route's detours unbuffered (-10.38 ns on top-route-3, -6.80 ns on
# top-route-4 after the tree's -1.161 ns). The setup repair stops after 300
# moves, by which its worst path had stopped improving. The margins stand
# against sign-off's extraction, which read up to 1.3 ns worse than the
# flow's on the partition.
export SKIP_INCREMENTAL_REPAIR = 0
export GRT_REPAIR_ITERATIONS = 300
# Antenna repair on the global route (global_route.tcl): 229 violations on
# the repaired global route, 103 diodes, 39 nets over the ratio at sign-off
# where 228 were without it (top-route-7). Its incremental route of the
# diode nets accepts congestion; without that it had not ended after 17
# minutes, as earlier (450 diodes, 15 minutes) when the repair was left out.
export SKIP_ANTENNA_REPAIR = 0
# The ratio margin (percent) of that repair: the detailed route's wires run
# longer than the guides. At 20 and at 50 sign-off found 54 nets over the
# ratio on the fitted flow (top-route-10 and -14).
export GRT_ANTENNA_MARGIN ?= 50
export SETUP_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Antennas again after the detailed route, with a detailed route of the
# diode nets after each round, at most two rounds. On top-route-14's routed
# layout one round put 66 diodes and the detailed route ended clean after
# five passes (10 min on 6 threads), and sign-off's antenna check found 2
# nets over the ratio where it had found 54 (top-route-16). Earlier, before
# the diodes beside the partition pins stood, such a round put 440 diodes
# into the partition pin groups and did not route clean.
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# repair of the routed top
# One round on sign-off's parasitics of the routed base (top.mk, as for the
# partition): the shift mode's hold first, in a session of its own, then
# the functional round, which splits every net with a pin over a slew or
# capacitance limit or within ECO_SPLIT_MARGIN percent of it, repairs setup
# and hold, and routes only the nets that it changed. Sign-off read 149
# slew and 52 capacitance pins over on top-route-6, where the flow's own
# final report read a handful: the detailed route's detours around the
# stacked table and the extraction's slow-corner capacitance, 1.12 times
# nominal.
# The margins are those of a last round on a closed placement: with 35%
# and 0.5 ns the round changed 1,238 cells on top-route-7 and its routing did
# not end (top-eco-3); with 10% and 0.1 ns it changed 253 cells on
# top-route-14's layout and routed clean in six passes (top-eco-4).
export ECO_START = 5_eco_start
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.05
export ECO_ROUTE_ITERATIONS = 64
export ECO_SPLIT_NETS = 1
export ECO_SPLIT_MARGIN = 5
# After the setup repair, the nets of the paths that still miss setup by
# less than ECO_SETUP_MARGIN get a repeater where a load pin's slew is over
# ECO_PATH_SLEW ns (0 leaves them): on top-eco-7's worst path two size-1
# gates on 104 and 118 fF took 2.9 ns, within the library's slew limit;
# with 0.8 the same round on the same start gave -0.852 ns on 91 endpoints
# where it had given -1.456 ns on 125 (top-eco-9).
export ECO_PATH_SLEW ?= 0.8
# The slow-net step counts the paths within ECO_PATH_SLEW_MARGIN (ns) of
# missing, wider than the repair's own margin: the round's view of a path
# reads the parasitics of the routed base, and after its own routing
# sign-off can read a path worse that the step left out. With 0.5, 53 nets
# split where 14 were, -0.224 ns on 29 endpoints, 2.60 ns in all, against
# -0.254 ns on 49, 5.15 ns on the same start (top-eco-17, top-eco-12).
export ECO_PATH_SLEW_MARGIN ?= 0.5
# The round's timer reads parasitics and estimates none, so the buffers
# that its repair_design adds are sized for no wire: a buf_1 added for
# fanout drove 319 fF across 820 um on top-eco-9. They take buf_4, as do
# the weaker buffers that drive a port net over a limit, which the split
# leaves whole (a buf_1 port buffer 855 um from its port, 309 fF). Any
# other driver of such a net but a buffer of size 4 or more (a hold delay
# cell 1.28 mm from exp_data[38], 356.5 fF on top-eco-24) moves to a net of
# its own, and a buf_4 halfway to the port drives the port's net.
export ECO_NEW_BUFFER = sg13g2_buf_4
export ECO_PORT_BUFFERS = 1
# Port buffers of size 1 and 2 on nets within this share (percent) of a
# slew or capacitance limit take buf_4 in the round (eco_edits.tcl); 0
# leaves them. The scan_out[1] buffer, a buf_1 1 mm from its port, read 308
# fF against 300 after top-eco-19's round.
export ECO_PORT_BUFFER_MARGIN ?= 50
# Nets to output ports stay whole: split, the scan output of partition 0
# missed its port budget by 0.34 ns on top-eco-4 (its port buffer, a size-1
# cell, then drove 236 fF to the repeater). A partition's output pin gets
# its repeater at 15% of the way to its loads.
export ECO_SPLIT_PORTS = 0
export ECO_SPLIT_BLOCK_SHARE = 0.15
# Legalization with the unchanged cells held left six resized flops on
# held neighbours in the engine's band (top-eco-1), so the cells within 10,
# then 30 um of a changed cell are freed before everything is.
export ECO_LEGALIZE_WINDOWS = 10 30
export ECO_ANTENNA_ROUNDS = 2
# The round's antenna repair works to 10% under the ratio (eco_incremental.tcl).
export ECO_ANTENNA_MARGIN = 10
export ECO_PARASITICS ?=
# The last repair (eco_last.tcl, variant repair3): a reset tree net with a
# pin over the slew limit gets a buffer for each group of loads (within
# LAST_RESET_GROUP um) farther than LAST_RESET_REACH um from its driver; a
# buffer whose input breaks an antenna ratio takes the smallest buffer
# whose gate area brings it LAST_ANTENNA_MARGIN percent under the limit.
export LAST_RESET_REACH = 1000
export LAST_RESET_GROUP = 300
export LAST_RESET_BUFFER = sg13g2_buf_16
export LAST_ANTENNA_MARGIN = 20
# ... the buffer with the longest stage on the worst path to each setup
# endpoint within LAST_SETUP_MARGIN ns of a miss goes one size up ...
export LAST_SETUP_MARGIN = 0.03
# ... and the clock branch buffer LAST_CLOCK_BRANCH gets stages ahead of it
# until the middle of its registers' arrivals meets the middle of the rest
# of LAST_CLOCK's, the divider flops before LAST_CLOCK_DIVIDER_PINS apart
# (empty: none).
export LAST_CLOCK_BRANCH = clk_core_branch
export LAST_CLOCK = clk_core
export LAST_CLOCK_DIVIDER_PINS = u_clkgen.u_*_mux.u_mux/A0
export ECO_PRE_TCL ?=
# The round's own edits ahead of its repair (top.mk): the reset tree nets
# kept as routed (eco_keep.tcl), and a buffer tree for each constant test
# port (constant_ports.tcl), whose loads are grouped within
# CONSTANT_GROUP_SPAN um.
export CONSTANT_PORTS = test_mode
export CONSTANT_GROUP_SPAN = 600
export ECO_HOLD_SDC = $(SHIFT_SDC)
export ECO_HOLD_OUT = 5_eco_hold

# finishing
# Decap cells added after routing can break spacing to the wires, so the
# fill is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
