LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
LINK_WORK := $(LINK_ROOT)/build/bxtr_link
LINK_RESULTS := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/base
LINK_ECO := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/eco
LINK_NAMED := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/named
LINK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(LINK_ROOT)/flow/bxtr_link/config.mk WORK_HOME=$(LINK_WORK) TMPDIR=/tmp

.PHONY: link-synth link-floorplan link-place link-detail-place link-cts link-route link-final
.PHONY: link-eco link-named link-abstract link-check-floorplan link-clean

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

# The routed block can be repaired on its extracted parasitics as a flow
# variant of its own. On the crowded filter banks of this floorplan its
# detailed routing did not converge, so the views come from the routed block.
link-eco: $(LINK_ECO)/6_final.gds

$(LINK_ECO)/6_final.gds: $(LINK_RESULTS)/6_final.gds $(LINK_ROOT)/flow/common/eco.tcl
	mkdir -p $(LINK_ECO)
	cp $(LINK_RESULTS)/6_final.odb $(LINK_ECO)/5_eco_start.odb
	cp $(LINK_RESULTS)/6_final.sdc $(LINK_ECO)/5_eco_start.sdc
	cp $(LINK_RESULTS)/6_final.sdc $(LINK_ECO)/5_route.sdc
	$(LINK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(LINK_ROOT)/flow/common/eco.tcl \
	  RUN_LOG_NAME_STEM=5_eco
	$(LINK_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

$(LINK_RESULTS)/6_final.gds:
	$(LINK_ORFS) finish

# The routed block's scan-out buffers were named with brackets before the
# stitch script named them without, so they are renamed in a variant of
# their own, which gives the final database, GDS and views.
link-named: $(LINK_NAMED)/6_final.gds

$(LINK_NAMED)/6_final.gds: $(LINK_RESULTS)/6_final.gds $(LINK_ROOT)/flow/common/rename_scan_buffers.tcl
	mkdir -p $(LINK_NAMED)
	cp $(LINK_RESULTS)/6_1_fill.odb $(LINK_NAMED)/6_1_start.odb
	cp $(LINK_RESULTS)/6_1_fill.sdc $(LINK_NAMED)/6_1_start.sdc
	cp $(LINK_RESULTS)/5_route.sdc $(LINK_NAMED)/5_route.sdc
	$(LINK_ORFS) FLOW_VARIANT=named run RUN_SCRIPT=$(LINK_ROOT)/flow/common/rename_scan_buffers.tcl \
	  RUN_LOG_NAME_STEM=6_1_rename
	$(LINK_ORFS) FLOW_VARIANT=named do-6_final.sdc do-6_report do-gds

# Each timing view is written in a session of its own, since with several
# corners loaded every view takes the slow corner's clock-to-output.
link-abstract: $(LINK_NAMED)/6_final.gds
	for corner in fast typ slow; do \
	  $(LINK_ORFS) FLOW_VARIANT=named run RUN_SCRIPT=$(LINK_ROOT)/flow/common/abstract.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done

link-check-floorplan:
	openroad -exit -no_init -threads 4 $(LINK_ROOT)/scripts/check_floorplan.tcl

link-clean:
	rm -rf $(LINK_WORK)
