FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF ?= signoff
JOBS ?= 8
LINK_FINAL := build/bxtr_link/results/ihp-sg13g2/bxtr_link/repair2
TOP_BASE := build/bxtr_top/results/ihp-sg13g2/bxtr_top/base
TOP_FINAL := build/bxtr_top/results/ihp-sg13g2/bxtr_top/repair3

include flow/link.mk
include flow/top.mk

.PHONY: all ci bench model signoff signoff-link signoff-top own-checks
.PHONY: signoff-link-run signoff-top-run
.PHONY: fourstate scanshift clean picture handoff

all: signoff

# checks of every landing
ci:
	bash scripts/ci.sh

bench:
	$(SIGNOFF) run signoff/bxtr_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench

model:
	$(MAKE) -C model model

# every level from a clean checkout to GDS, the sign-off of each, the
# project's own checks on the layouts that the sign-offs read, then each
# level's verdict. A sign-off run writes its layouts and parasitics whatever
# its verdict, so the run targets record the command's exit status and never
# stop make; the verdict targets fail on a status other than 0, after the
# own checks have run.
signoff: signoff-link-run signoff-top-run own-checks signoff-link signoff-top

signoff-link-run: link-abstract
	mkdir -p build/signoff
	rm -f build/signoff/bxtr_link.status
	$(SIGNOFF) run signoff/bxtr_link.toml -j $(JOBS); echo $$? > build/signoff/bxtr_link.status

# The top's levels check reads the partition's sign-off report.
signoff-top-run: top-final signoff-link-run
	mkdir -p build/signoff
	rm -f build/signoff/bxtr_top.status
	$(SIGNOFF) run signoff/bxtr_top.toml -j $(JOBS); echo $$? > build/signoff/bxtr_top.status

signoff-link: signoff-link-run
	@status=$$(cat build/signoff/bxtr_link.status) && echo "bxtr_link sign-off exit status $$status" && test "$$status" = 0

signoff-top: signoff-top-run
	@status=$$(cat build/signoff/bxtr_top.status) && echo "bxtr_top sign-off exit status $$status" && test "$$status" = 0

# the project's own checks: four-state and scan shift simulations of the final
# netlists, then flat timing across the hierarchy, clock trees and area, which
# read each level's netlist and parasitics from its sign-off run
own-checks: fourstate scanshift flat-timing clock-report area-report antenna-report

fourstate: top-final
	scripts/fourstate/run.sh $(TOP_FINAL)/6_final.v $(LINK_FINAL)/6_final.v

scanshift: top-final
	scripts/scanshift/run.sh $(LINK_FINAL)/6_final.odb
	scripts/scanshift/run.sh $(TOP_FINAL)/6_final.odb $(LINK_FINAL)/6_final.odb

# the views that chip integration takes, from the final layouts of both
# levels and the parasitics of their sign-off runs
handoff: signoff-link-run signoff-top-run top-abstract
	scripts/handoff.sh $(LINK_FINAL) $(TOP_FINAL) build/handoff

clean:
	rm -rf build/bxtr_link build/bxtr_top build/signoff build/ci build/handoff

# the README's pictures, scaled down from the flow's own pictures of the top
picture:
	convert $(subst results,reports,$(TOP_BASE))/3_3_place.png -resize 700x -colors 64 runs/bxtr_top_placed.png
	convert $(subst results,reports,$(TOP_FINAL))/final_all.webp.png -resize 700x -colors 64 runs/bxtr_top_routed.png

.PHONY: flat-timing clock-report area-report antenna-report measure-bad-inputs
.PHONY: measure-trial trial-flat-timing trial-clock-report trial-area-report

flat-timing: signoff-link-run signoff-top-run
	scripts/flat_timing.sh

clock-report: signoff-link-run signoff-top-run
	scripts/clock_report.sh

area-report: top-final
	scripts/area_report.sh

# the stricter antenna deck on both levels' final GDS (over half an hour at
# the top)
antenna-report: top-final
	scripts/antenna_report.sh

# each measurement script must fail once on a bad input
measure-bad-inputs: signoff-link-run signoff-top-run
	sh tests/cases/area_report_bad.sh
	sh tests/cases/clock_report_bad.sh
	sh tests/cases/flat_timing_bad.sh
	sh tests/cases/antenna_report_bad.sh

# Until the top is routed, the scripts run on its clock tree database with
# parasitics estimated from the placement, and on the routed partition.
TOP_TRIAL ?= $(TOP_BASE)/4_cts.odb

measure-trial: trial-flat-timing trial-clock-report trial-area-report

trial-flat-timing:
	scripts/flat_timing.sh --top-odb $(TOP_TRIAL) --out build/measure/trial_flat_timing

trial-clock-report:
	scripts/clock_report.sh --top-odb $(TOP_TRIAL) --out build/measure/trial_clock_report

trial-area-report:
	scripts/area_report.sh --top-floorplan $(dir $(TOP_TRIAL))2_floorplan.odb --top-odb $(TOP_TRIAL) \
	  --out build/measure/trial_area_report
