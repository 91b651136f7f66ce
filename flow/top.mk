TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK := $(TOP_ROOT)/build/bxtr_top
TOP_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/bxtr_top/config.mk WORK_HOME=$(TOP_WORK) TMPDIR=/tmp

# the partition's targets, when this file is used alone
ifndef LINK_ROOT
include $(TOP_ROOT)/flow/link.mk
endif

.PHONY: top-synth top-floorplan top-place top-place-report top-detail-place
.PHONY: top-cts top-grt top-route top-routed top-final top-eco top-abstract top-clean

top-synth:
	$(TOP_MAKE) synth

top-floorplan:
	$(TOP_MAKE) floorplan

# global placement only, with the scan chains stitched
top-place:
	$(TOP_MAKE) 3_3_place_gp

top-place-report: top-place
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/bxtr_top/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_3_place_report

top-detail-place:
	$(TOP_MAKE) place

top-cts:
	$(TOP_MAKE) cts

# The shift mode's hold is repaired on the built tree in a session of its
# own, then global routing is the project's own step, which repairs on its
# parasitics and keeps its congestion for the detailed router.
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/base

top-route: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_MAKE) route

top-grt: $(TOP_RESULTS)/5_1_grt.odb

TOP_GRT_HOOKS := $(addprefix $(TOP_ROOT)/flow/, bxtr_top/global_route.tcl bxtr_top/pre_global_route.tcl \
  bxtr_top/antenna_diodes.tcl bxtr_top/link_gate_areas.tcl common/input_diodes.tcl common/clock_rules.tcl)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_2_shift.odb $(TOP_GRT_HOOKS)
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/bxtr_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# With HOLD_FAST_SESSIONS = 1 the tree's own repair and the global route's
# leave hold alone, and the functional mode's hold is mended after the tree
# in a session of the fast corner alone, then the shift mode's likewise
# (shift_hold.tcl, config.mk); with 0 (the flow of record) the shift
# session alone follows the tree, on both corners.
HOLD_FAST_SESSIONS ?= 0
ifeq ($(HOLD_FAST_SESSIONS),1)
$(TOP_RESULTS)/4_2_shift.odb: $(TOP_RESULTS)/4_1_hold.odb $(TOP_ROOT)/flow/bxtr_top/shift_hold.tcl
	$(TOP_MAKE) HOLD_FAST_SESSIONS=1 run RUN_SCRIPT=$(TOP_ROOT)/flow/bxtr_top/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift CORNERS=fast HOLD_START=4_1_hold HOLD_OUT=4_2_shift

$(TOP_RESULTS)/4_1_hold.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_ROOT)/flow/bxtr_top/shift_hold.tcl
	$(TOP_MAKE) HOLD_FAST_SESSIONS=1 run RUN_SCRIPT=$(TOP_ROOT)/flow/bxtr_top/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=4_1_hold CORNERS=fast HOLD_START=4_cts HOLD_OUT=4_1_hold \
	  HOLD_SDC=$(TOP_ROOT)/constraints/bxtr_top_func.sdc
else
$(TOP_RESULTS)/4_2_shift.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_ROOT)/flow/bxtr_top/shift_hold.tcl
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/bxtr_top/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift
endif

# The top is built on the partition's final views, so the partition is
# routed and its views written first.
$(TOP_RESULTS)/4_cts.odb: $(LINK_VIEWS_DONE)
	$(TOP_MAKE) cts

# the routed base, which the repair below starts from
TOP_FINAL_GDS := $(TOP_RESULTS)/6_final.gds

top-routed: $(TOP_FINAL_GDS)

$(TOP_FINAL_GDS): $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_MAKE) finish

# The routed base is repaired on sign-off's parasitics of it, as a flow
# variant of its own (repair), with the
# partition's scripts: hold in the shift mode and then in the functional
# mode, each in a session of the fast corner alone (eco_hold.tcl says why),
# then the functional round without a hold repair of its own, which
# routes only the nets that it changes. Its result is extracted again
# (repair_round), and on those parasitics hold is mended once more, in the
# shift and the functional mode at fast and in the functional mode at slow,
# each in a session of that corner alone, before a last session routes the
# nets that they changed: the round's own repair_design had buffered an
# SRAM data input's net for slew, and the faster edge then missed the
# SRAM's hold time by 0.064 ns at slow (top-eco-19). The
# margins are small (config.mk), so that the round changes a few hundred
# cells and its routing ends (runs/top-route.rst, top-eco-4).
SIGNOFF ?= signoff
TOP_REPAIR := $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/repair
TOP_PARASITICS ?= $(TOP_ROOT)/build/signoff/bxtr_top_base
TOP_ROUND_PARASITICS ?= $(TOP_ROOT)/build/signoff/bxtr_top_round
TOP_REPAIR2 := $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/repair2
TOP_REPAIR3 := $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/repair3
TOP_LAST_PARASITICS ?= $(TOP_ROOT)/build/signoff/bxtr_top_repair2
TOP_FINAL_PARASITICS ?= $(TOP_ROOT)/build/signoff/bxtr_top_repair
TOP_ROUND2_PARASITICS ?= $(TOP_ROOT)/build/signoff/bxtr_top_round2

TOP_ECO_EDITS := $(TOP_ROOT)/flow/bxtr_top/eco_keep.tcl $(TOP_ROOT)/flow/bxtr_top/constant_ports.tcl

# the tail of a round: its result extracted again, hold mended on those
# parasitics in sessions of one corner each, the changed nets routed, and
# the final files written ($(1) the variant, $(2) the parasitics folder)
define round_tail
	mkdir -p $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/$(1)_round
	cp $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/$(1)/6_1_fill.odb $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/$(1)_round/6_final.odb
	cp $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/$(1)/6_1_fill.odb $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/$(1)/5_eco_round.odb
	cp $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/$(1)/6_1_fill.sdc $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/$(1)/5_eco_round.sdc
	cd $(TOP_ROOT) && $(SIGNOFF) run signoff/bxtr_top.toml --only parasitics -D top=$(1)_round --out $(2)
	$(TOP_MAKE) FLOW_VARIANT=$(1) ECO_PARASITICS=$(2)/parasitics ECO_INCREMENTAL=1 \
	  CORNERS=fast ECO_START=5_eco_round ECO_HOLD_GRT=1 ECO_HOLD_OUT=5_eco_shift2 \
	  run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_shift2
	$(TOP_MAKE) FLOW_VARIANT=$(1) ECO_PARASITICS=$(2)/parasitics ECO_INCREMENTAL=1 \
	  CORNERS=fast ECO_START=5_eco_shift2 ECO_HOLD_SDC=$(TOP_ROOT)/constraints/bxtr_top_func.sdc ECO_HOLD_GRT=1 \
	  ECO_HOLD_OUT=5_eco_hold2 run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold2
	$(TOP_MAKE) FLOW_VARIANT=$(1) ECO_PARASITICS=$(2)/parasitics ECO_INCREMENTAL=1 \
	  CORNERS=slow ECO_START=5_eco_hold2 ECO_HOLD_SDC=$(TOP_ROOT)/constraints/bxtr_top_func.sdc ECO_HOLD_GRT=1 \
	  ECO_HOLD_OUT=5_eco_hold3 run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold3
	$(TOP_MAKE) FLOW_VARIANT=$(1) ECO_PARASITICS=$(2)/parasitics ECO_START=5_eco_hold3 \
	  ECO_ROUTE_ONLY=1 run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=5_eco_route
	$(TOP_MAKE) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds
endef

top-eco top-final: $(TOP_REPAIR3)/6_final.gds

$(TOP_REPAIR)/6_final.gds: $(TOP_FINAL_GDS) $(TOP_ROOT)/flow/common/eco_hold.tcl \
    $(TOP_ROOT)/flow/common/eco_incremental.tcl $(TOP_ROOT)/flow/common/eco_edits.tcl $(TOP_ECO_EDITS) \
    $(TOP_ROOT)/flow/common/position_groups.tcl
	cd $(TOP_ROOT) && $(SIGNOFF) run signoff/bxtr_top.toml --only parasitics -D top=base \
	  --out $(TOP_PARASITICS)
	mkdir -p $(TOP_REPAIR)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_REPAIR)/5_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_REPAIR)/5_eco_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_REPAIR)/5_route.sdc
	$(TOP_MAKE) FLOW_VARIANT=repair ECO_PARASITICS=$(TOP_PARASITICS)/parasitics ECO_INCREMENTAL=1 \
	  CORNERS=fast ECO_HOLD_OUT=5_eco_shift \
	  run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_shift
	$(TOP_MAKE) FLOW_VARIANT=repair ECO_PARASITICS=$(TOP_PARASITICS)/parasitics ECO_INCREMENTAL=1 \
	  CORNERS=fast ECO_START=5_eco_shift ECO_HOLD_SDC=$(TOP_ROOT)/constraints/bxtr_top_func.sdc ECO_HOLD_GRT=1 \
	  run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold
	$(TOP_MAKE) FLOW_VARIANT=repair ECO_PARASITICS=$(TOP_PARASITICS)/parasitics ECO_START=5_eco_hold \
	  ECO_PRE_TCL="$(TOP_ECO_EDITS)" ECO_ROUND_HOLD=0 \
	  run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=5_eco
	$(call round_tail,repair,$(TOP_ROUND_PARASITICS))

# A second round on sign-off's parasitics of the first one's result. The
# first round's incremental route can take a net it opened the long way
# round an SRAM (net4902 beside C1 on top-area-3: 93 fF on the routed base,
# 468 fF after the round, 3.6 ns of slew at 9 pins), which no session after
# it repairs. The second round finds the pins over a limit and the paths
# that miss in that extraction and repairs them in the same way, without
# the test port tree (constant_ports.tcl), which the first round built.
$(TOP_REPAIR2)/6_final.gds: $(TOP_REPAIR)/6_final.gds
	cd $(TOP_ROOT) && $(SIGNOFF) run signoff/bxtr_top.toml --only parasitics -D top=repair \
	  --out $(TOP_FINAL_PARASITICS)
	mkdir -p $(TOP_REPAIR2)
	cp $(TOP_REPAIR)/6_final.odb $(TOP_REPAIR2)/5_eco_start.odb
	cp $(TOP_REPAIR)/6_final.sdc $(TOP_REPAIR2)/5_eco_start.sdc
	cp $(TOP_REPAIR)/6_final.sdc $(TOP_REPAIR2)/5_route.sdc
	$(TOP_MAKE) FLOW_VARIANT=repair2 ECO_PARASITICS=$(TOP_FINAL_PARASITICS)/parasitics ECO_START=5_eco_start \
	  ECO_PRE_TCL=$(TOP_ROOT)/flow/bxtr_top/eco_keep.tcl ECO_ROUND_HOLD=0 \
	  run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=5_eco
	$(call round_tail,repair2,$(TOP_ROUND2_PARASITICS))

# The last repair, on sign-off's parasitics of the second round's result:
# the edits that the rounds cannot make (eco_last.tcl says which), and the
# changed nets routed. On the release run at fd6de34 the second round's
# result failed sign-off on the rx_wclk reset's slew at two partition pins,
# a net that the rounds keep as routed, and on one port buffer's antenna
# ratio, which the rounds' diodes had not mended.
$(TOP_REPAIR3)/6_final.gds: $(TOP_REPAIR2)/6_final.gds $(TOP_ROOT)/flow/bxtr_top/eco_last.tcl
	cd $(TOP_ROOT) && $(SIGNOFF) run signoff/bxtr_top.toml --only parasitics -D top=repair2 \
	  --out $(TOP_LAST_PARASITICS)
	mkdir -p $(TOP_REPAIR3)
	cp $(TOP_REPAIR2)/6_final.odb $(TOP_REPAIR3)/5_eco_start.odb
	cp $(TOP_REPAIR2)/6_final.sdc $(TOP_REPAIR3)/5_eco_start.sdc
	cp $(TOP_REPAIR2)/6_final.sdc $(TOP_REPAIR3)/5_route.sdc
	$(TOP_MAKE) FLOW_VARIANT=repair3 ECO_PARASITICS=$(TOP_LAST_PARASITICS)/parasitics ECO_START=5_eco_start \
	  run RUN_SCRIPT=$(TOP_ROOT)/flow/bxtr_top/eco_last.tcl RUN_LOG_NAME_STEM=5_eco
	$(TOP_MAKE) FLOW_VARIANT=repair3 do-6_final.sdc do-6_report do-gds

# timing views and the abstract of the final top, one corner a session
top-abstract: $(TOP_REPAIR3)/6_final.gds
	for corner in fast typ slow; do \
	  $(TOP_MAKE) FLOW_VARIANT=repair3 run RUN_SCRIPT=$(TOP_ROOT)/flow/common/abstract.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done

top-clean:
	$(TOP_MAKE) clean_all
