export DESIGN_NAME = bxtr_link
export DESIGN_NICKNAME = bxtr_link
export PLATFORM = ihp-sg13g2

LINK_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
LINK_FLOW := $(LINK_ROOT)/flow/bxtr_link
COMMON_FLOW := $(LINK_ROOT)/flow/common
SRAM_HOME := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

# Detailed routing is most of the run; eight threads, pinned so that runs repeat.
export NUM_CORES = 8

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(LINK_ROOT)/rtl/, \
  bxtr_pkg.sv \
  bxtr_sync.sv \
  bxtr_clock_gate.sv \
  bxtr_sram_2p256x32.sv \
  bxtr_word_fifo.sv \
  bxtr_delim.sv \
  bxtr_crc32.sv \
  bxtr_filter.sv \
  bxtr_desc.sv \
  bxtr_queue.sv \
  bxtr_link_regs.sv \
  bxtr_link.sv)
export SDC_FILE = $(LINK_ROOT)/constraints/bxtr_link_func.sdc
export LINK_SDC = $(SDC_FILE)
export ABSTRACT_SDC = $(SDC_FILE)

# libraries and corners
export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_HOME)/gds/$(SRAM).gds
# the slang reader takes the SRAM as a black box from the libraries named here
export ADDITIONAL_LIBS = $(SRAM_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
# synthesis maps at the slow corner, where the paths are judged
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The core is 838.08 um wide, for the SRAM (702.83 um), a column of about
# 130 um for the handoff registers and pins, and the halo. At RTL freeze
# synthesis with FILTERS = 6 gave 344,360 um2 of cells at the floorplan,
# scan flops included, and the two SRAMs 192,533 um2, which filled 53% of
# a core of 320 rows (1,209.60 um). Release 1.0's floorplan holds 339,841
# um2 of cells, 52.52% of that core, and the top's own core outside the
# four partitions was 54.39% full, over its 52 +- 1.5. The partition is
# seven rows shorter, 313 rows (1,183.14 um): 53.69% here, and the top
# gains 4 x 22,685 um2 (52.53% there, runs/top-area.rst, top-area-3).
export DIE_AREA = 0 0 857.28 1198.26
export CORE_AREA = 9.60 7.56 847.68 1190.70
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
# Pins are placed by script at the floorplan, which skips the flow's own pin
# placer. The platform would then also load its pad views, which this level
# does not use.
export FOOTPRINT_TCL = $(LINK_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LINK_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(LINK_FLOW)/tapcell.tcl
export PDN_TCL = $(LINK_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(LINK_FLOW)/post_global_place.tcl
export SCAN_CHAINS = 3
export SCAN_CLOCKS = clk_port clk_port rx_wclk
# A chain ends on a flop whose data input no memory and no flop without a
# reset reaches within this many cells (scan_ends.tcl).
export SCAN_END_DEPTH = 24
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supplies.tcl

# clock tree
# Liberty's fanout limit of 8 sets the cluster size. A buffer drives 300 um
# of Metal4 and Metal5 well within the clock slew, so a gated tree of 32
# registers takes two levels of buffers where it took four at 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 300
export CLOCK_ROUTING_LAYERS = Metal4 Metal5
export PRE_CTS_TCL = $(LINK_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export CLOCK_TREE_TCL = $(LINK_FLOW)/clock_root.tcl $(LINK_FLOW)/clock_fanout.tcl \
  $(LINK_FLOW)/clock_trim.tcl
export CLOCK_FANOUT_LIMIT = 8
export CLOCK_TRIM_WINDOW = 0.2

# repair margins against sign-off
# Sign-off's slow corner reads 12% more wire capacitance than the flow's
# estimate, gives every via cut a resistance, and sees the detours of
# detailed routing, so the repairs up to global route keep these margins.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.5
export SLEW_MARGIN = 35
export CAP_MARGIN = 35

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Before global routing, antenna diodes beside the inputs and the gates
# that they drive, and beside the SRAMs' driven inputs outside their halo
# (the flow unsets MACRO_PLACE_HALO at that stage), then the clock rule.
export PRE_GLOBAL_ROUTE_TCL = $(LINK_FLOW)/pre_global_route.tcl
export SRAM_DIODE_HALO = $(word 2,$(MACRO_PLACE_HALO))
# the non-default rule stays on the port clocks' trees only
export CLOCK_RULE_NETS = clk_port rx_wclk clknet_*_clk_port clknet_*_rx_wclk
# the repair and antenna repair of the global route run in the hook
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(LINK_FLOW)/post_global_route.tcl

# repair of the routed block
# One round on sign-off's parasitics of the routed base (link.mk). The
# shift mode's hold is mended first, in a session that reads the shift
# constraints alone, since the functional mode times no hold between the
# two clocks. The functional round then splits every net with a pin over a
# slew or capacitance limit, or within ECO_SPLIT_MARGIN percent of it, and
# repairs setup and hold on the same parasitics.
export ECO_START = 5_eco_start
export ECO_SLEW_MARGIN = 35
export ECO_CAP_MARGIN = 35
# The nets routed anew detour, so setup keeps a wide margin: at 0.3 ns the
# repair read +1.29 ns on its global route and sign-off -0.40 ns afterwards.
export ECO_SETUP_MARGIN = 0.8
export ECO_HOLD_MARGIN = 0.05
export ECO_ROUTE_ITERATIONS = 64
export ECO_SPLIT_NETS = 1
export ECO_SPLIT_MARGIN = 5
export ECO_ANTENNA_ROUNDS = 5
# The round's repair_design sizes its buffers for no wire, and the antenna
# rounds that follow add diodes to their nets: a buf_1 added for fanout
# drove 322.6 fF against its 300 fF limit once routed with three diodes
# (link-fix-1). They take buf_4, as at the top.
export ECO_NEW_BUFFER = sg13g2_buf_4
export ECO_PARASITICS ?=
export ECO_PRE_TCL ?=
export PORT_BUFFER_PORTS = scan_in* scan_out*
export ECO_HOLD_SDC = $(LINK_ROOT)/constraints/bxtr_link_shift.sdc
export ECO_HOLD_OUT = 5_eco_hold
