SHELL := /bin/bash
LEVELS := swp_slice swp_group

.PHONY: check function $(LEVELS:%=function-%) model docs

# landing checks, as run by .ci/run (make -j3 check)
check: function early floorplan-check

function: $(LEVELS:%=function-%)

# the bench on the RTL, its coverage and its mutants, each level in its own sign-off folder
$(LEVELS:%=function-%): function-%:
	nice signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants

model:
	$(MAKE) -C model

docs:
	for file in doc/*.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

include flow/flow.mk
include scripts/signoff.mk
include scripts/netsim.mk

# both read the database that flow-ci places
early floorplan-check: flow-ci

# Both levels from RTL to GDS, then every check of the sign-off command and the
# project's own scripts. A failing level does not stop the rest; the target
# fails at the end.
.PHONY: signoff handoff own-checks $(LEVELS:%=build-%) $(LEVELS:%=handoff-%)

# at the thread counts of the runs signed off (flow/flow.mk)
build-swp_slice:
	$(MAKE) --no-print-directory -f flow/flow.mk flow-swp_slice-finish FLOW_CORES=$(slice_threads)
	$(MAKE) --no-print-directory -f flow/flow.mk flow-swp_slice-views FLOW_CORES=$(slice_threads)

build-swp_group: build-swp_slice
	$(MAKE) --no-print-directory -f flow/flow.mk flow-swp_group-finish FLOW_CORES=$(group_threads)

signoff: build-swp_group
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# the own scripts on the final results, and each seen to fail on its bad input
own-checks:
	status=0; \
	$(MAKE) --no-print-directory own-signoff || status=1; \
	$(MAKE) --no-print-directory own-cases || status=1; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory netsim-$$level netsim-$$level-bad || status=1; \
	done; \
	exit $$status

# hand-off views of each level, from the flow's results and the sign-off run's
# extraction
handoff: $(LEVELS:%=handoff-%)

$(LEVELS:%=handoff-%): handoff-%:
	mkdir -p build/handoff/$*
	cp build/$*/results/6_final.gds build/$*/results/6_final.v build/handoff/$*/
	cp build/signoff/$*/parasitics/*.spef build/handoff/$*/
	cp constraints/$*.sdc constraints/$*_func.sdc constraints/$*_mbist.sdc constraints/$*_shift.sdc build/handoff/$*/
	if [ $* = swp_slice ]; then \
	  cp build/swp_slice/results/swp_slice.lef build/swp_slice/results/swp_slice_*.lib build/handoff/$*/; \
	fi
