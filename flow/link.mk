LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
LINK_WORK := $(LINK_ROOT)/build/bxtr_link
LINK_RESULTS := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/base
LINK_ECO := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/eco
LINK_ECO2 := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/eco2
LINK_ECO3 := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/eco3
LINK_ECO4 := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/eco4
LINK_ECO5 := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/eco5
LINK_ECO6 := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/eco6
SIGNOFF ?= signoff
LINK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(LINK_ROOT)/flow/bxtr_link/config.mk WORK_HOME=$(LINK_WORK) TMPDIR=/tmp

.PHONY: link-synth link-floorplan link-place link-detail-place link-cts link-route link-final
.PHONY: link-eco link-eco2 link-eco3 link-eco4 link-eco5 link-eco6 link-abstract link-check-floorplan link-clean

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

# A second round repairs on sign-off's parasitics of the first.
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

# A third round, on sign-off's parasitics of the second, mends the shift
# mode's hold in a session of its own, then repairs the functional mode with
# port buffers and registers moved off inner clock nets, and routes the
# block again.
LINK_ECO_EDITS := $(LINK_ROOT)/flow/common/port_buffers.tcl $(LINK_ROOT)/flow/common/clock_leaves.tcl

link-eco3: $(LINK_ECO3)/6_final.gds

$(LINK_ECO3)/6_final.gds: $(LINK_ECO2)/6_final.gds $(LINK_ROOT)/flow/common/eco.tcl \
    $(LINK_ROOT)/flow/common/eco_hold.tcl $(LINK_ECO_EDITS)
	cd $(LINK_ROOT) && $(SIGNOFF) run signoff/bxtr_link.toml --only parasitics -D stage=eco2 \
	  --out build/signoff/bxtr_link_eco2
	mkdir -p $(LINK_ECO3)
	cp $(LINK_ECO2)/6_final.odb $(LINK_ECO3)/5_eco_start.odb
	cp $(LINK_ECO2)/6_final.sdc $(LINK_ECO3)/5_eco_start.sdc
	cp $(LINK_ECO2)/6_final.sdc $(LINK_ECO3)/5_route.sdc
	$(LINK_ORFS) FLOW_VARIANT=eco3 ECO_PARASITICS=$(LINK_ROOT)/build/signoff/bxtr_link_eco2/parasitics \
	  run RUN_SCRIPT=$(LINK_ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold
	$(LINK_ORFS) FLOW_VARIANT=eco3 ECO_PARASITICS=$(LINK_ROOT)/build/signoff/bxtr_link_eco2/parasitics \
	  ECO_START=5_eco_hold ECO_PRE_TCL="$(LINK_ECO_EDITS)" \
	  run RUN_SCRIPT=$(LINK_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(LINK_ORFS) FLOW_VARIANT=eco3 do-6_final.sdc do-6_report do-gds

# A fourth round mends what the third one's new routing left (setup on one
# path, slew and capacitance on nets it routed anew) on sign-off's
# parasitics of the third, and routes only the nets that it changes.
link-eco4: $(LINK_ECO4)/6_final.gds

$(LINK_ECO4)/6_final.gds: $(LINK_ECO3)/6_final.gds $(LINK_ROOT)/flow/common/eco_incremental.tcl \
    $(LINK_ROOT)/flow/common/eco_edits.tcl
	cd $(LINK_ROOT) && $(SIGNOFF) run signoff/bxtr_link.toml --only parasitics -D stage=eco3 \
	  --out build/signoff/bxtr_link_eco3
	mkdir -p $(LINK_ECO4)
	cp $(LINK_ECO3)/6_final.odb $(LINK_ECO4)/5_eco_start.odb
	cp $(LINK_ECO3)/6_final.sdc $(LINK_ECO4)/5_eco_start.sdc
	cp $(LINK_ECO3)/6_final.sdc $(LINK_ECO4)/5_route.sdc
	$(LINK_ORFS) FLOW_VARIANT=eco4 ECO_PARASITICS=$(LINK_ROOT)/build/signoff/bxtr_link_eco3/parasitics \
	  run RUN_SCRIPT=$(LINK_ROOT)/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=5_eco
	$(LINK_ORFS) FLOW_VARIANT=eco4 do-6_final.sdc do-6_report do-gds

# A fifth round, in the same way on sign-off's parasitics of the fourth,
# splits each net that is still over the slew or capacitance limit by a
# repeater at its middle, since repair_design judges wires by its own
# estimate, and repairs antennas on the routed wires.
link-eco5: $(LINK_ECO5)/6_final.gds

$(LINK_ECO5)/6_final.gds: $(LINK_ECO4)/6_final.gds $(LINK_ROOT)/flow/common/eco_incremental.tcl \
    $(LINK_ROOT)/flow/common/eco_edits.tcl
	cd $(LINK_ROOT) && $(SIGNOFF) run signoff/bxtr_link.toml --only parasitics -D stage=eco4 \
	  --out build/signoff/bxtr_link_eco4
	mkdir -p $(LINK_ECO5)
	cp $(LINK_ECO4)/6_final.odb $(LINK_ECO5)/5_eco_start.odb
	cp $(LINK_ECO4)/6_final.sdc $(LINK_ECO5)/5_eco_start.sdc
	cp $(LINK_ECO4)/6_final.sdc $(LINK_ECO5)/5_route.sdc
	$(LINK_ORFS) FLOW_VARIANT=eco5 ECO_PARASITICS=$(LINK_ROOT)/build/signoff/bxtr_link_eco4/parasitics \
	  ECO_SPLIT_NETS=1 ECO_ANTENNA_ROUNDS=5 \
	  run RUN_SCRIPT=$(LINK_ROOT)/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=5_eco
	$(LINK_ORFS) FLOW_VARIANT=eco5 do-6_final.sdc do-6_report do-gds

# A sixth round, like the fifth, splits the one SRAM output that the
# fifth's new wiring left just over its capacitance limit at sign-off
# (64.5 fF against 64), which the flow's timer reads just under it, so the
# pin is named. Its layout is the partition's final one.
link-eco6: $(LINK_ECO6)/6_final.gds

$(LINK_ECO6)/6_final.gds: $(LINK_ECO5)/6_final.gds $(LINK_ROOT)/flow/common/eco_incremental.tcl \
    $(LINK_ROOT)/flow/common/eco_edits.tcl
	cd $(LINK_ROOT) && $(SIGNOFF) run signoff/bxtr_link.toml --only parasitics -D stage=eco5 \
	  --out build/signoff/bxtr_link_eco5
	mkdir -p $(LINK_ECO6)
	cp $(LINK_ECO5)/6_final.odb $(LINK_ECO6)/5_eco_start.odb
	cp $(LINK_ECO5)/6_final.sdc $(LINK_ECO6)/5_eco_start.sdc
	cp $(LINK_ECO5)/6_final.sdc $(LINK_ECO6)/5_route.sdc
	$(LINK_ORFS) FLOW_VARIANT=eco6 ECO_PARASITICS=$(LINK_ROOT)/build/signoff/bxtr_link_eco5/parasitics \
	  ECO_SPLIT_NETS=1 ECO_ANTENNA_ROUNDS=5 ECO_SPLIT_EXTRA='u_queue.u_q1.u_macro/B_DOUT[21]' \
	  run RUN_SCRIPT=$(LINK_ROOT)/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=5_eco
	$(LINK_ORFS) FLOW_VARIANT=eco6 do-6_final.sdc do-6_report do-gds

# Each timing view is written in a session of its own, since with several
# corners loaded every view takes the slow corner's clock-to-output.
link-abstract: $(LINK_ECO6)/6_final.gds
	for corner in fast typ slow; do \
	  $(LINK_ORFS) FLOW_VARIANT=eco6 run RUN_SCRIPT=$(LINK_ROOT)/flow/common/abstract.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done

link-check-floorplan:
	openroad -exit -no_init -threads 4 $(LINK_ROOT)/scripts/check_floorplan.tcl

link-clean:
	rm -rf $(LINK_WORK)
