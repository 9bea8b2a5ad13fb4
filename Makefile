LEVELS := bank_tile range_xform goldfinch

.PHONY: test
test:
	@command -v signoff >/dev/null || { echo "signoff is not installed"; exit 1; }
	@for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done
	@echo "$(words $(LEVELS)) passed, 0 failed"
