LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
LINK_WORK := $(LINK_ROOT)/build/bxtr_link
LINK_RESULTS := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/base
LINK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(LINK_ROOT)/flow/bxtr_link/config.mk WORK_HOME=$(LINK_WORK) TMPDIR=/tmp

.PHONY: link-synth link-floorplan link-place link-detail-place link-cts link-route link-final
.PHONY: link-abstract link-check-floorplan link-clean

link-synth:
	$(LINK_ORFS) synth

link-floorplan:
	$(LINK_ORFS) floorplan

# through global placement with the chains stitched, as CI runs it
link-place:
	$(LINK_ORFS) $(LINK_RESULTS)/3_3_place_gp.odb

link-detail-place:
	$(LINK_ORFS) place

link-cts:
	$(LINK_ORFS) cts

link-route:
	$(LINK_ORFS) route

link-final:
	$(LINK_ORFS) finish

# Each timing view is written in a session of its own, since with several
# corners loaded every view takes the slow corner's clock-to-output.
link-abstract: link-final
	for corner in fast typ slow; do \
	  $(LINK_ORFS) run RUN_SCRIPT=$(LINK_ROOT)/flow/common/abstract.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done

link-check-floorplan:
	openroad -exit -no_init -threads 4 $(LINK_ROOT)/scripts/check_floorplan.tcl

link-clean:
	rm -rf $(LINK_WORK)
