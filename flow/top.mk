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
.PHONY: top-cts top-route top-final top-clean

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

top-route:
	$(TOP_MAKE) route

# The top is built on the partition's final views, so the partition is
# routed and its views written first.
top-final: link-abstract
	$(TOP_MAKE) finish

top-clean:
	$(TOP_MAKE) clean_all
