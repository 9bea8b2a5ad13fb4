LEVELS := bank_tile range_xform goldfinch

.PHONY: test unit bench mutants ci
test: unit bench

ci: test mutants coverage own-rtl flow-ci flow-faults early check-goldfinch

# The top's sign-off configuration reads the routed partitions' views, so
# early sign-off runs on the partitions only. The top is placed on the
# placed partitions' views and its floorplan checked.
.PHONY: flow-faults early coverage
flow-faults: flow-ci ; bash tests/flow_faults.sh
early: early-bank_tile early-range_xform
coverage:
	@for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only coverage --out build/signoff-coverage/$$level || exit 1; \
	done

# every level to GDS, the sign-off command on each, and the own checks;
# the partitions are signed off while the top's flow runs, and the top with
# the counter clear ECO beside the base top
.PHONY: signoff signoff-partitions signoff-top signoff-eco
signoff-partitions: route-bank_tile route-range_xform
	bash scripts/signoff_all.sh partitions
signoff-top: signoff-partitions $(foreach level,$(LEVELS),route-$(level))
	bash scripts/signoff_all.sh top
signoff-eco: signoff-partitions route-goldfinch_eco
	bash scripts/signoff_all.sh eco
signoff: signoff-top signoff-eco
	bash scripts/signoff_all.sh summary

unit:
	bash tests/unit/run.sh

bench:
	@command -v signoff >/dev/null || { echo "signoff is not installed"; exit 1; }
	@for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-bench/$$level || exit 1; \
	done
	@echo "$(words $(LEVELS)) passed, 0 failed"

mutants:
	signoff run signoff/goldfinch.toml --only mutants --out build/signoff-mutants/goldfinch

# own checks beyond the sign-off command
.PHONY: own own-faults own-rtl own-fourstate own-map-latency own-ir-combined own-flat-timing
own: ; bash tests/own/run.sh checks
own-faults: ; bash tests/own/run.sh faults
own-rtl: own-fourstate own-map-latency
own-fourstate: ; bash scripts/own/fourstate.sh
own-map-latency: ; bash scripts/own/map_latency.sh
own-ir-combined: ; bash scripts/own/ir_combined.sh
own-flat-timing: ; bash scripts/own/flat_timing.sh
own-vt-scan-%: ; bash scripts/own/vt_scan.sh $*
own-scan-shift-%: ; bash scripts/own/scan_shift.sh $*
own-clock-groups-%: ; bash scripts/own/clock_groups.sh $*
own-top-routing: ; bash scripts/own/top_routing.sh

include flow/flow.mk
include flow/route.mk
include eco/eco.mk
