SHELL := /bin/bash
LEVELS := swp_slice swp_group

.PHONY: check bench signoff-function early model docs clean

# landing checks, as run by .ci/run
check: bench flow-ci early floorplan-check

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

model:
	$(MAKE) -C model

docs:
	for file in doc/*.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

-include flow/flow.mk
