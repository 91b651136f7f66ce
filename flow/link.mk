LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
LINK_WORK := $(LINK_ROOT)/build/bxtr_link
LINK_RESULTS := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/base
LINK_REPAIR := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/repair
LINK_REPAIR2 := $(LINK_WORK)/results/ihp-sg13g2/bxtr_link/repair2
SIGNOFF ?= signoff
LINK_SIGNOFF_TOML ?= signoff/bxtr_link.toml
LINK_PARASITICS ?= $(LINK_ROOT)/build/signoff/bxtr_link_base
LINK_REPAIR_PARASITICS ?= $(LINK_ROOT)/build/signoff/bxtr_link_repair
LINK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(LINK_ROOT)/flow/bxtr_link/config.mk WORK_HOME=$(LINK_WORK) TMPDIR=/tmp

.PHONY: link-synth link-floorplan link-place link-detail-place link-cts link-route link-final
.PHONY: link-eco link-abstract link-check-floorplan link-clean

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

# The routed base is repaired on sign-off's parasitics of it, as a flow
# variant of its own (repair), and its result once more (repair2), which
# gives the final database, GDS and views.
# The shift mode's hold is mended first in a session that reads the shift
# constraints alone; the functional repair then mends every pin within its
# margins of a slew or capacitance limit, setup and hold, and routes only
# the nets that it changes.
LINK_ECO_EDITS := $(LINK_ROOT)/flow/common/port_buffers.tcl $(LINK_ROOT)/flow/common/clock_leaves.tcl

link-eco: $(LINK_REPAIR2)/6_final.gds

$(LINK_REPAIR)/6_final.gds: $(LINK_RESULTS)/6_final.gds $(LINK_ROOT)/flow/common/eco_hold.tcl \
    $(LINK_ROOT)/flow/common/eco_incremental.tcl $(LINK_ROOT)/flow/common/eco_edits.tcl $(LINK_ECO_EDITS)
	cd $(LINK_ROOT) && $(SIGNOFF) run $(LINK_SIGNOFF_TOML) --only parasitics -D stage=base \
	  --out $(LINK_PARASITICS)
	mkdir -p $(LINK_REPAIR)
	cp $(LINK_RESULTS)/6_final.odb $(LINK_REPAIR)/5_eco_start.odb
	cp $(LINK_RESULTS)/6_final.sdc $(LINK_REPAIR)/5_eco_start.sdc
	cp $(LINK_RESULTS)/6_final.sdc $(LINK_REPAIR)/5_route.sdc
	$(LINK_ORFS) FLOW_VARIANT=repair ECO_PARASITICS=$(LINK_PARASITICS)/parasitics ECO_INCREMENTAL=1 \
	  run RUN_SCRIPT=$(LINK_ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold
	$(LINK_ORFS) FLOW_VARIANT=repair ECO_PARASITICS=$(LINK_PARASITICS)/parasitics \
	  ECO_START=5_eco_hold ECO_PRE_TCL="$(LINK_ECO_EDITS)" \
	  run RUN_SCRIPT=$(LINK_ROOT)/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=5_eco
	$(LINK_ORFS) FLOW_VARIANT=repair do-6_final.sdc do-6_report do-gds

# A second round on sign-off's parasitics of the first one's result. The
# first round's repeater on a long net can be legalized far from its place,
# so that the driver's side stays over the slew limit (a nand4_1 driving
# u_regs.read_data[4] read 2.69 ns against 2.51 at slow on the release run
# at c7865a8). The second round finds such pins and the paths that miss in
# that extraction and repairs them in the same way.
$(LINK_REPAIR2)/6_final.gds: $(LINK_REPAIR)/6_final.gds
	cd $(LINK_ROOT) && $(SIGNOFF) run $(LINK_SIGNOFF_TOML) --only parasitics -D stage=repair \
	  --out $(LINK_REPAIR_PARASITICS)
	mkdir -p $(LINK_REPAIR2)
	cp $(LINK_REPAIR)/6_final.odb $(LINK_REPAIR2)/5_eco_start.odb
	cp $(LINK_REPAIR)/6_final.sdc $(LINK_REPAIR2)/5_eco_start.sdc
	cp $(LINK_REPAIR)/6_final.sdc $(LINK_REPAIR2)/5_route.sdc
	$(LINK_ORFS) FLOW_VARIANT=repair2 ECO_PARASITICS=$(LINK_REPAIR_PARASITICS)/parasitics \
	  ECO_START=5_eco_start run RUN_SCRIPT=$(LINK_ROOT)/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=5_eco
	$(LINK_ORFS) FLOW_VARIANT=repair2 do-6_final.sdc do-6_report do-gds

$(LINK_RESULTS)/6_final.gds:
	$(LINK_ORFS) finish

# Each timing view is written in a session of its own, since with several
# corners loaded every view takes the slow corner's clock-to-output. The
# slow view is written last and stands for the set.
LINK_VIEWS_DONE := $(LINK_REPAIR2)/bxtr_link_slow.lib

link-abstract: $(LINK_VIEWS_DONE)

$(LINK_VIEWS_DONE): $(LINK_REPAIR2)/6_final.gds
	for corner in fast typ slow; do \
	  $(LINK_ORFS) FLOW_VARIANT=repair2 run RUN_SCRIPT=$(LINK_ROOT)/flow/common/abstract.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done

link-check-floorplan:
	openroad -exit -no_init -threads 4 $(LINK_ROOT)/scripts/check_floorplan.tcl

link-clean:
	rm -rf $(LINK_WORK)
