SHELL := /bin/bash
LEVELS := swp_slice swp_group

.PHONY: check function $(LEVELS:%=function-%) model docs

# landing checks, as run by .ci/run (make -j3 check)
check: function early floorplan-check eco-check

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

# Hand-off views of each level from its final layout and the sign-off run's
# extraction. The slice's abstract and Liberty come from its build, the top's
# are written here. Each mode's SDC is the constraints as evaluated on the
# layout, and is held to the constraints' slack at every corner.
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
handoff_modes = func mbist shift
handoff_corners = slow typ fast
handoff_spef = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
handoff_lef_swp_slice = --supply-layer TopMetal1 --obstructed Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
handoff_lef_swp_group = --supply-layer TopMetal2 --obstructed Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
handoff_check = python3 scripts/handoff/check.py
handoff_threads = 4

.PHONY: $(LEVELS:%=handoff-sdc-%) $(LEVELS:%=handoff-timing-%) $(LEVELS:%=handoff-cases-%)

handoff: $(LEVELS:%=handoff-%)

# the top's SDC is proved on the slice's hand-off Liberty
handoff-swp_group: handoff-swp_slice

$(LEVELS:%=handoff-%): handoff-%:
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/checks/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/checks/$*
	if [ $* = swp_group ]; then \
	  $(MAKE) --no-print-directory -f flow/flow.mk flow-swp_group-views FLOW_CORES=$(handoff_threads) || exit 1; \
	fi
	for corner in $(handoff_corners); do \
	  grep -q "left out of 6_final.sdc" $(FLOW_BUILD)/$*/logs/views_$$corner.log \
	    || { echo "FAIL handoff: the $$corner views of $* are not from 6_final"; exit 1; }; \
	done
	cp $(FLOW_BUILD)/$*/results/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	$(call orfs,$*,$(FLOW_BUILD)/$*) $(checked) NUM_CORES=$(handoff_threads) RUN_SCRIPT=scripts/handoff/netlist.tcl \
	  SWP_HANDOFF_ODB=$(FLOW_BUILD)/$*/results/6_final.odb SWP_HANDOFF_NETLIST=$(HANDOFF_DIR)/$*/$*.v \
	  RUN_LOG_NAME_STEM=handoff_netlist run
	cp $(FLOW_BUILD)/$*/results/$*.lef $(handoff_corners:%=$(FLOW_BUILD)/$*/results/$*_%.lib) $(HANDOFF_DIR)/$*/
	for pair in $(handoff_spef); do \
	  cp $(SIGNOFF_OUT)/$*/parasitics/$${pair#*:}.spef $(HANDOFF_DIR)/$*/$*_$${pair%%:*}.spef || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-sdc-$*
	$(MAKE) --no-print-directory -j2 handoff-timing-$*
	set -o pipefail; $(handoff_check) $(HANDOFF_DIR)/$* --level $* $(handoff_lef_$*) --timing $(HANDOFF_DIR)/checks/$* \
	  | tee $(HANDOFF_DIR)/checks/$*/check.log
	$(MAKE) --no-print-directory handoff-cases-$*

# Each mode's SDC is written with every corner loaded, and the constraints'
# slack at each corner is taken in the same session. With every corner loaded
# the constraints count the port budgets from one register, the one nearest the
# mean clock arrival at all of them, where a session of one corner, as in
# sign-off, picks a register of its own.
$(LEVELS:%=handoff-sdc-%): handoff-sdc-%:
	for mode in $(handoff_modes); do \
	  $(call orfs,$*,$(FLOW_BUILD)/$*) $(checked) NUM_CORES=$(handoff_threads) CORNERS="$(handoff_corners)" \
	    RUN_SCRIPT=scripts/handoff/sdc.tcl \
	    SWP_HANDOFF_ODB=$(FLOW_BUILD)/$*/results/6_final.odb SWP_HANDOFF_VIEWS=$(HANDOFF_DIR)/$* \
	    SWP_HANDOFF_MODE=$$mode SWP_HANDOFF_SDC=$(HANDOFF_DIR)/$*/$*_$$mode.sdc \
	    SWP_HANDOFF_TIMING=$(HANDOFF_DIR)/checks/$*/constraints_$$mode RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    run || exit 1; \
	done

# At each mode and corner, the hand-off SDC alone in a fresh sta session on the
# hand-off netlist and SPEF, and the constraints on the final database with
# that corner alone, as sign-off reads them.
handoff_sessions = $(foreach level,$(LEVELS),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
  handoff-timing-$(level)-$(mode)-$(corner))))

handoff-timing-swp_slice: $(filter handoff-timing-swp_slice-%,$(handoff_sessions))
handoff-timing-swp_group: $(filter handoff-timing-swp_group-%,$(handoff_sessions))

.PHONY: $(handoff_sessions)
$(handoff_sessions): handoff-timing-%:
	session="$(subst -, ,$*)"; set -- $$session; level=$$1 mode=$$2 corner=$$3; \
	checks=$(HANDOFF_DIR)/checks/$$level; \
	libs=$$($(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$$level/config.mk \
	  SLICE_VIEWS=$(HANDOFF_DIR)/swp_slice print-$${corner^^}_LIB_FILES | sed 's/^[^:]*: //'); \
	env SWP_HANDOFF_VIEWS=$(HANDOFF_DIR)/$$level SWP_HANDOFF_DESIGN=$$level SWP_HANDOFF_MODE=$$mode \
	  SWP_HANDOFF_CORNER=$$corner SWP_HANDOFF_LIBS="$$libs" SWP_HANDOFF_TIMING=$$checks/handoff_$${mode}_$$corner.tsv \
	  nice sta -no_init -no_splash -exit scripts/handoff/timing.tcl >$$checks/handoff_$${mode}_$$corner.log 2>&1 \
	  || { echo "FAIL handoff: handoff_$${mode}_$$corner did not time ($$checks)"; exit 1; }; \
	$(call orfs,$$level,$(FLOW_BUILD)/$$level) $(checked) NUM_CORES=$(handoff_threads) CORNERS=$$corner \
	  RUN_SCRIPT=scripts/handoff/sdc.tcl \
	  SWP_HANDOFF_ODB=$(FLOW_BUILD)/$$level/results/6_final.odb SWP_HANDOFF_VIEWS=$(HANDOFF_DIR)/$$level \
	  SWP_HANDOFF_MODE=$$mode SWP_HANDOFF_TIMING=$$checks/single_$$mode \
	  RUN_LOG_NAME_STEM=handoff_single_$${mode}_$$corner run >$$checks/single_$${mode}_$$corner.log 2>&1 \
	  || { echo "FAIL handoff: single_$${mode}_$$corner did not time ($$checks)"; exit 1; }; \
	grep -h "^handoff:" $$checks/handoff_$${mode}_$$corner.log $$checks/single_$${mode}_$$corner.log

# the check seen to fail on a hand-off with a missing and an empty Liberty
# view, an SDC that sources the sign-off helper, a slack that differs and a
# folder that is not there
$(LEVELS:%=handoff-cases-%): handoff-cases-%:
	rm -rf $(HANDOFF_DIR)/checks/$*/cases
	mkdir -p $(HANDOFF_DIR)/checks/$*/cases/views $(HANDOFF_DIR)/checks/$*/cases/timing
	ln -s $(abspath $(HANDOFF_DIR)/$*)/* $(HANDOFF_DIR)/checks/$*/cases/views/
	ln -s $(abspath $(HANDOFF_DIR)/checks/$*)/*.tsv $(HANDOFF_DIR)/checks/$*/cases/timing/
	rm $(HANDOFF_DIR)/checks/$*/cases/views/{$*_slow.lib,$*_typ.lib,$*_func.sdc}
	touch $(HANDOFF_DIR)/checks/$*/cases/views/$*_typ.lib
	cp tests/cases/handoff/sources_helper.sdc $(HANDOFF_DIR)/checks/$*/cases/views/$*_func.sdc
	! $(handoff_check) $(HANDOFF_DIR)/checks/$*/cases/views --level $* $(handoff_lef_$*) \
	  >$(HANDOFF_DIR)/checks/$*/cases/views.log
	grep -q "^FAIL $*_slow.lib is missing" $(HANDOFF_DIR)/checks/$*/cases/views.log
	grep -q "^FAIL $*_typ.lib is empty" $(HANDOFF_DIR)/checks/$*/cases/views.log
	grep -q "^FAIL $*_func.sdc line 2 sources /opt/signoff/sdc.tcl" $(HANDOFF_DIR)/checks/$*/cases/views.log
	rm $(HANDOFF_DIR)/checks/$*/cases/timing/handoff_func_slow.tsv
	cp tests/cases/handoff/handoff_func_slow_late.tsv $(HANDOFF_DIR)/checks/$*/cases/timing/handoff_func_slow.tsv
	! $(handoff_check) $(HANDOFF_DIR)/$* --level $* $(handoff_lef_$*) --timing $(HANDOFF_DIR)/checks/$*/cases/timing \
	  >$(HANDOFF_DIR)/checks/$*/cases/timing.log
	grep -q "^FAIL func slow setup worst slack -1.0000 ns with the hand-off SDC" $(HANDOFF_DIR)/checks/$*/cases/timing.log
	! $(handoff_check) $(HANDOFF_DIR)/checks/$*/cases/missing --level $* >$(HANDOFF_DIR)/checks/$*/cases/missing.log
	grep -q "cannot read $(HANDOFF_DIR)/checks/$*/cases/missing" $(HANDOFF_DIR)/checks/$*/cases/missing.log
	echo "handoff: the check of $* fails on each planted case"
