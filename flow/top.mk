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
.PHONY: top-cts top-route top-route-bounded top-routed top-final top-eco top-clean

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

# global routing is the project's own step, which keeps its congestion for
# the detailed router
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/base

top-route: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_MAKE) route

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_ROOT)/flow/bxtr_top/global_route.tcl
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/bxtr_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

$(TOP_RESULTS)/4_cts.odb:
	$(TOP_MAKE) cts

# Detailed routing cut off after a few passes gives a first layout whose
# remaining markers are listed, where the full route would not end in time.
ROUTE_PASSES ?= 3

top-route-bounded: $(TOP_RESULTS)/5_1_grt.odb
	ROUTE_PASSES=$(ROUTE_PASSES) $(TOP_MAKE) run \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/bxtr_top/detail_route_bounded.tcl RUN_LOG_NAME_STEM=5_2_route
	$(TOP_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

# The top is built on the partition's final views, so the partition is
# routed and its views written first.
top-routed: link-abstract top-route
	$(TOP_MAKE) finish

# An experiment, not the final layout: the routed top repaired on sign-off's
# parasitics (variant eco), the shift mode's hold in a session of its own,
# then the functional mode with port buffers and registers moved off inner
# clock nets, and only the changed nets routed again. Routed whole again,
# the repaired placement overflowed 4,505 gcells (97 before); routed
# incrementally, detailed routing fell from 40,918 markers to 4,270 in
# eight passes of about five minutes, mostly shorts, and was stopped. The
# detailed router runs on 8 threads here, pinned, since its result depends
# on the thread count.
TOP_ECO := $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/eco
TOP_ECO_EDITS := $(TOP_ROOT)/flow/common/port_buffers.tcl $(TOP_ROOT)/flow/common/clock_leaves.tcl
TOP_ECO_CORES := 8

top-eco: $(TOP_ECO)/6_final.gds

$(TOP_ECO)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(TOP_ROOT)/flow/common/eco_incremental.tcl \
    $(TOP_ROOT)/flow/common/eco_edits.tcl $(TOP_ROOT)/flow/common/eco_hold.tcl $(TOP_ECO_EDITS)
	cd $(TOP_ROOT) && $(SIGNOFF) run signoff/bxtr_top.toml --only parasitics -D top=base \
	  --out build/signoff/bxtr_top_base
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO)/5_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/5_eco_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/5_route.sdc
	$(TOP_MAKE) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_CORES) \
	  ECO_PARASITICS=$(TOP_ROOT)/build/signoff/bxtr_top_base/parasitics \
	  run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold
	$(TOP_MAKE) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_CORES) \
	  ECO_PARASITICS=$(TOP_ROOT)/build/signoff/bxtr_top_base/parasitics \
	  ECO_START=5_eco_hold ECO_PRE_TCL="$(TOP_ECO_EDITS)" \
	  run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=5_eco
	$(TOP_MAKE) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

$(TOP_RESULTS)/6_final.gds:
	$(MAKE) -f $(TOP_ROOT)/Makefile -C $(TOP_ROOT) top-routed

# The final top (make top-final): the routed top with the hclk chain ending
# on a flop with a reset (flow/bxtr_top/scan_end.tcl), as a flow variant of
# its own (scan);
# only the three changed nets are routed again. The detailed router runs on
# 8 threads, pinned.
TOP_SCAN := $(TOP_WORK)/results/ihp-sg13g2/bxtr_top/scan

top-final: $(TOP_SCAN)/6_final.gds

$(TOP_SCAN)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(TOP_ROOT)/flow/bxtr_top/scan_end.tcl \
    $(TOP_ROOT)/flow/bxtr_top/scan_end_eco.tcl $(TOP_ROOT)/flow/common/eco_edits.tcl
	mkdir -p $(TOP_SCAN)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_SCAN)/5_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_SCAN)/5_eco_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_SCAN)/5_route.sdc
	$(TOP_MAKE) FLOW_VARIANT=scan NUM_CORES=$(TOP_ECO_CORES) \
	  run RUN_SCRIPT=$(TOP_ROOT)/flow/bxtr_top/scan_end_eco.tcl RUN_LOG_NAME_STEM=5_scan_end
	$(TOP_MAKE) FLOW_VARIANT=scan do-6_final.sdc do-6_report do-gds

top-clean:
	$(TOP_MAKE) clean_all
