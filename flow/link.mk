LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
LINK_WORK := $(LINK_ROOT)/build/bxtr_link
LINK_RESULTS := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/base
LINK_ECO := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/eco
LINK_ECO2 := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/eco2
SIGNOFF ?= signoff
LINK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(LINK_ROOT)/flow/bxtr_link/config.mk WORK_HOME=$(LINK_WORK) TMPDIR=/tmp

.PHONY: link-synth link-floorplan link-place link-detail-place link-cts link-route link-final
.PHONY: link-eco link-eco2 link-abstract link-check-floorplan link-clean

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

# The routed block is repaired on its extracted parasitics and routed again
# as a flow variant of its own, which gives the final database, GDS and views.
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

# A second round repairs on sign-off's parasitics of the first, and its
# layout is the partition's final one.
link-eco2: $(LINK_ECO2)/6_final.gds

$(LINK_ECO2)/6_final.gds: $(LINK_ECO)/6_final.gds $(LINK_ROOT)/flow/common/eco.tcl
	cd $(LINK_ROOT) && $(SIGNOFF) run signoff/bxtr_link.toml --only parasitics -D stage=eco \
	  --out build/signoff/bxtr_link_eco
	mkdir -p $(LINK_ECO2)
	cp $(LINK_ECO)/6_final.odb $(LINK_ECO2)/5_eco_start.odb
	cp $(LINK_ECO)/6_final.sdc $(LINK_ECO2)/5_eco_start.sdc
	cp $(LINK_ECO)/6_final.sdc $(LINK_ECO2)/5_route.sdc
	$(LINK_ORFS) FLOW_VARIANT=eco2 ECO_PARASITICS=$(LINK_ROOT)/build/signoff/bxtr_link_eco/parasitics \
	  run RUN_SCRIPT=$(LINK_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(LINK_ORFS) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report do-gds

# Each timing view is written in a session of its own, since with several
# corners loaded every view takes the slow corner's clock-to-output.
link-abstract: $(LINK_ECO2)/6_final.gds
	for corner in fast typ slow; do \
	  $(LINK_ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(LINK_ROOT)/flow/common/abstract.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done

link-check-floorplan:
	openroad -exit -no_init -threads 4 $(LINK_ROOT)/scripts/check_floorplan.tcl

link-clean:
	rm -rf $(LINK_WORK)
