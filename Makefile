SHELL := /bin/bash
LEVELS := swp_slice swp_group

.PHONY: check function $(LEVELS:%=function-%) model docs

# landing checks, as run by .ci/run (make -j3 check)
check: function early floorplan-check

function: $(LEVELS:%=function-%)

# the bench on the RTL and its mutants, each level in its own sign-off folder
$(LEVELS:%=function-%): function-%:
	nice signoff run signoff/$*.toml --only lock,design,bench,mutants

model:
	$(MAKE) -C model

docs:
	for file in doc/*.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

include flow/flow.mk

# both read the database that flow-ci places
early floorplan-check: flow-ci
