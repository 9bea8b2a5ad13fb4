LEVELS := bank_tile range_xform goldfinch
PARTITION_LEVELS := bank_tile range_xform
UNIT_SUITES := $(notdir $(patsubst %/,%,$(wildcard tests/unit/*/))) python

# cores of each sign-off run, so that the steps of ci can run side by side
SIGNOFF_CORES ?= 3
MUTANT_CORES ?= 4
# The steps beside the flow run at a lower priority, so that on a busy
# machine they take the cores that the flow stages leave.
BESIDE ?= nice -n 10

.PHONY: test unit bench mutants ci $(addprefix unit-,$(UNIT_SUITES)) $(addprefix bench-,$(LEVELS))
test: unit bench

# The top's placement on the placed partitions is the longest chain, so it
# is named first and make starts its three syntheses ahead of the other steps.
ci: check-goldfinch flow-faults early mutants test coverage own-rtl flow-ci bump-sources

# The top's sign-off configuration reads the routed partitions' views, so
# early sign-off runs on the partitions only. The top is placed on the
# placed partitions' views and its floorplan checked.
# the top's bump feed points are written by a script
.PHONY: bump-sources
bump-sources: ; bash tests/bump_sources.sh

.PHONY: flow-faults early coverage $(addprefix coverage-,$(LEVELS)) $(addprefix early-partition-,$(PARTITION_LEVELS))
flow-faults: flow-ci ; $(BESIDE) bash tests/flow_faults.sh
early: $(addprefix early-partition-,$(PARTITION_LEVELS))
$(addprefix early-partition-,$(PARTITION_LEVELS)): early-partition-%: place-%
	$(BESIDE) signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(BUILD)/$*/placed.odb --out $(BUILD)/signoff-early/$*
coverage: $(addprefix coverage-,$(LEVELS))
$(addprefix coverage-,$(LEVELS)): coverage-%:
	$(BESIDE) signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff-coverage/$*

# every level to GDS, the sign-off command on each, and the own checks;
# the partitions are signed off while the top's flow runs
.PHONY: signoff signoff-partitions signoff-top
signoff-partitions: route-bank_tile route-range_xform
	bash scripts/signoff_all.sh partitions
signoff-top: signoff-partitions $(foreach level,$(LEVELS),route-$(level))
	bash scripts/signoff_all.sh top
signoff: signoff-top
	bash scripts/signoff_all.sh summary

unit: $(addprefix unit-,$(UNIT_SUITES))
$(addprefix unit-,$(UNIT_SUITES)): unit-%:
	$(BESIDE) bash tests/unit/run.sh $*

bench: $(addprefix bench-,$(LEVELS))
	@echo "$(words $(LEVELS)) passed, 0 failed"
$(addprefix bench-,$(LEVELS)): bench-%:
	@command -v signoff >/dev/null || { echo "signoff is not installed"; exit 1; }
	$(BESIDE) signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench/$*

mutants:
	$(BESIDE) signoff run signoff/goldfinch.toml -j $(MUTANT_CORES) --only mutants --out build/signoff-mutants/goldfinch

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
