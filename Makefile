LEVELS := bank_tile range_xform goldfinch

.PHONY: test unit bench
test: unit bench

unit:
	bash tests/unit/run.sh

bench:
	@command -v signoff >/dev/null || { echo "signoff is not installed"; exit 1; }
	@for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-bench/$$level || exit 1; \
	done
	@echo "$(words $(LEVELS)) passed, 0 failed"

include flow/flow.mk
