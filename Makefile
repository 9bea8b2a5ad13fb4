LEVELS := bank_tile range_xform goldfinch

.PHONY: test unit bench mutants ci
test: unit bench

ci: test mutants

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

include flow/flow.mk
