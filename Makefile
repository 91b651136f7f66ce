FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF ?= signoff
JOBS ?= 8
LINK_BASE := build/bxtr_link/results/ihp-sg13g2/bxtr_link/base
TOP_BASE := build/bxtr_top/results/ihp-sg13g2/bxtr_top/base

include flow/link.mk
include flow/top.mk

.PHONY: all ci bench model signoff signoff-link signoff-top own-checks
.PHONY: fourstate scanshift clean picture

all: signoff

# checks of every landing
ci:
	bash scripts/ci.sh

bench:
	$(SIGNOFF) run signoff/bxtr_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench

model:
	$(MAKE) -C model model

# every level from a clean checkout to GDS, the sign-off of each, then the
# project's own checks
signoff: signoff-link signoff-top own-checks

signoff-link: link-abstract
	$(SIGNOFF) run signoff/bxtr_link.toml -j $(JOBS)

signoff-top: top-final
	$(SIGNOFF) run signoff/bxtr_top.toml -j $(JOBS)

own-checks: fourstate scanshift

fourstate: top-final
	scripts/fourstate/run.sh $(TOP_BASE)/6_final.v $(LINK_BASE)/6_final.v

scanshift: top-final
	scripts/scanshift/run.sh $(LINK_BASE)/6_final.odb
	scripts/scanshift/run.sh $(TOP_BASE)/6_final.odb $(LINK_BASE)/6_final.odb

clean:
	rm -rf build/bxtr_link build/bxtr_top build/signoff build/ci

# the README's picture, scaled down from the flow's own picture of the placed top
picture:
	convert $(subst results,reports,$(TOP_BASE))/3_3_place.png -resize 700x -colors 64 runs/bxtr_top_placed.png
