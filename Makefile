LEVELS := bank_tile range_xform goldfinch

.PHONY: test unit bench mutants ci
test: unit bench

ci: test mutants own-rtl flow-ci flow-faults early

.PHONY: flow-faults early
flow-faults: flow-ci ; bash tests/flow_faults.sh
early: early-bank_tile early-range_xform early-goldfinch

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
.PHONY: own own-faults own-rtl own-fourstate own-map-latency
own: ; bash tests/own/run.sh checks
own-faults: ; bash tests/own/run.sh faults
own-rtl: own-fourstate own-map-latency
own-fourstate: ; bash scripts/own/fourstate.sh
own-map-latency: ; bash scripts/own/map_latency.sh
own-vt-scan-%: ; bash scripts/own/vt_scan.sh $*
own-scan-shift-%: ; bash scripts/own/scan_shift.sh $*

include flow/flow.mk
include flow/route.mk
