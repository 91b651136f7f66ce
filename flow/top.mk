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
.PHONY: top-cts top-grt top-route top-routed top-final top-abstract top-clean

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

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_2_shift.odb $(TOP_ROOT)/flow/bxtr_top/global_route.tcl
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/bxtr_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

$(TOP_RESULTS)/4_2_shift.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_ROOT)/flow/bxtr_top/shift_hold.tcl
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/bxtr_top/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift

$(TOP_RESULTS)/4_cts.odb:
	$(TOP_MAKE) cts

# The top is built on the partition's final views, so the partition is
# routed and its views written first. The routed top is the final one.
TOP_FINAL_GDS := $(TOP_RESULTS)/6_final.gds

top-routed top-final: $(TOP_FINAL_GDS)

$(TOP_FINAL_GDS): $(TOP_RESULTS)/5_1_grt.odb
	$(MAKE) -f $(TOP_ROOT)/Makefile -C $(TOP_ROOT) link-abstract
	$(TOP_MAKE) finish

# timing views and the abstract of the final top, one corner a session
top-abstract: $(TOP_FINAL_GDS)
	for corner in fast typ slow; do \
	  $(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/abstract.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done

top-clean:
	$(TOP_MAKE) clean_all
