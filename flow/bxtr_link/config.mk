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
# Synthesis with FILTERS = 6 gives 344,360 um2 of cells at the floorplan, scan flops
# included, and the two SRAMs 192,533 um2, which fill 53% of a core of
# 1,013,000 um2. The core is 838.08 um wide, for the SRAM (702.83 um), a
# column of about 130 um for the handoff registers and pins, and the halo,
# so it is 320 rows (1,209.60 um) tall at 53.0%.
export DIE_AREA = 0 0 857.28 1224.72
export CORE_AREA = 9.60 7.56 847.68 1217.16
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
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supplies.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
# The routed nets in the filter banks came out longer than global routing
# had them (setup +0.21 ns at global route, -2.01 ns on the routed wires,
# 271 slew misses at sign-off), so the repairs up to global route keep
# margins for the detours.
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# the non-default rule stays on the port clocks' trees only
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/clock_rules.tcl
export CLOCK_RULE_NETS = clk_port rx_wclk clknet_*_clk_port clknet_*_rx_wclk

# repair of the routed block
# Extraction here takes nominal RC, and sign-off's slow corner 12% more
# capacitance. On the long nets of the first layout sign-off read 1.6 ns
# worse than this extraction, so setup is repaired with a wide margin.
export ECO_START = 5_eco_start
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
export ECO_SETUP_MARGIN = 0.8
export ECO_HOLD_MARGIN = 0.05
export ECO_ROUTE_ITERATIONS = 64
# The first repair reads the flow's extraction, on which setup was -0.45 ns
# where sign-off read -1.79 ns, so a second one reads sign-off's parasitics.
export ECO_PARASITICS ?=
# The third round mends the shift mode's hold first, in a session that reads
# the shift constraints alone, and then repairs the functional mode with the
# block's own edits (ECO_PRE_TCL: port buffers, registers moved off inner
# clock nets) before routing the block again.
export ECO_PRE_TCL ?=
export PORT_BUFFER_PORTS = scan_in* scan_out*
export ECO_HOLD_SDC = $(LINK_ROOT)/constraints/bxtr_link_shift.sdc
export ECO_HOLD_OUT = 5_eco_hold
