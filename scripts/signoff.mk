SHELL := /bin/bash

# the project's own sign-off scripts, for the targets that signoff does not
# measure across the hierarchy; they read what signoff and the flow leave

SIGNOFF_OUT ?= build/signoff
OWN_OUT ?= build/stasign
OWN_SLICE_NETLIST ?= $(SIGNOFF_OUT)/swp_slice/layout/final.v
OWN_TOP_NETLIST ?= $(SIGNOFF_OUT)/swp_group/layout/final.v
OWN_SLICE_PARASITICS ?= $(SIGNOFF_OUT)/swp_slice/parasitics
OWN_TOP_PARASITICS ?= $(SIGNOFF_OUT)/swp_group/parasitics
OWN_SLICE_RUN ?= $(SIGNOFF_OUT)/swp_slice
OWN_TOP_RUN ?= $(SIGNOFF_OUT)/swp_group
OWN_SLICE_ODB ?= build/swp_slice/results/6_final.odb
OWN_TOP_ODB ?= build/swp_group/results/6_final.odb
# supply of signoff's power corner, the typical one
OWN_SUPPLY_V ?= 1.20
OWN_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow

own_modes := func mbist shift
own_corners := slow typ fast
own_sessions := $(foreach mode,$(own_modes),$(foreach corner,$(own_corners),own-timing-$(mode)-$(corner)))
own_results = $(foreach mode,$(own_modes),$(foreach corner,$(own_corners),$(OWN_OUT)/timing/$(mode)_$(corner).tsv))
own_odb = nice openroad -python -exit scripts/signoff/layout_targets.py
own_cases = tests/cases/signoff
case_log = $(OWN_OUT)/cases

# one flat sta session of a mode and corner; the slow functional one also
# writes the clock arrivals for own-clock
own_session = env SWP_MODE=$(1) SWP_CORNER=$(2) SWP_RESULT=$(OWN_OUT)/timing/$(1)_$(2).tsv \
  SWP_TOP_NETLIST=$(OWN_TOP_NETLIST) SWP_SLICE_NETLIST=$(OWN_SLICE_NETLIST) \
  SWP_TOP_PARASITICS=$(OWN_TOP_PARASITICS) SWP_SLICE_PARASITICS=$(OWN_SLICE_PARASITICS) \
  SWP_CLOCK_SINKS=$(if $(filter func-slow,$(1)-$(2)),$(OWN_OUT)/timing/clock_sinks.tsv) \
  FLOW_HOME=$(FLOW_HOME) $(3) nice sta -no_init -exit scripts/signoff/flat_timing.tcl

.PHONY: own-signoff own-timing $(own_sessions) own-clock own-ir own-floorplan own-spares own-ports \
  own-cases own-timing-cases own-clock-cases own-ir-cases own-floorplan-cases own-spares-cases own-ports-cases

# every script runs, and the target fails if any of them failed
own-signoff:
	status=0; \
	for target in own-timing own-clock own-ir own-floorplan own-spares own-ports; do \
	  $(MAKE) --no-print-directory -f scripts/signoff.mk $$target || status=1; \
	done; \
	exit $$status

# two sessions at a time
own-timing:
	mkdir -p $(OWN_OUT)/timing
	rm -f $(own_results) $(OWN_OUT)/timing/clock_sinks.tsv
	status=0; $(MAKE) --no-print-directory -f scripts/signoff.mk -j2 -k $(own_sessions) || status=1; \
	printf 'mode\tcorner\tsetup_wns_ns\tsetup_tns_ns\tsetup_failing\thold_wns_ns\thold_tns_ns\thold_failing\n' \
	  >$(OWN_OUT)/timing.tsv; \
	cat $(own_results) >>$(OWN_OUT)/timing.tsv 2>/dev/null; \
	column -t $(OWN_OUT)/timing.tsv; \
	test $$(ls $(own_results) 2>/dev/null | wc -l) -eq 9 || { echo "FAIL own-timing: not every session gave figures"; status=1; }; \
	exit $$status

$(own_sessions): own-timing-%:
	mkdir -p $(OWN_OUT)/timing
	set -o pipefail; $(call own_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  2>&1 | tee $(OWN_OUT)/timing/$(subst -,_,$*).log | grep -E '^(FAIL|Error|flat_timing|parasitics|clock:|$(word 1,$(subst -, ,$*)) )'

# from the arrivals that the slow functional session wrote
own-clock:
	set -o pipefail; $(OWN_PYTHON) scripts/signoff/clock_tree.py $(OWN_OUT)/timing/clock_sinks.tsv | tee $(OWN_OUT)/clock.log

own-ir:
	mkdir -p $(OWN_OUT)
	set -o pipefail; $(OWN_PYTHON) scripts/signoff/ir_levels.py --slice-run $(OWN_SLICE_RUN) --top-run $(OWN_TOP_RUN) \
	  --supply $(OWN_SUPPLY_V) | tee $(OWN_OUT)/ir.log

own-floorplan:
	mkdir -p $(OWN_OUT)
	set -o pipefail; { $(own_odb) utilisation $(OWN_SLICE_ODB) && $(own_odb) channels $(OWN_TOP_ODB); } 2>&1 \
	  | tee $(OWN_OUT)/floorplan.log

own-spares:
	mkdir -p $(OWN_OUT)
	set -o pipefail; status=0; \
	$(own_odb) spares $(OWN_SLICE_ODB) 2>&1 | tee $(OWN_OUT)/spares_swp_slice.log || status=1; \
	$(own_odb) spares $(OWN_TOP_ODB) 2>&1 | tee $(OWN_OUT)/spares_swp_group.log || status=1; \
	exit $$status

# Link ports go straight to slice pins and are buffered inside the slice,
# which sign-off's port_buffers item does not look into at the top.
own-ports:
	mkdir -p $(OWN_OUT)
	set -o pipefail; $(own_odb) port_buffers $(OWN_TOP_ODB) --slice $(OWN_SLICE_ODB) 2>&1 | tee $(OWN_OUT)/ports.log

# each script seen to fail on a planted bad input and on an input it cannot read
own-cases: own-timing-cases own-clock-cases own-ir-cases own-floorplan-cases own-spares-cases own-ports-cases

own-timing-cases:
	mkdir -p $(case_log)
	! $(call own_session,func,slow,SWP_RESULT=$(case_log)/overclocked.tsv SWP_CLOCK_SINKS= \
	  SWP_CASE=$(own_cases)/timing_overclocked.sdc) >$(case_log)/timing_overclocked.log 2>&1
	grep -q "^FAIL func slow setup slack is below zero" $(case_log)/timing_overclocked.log
	! $(call own_session,func,slow,SWP_RESULT=$(case_log)/missing.tsv SWP_CLOCK_SINKS= \
	  SWP_TOP_PARASITICS=$(case_log)/missing) >$(case_log)/timing_missing.log 2>&1
	grep -q "flat_timing: cannot read $(case_log)/missing/" $(case_log)/timing_missing.log

own-clock-cases:
	mkdir -p $(case_log)
	! $(OWN_PYTHON) scripts/signoff/clock_tree.py $(own_cases)/clock_late_slice.tsv >$(case_log)/clock_late.log
	grep -q "^insertion, block-wide .* FAIL" $(case_log)/clock_late.log
	grep -q "^skew, block-wide .* FAIL" $(case_log)/clock_late.log
	! $(OWN_PYTHON) scripts/signoff/clock_tree.py $(case_log)/missing.tsv >$(case_log)/clock_missing.log
	grep -q "cannot read $(case_log)/missing.tsv" $(case_log)/clock_missing.log
	printf 'part\tkind\tpin\tlatency_ns\ntop\tsink\tu_a/CLK\tlate\n' >$(case_log)/clock_unparsed.tsv
	! $(OWN_PYTHON) scripts/signoff/clock_tree.py $(case_log)/clock_unparsed.tsv >$(case_log)/clock_unparsed.log
	grep -q "unparsed row" $(case_log)/clock_unparsed.log

own-ir-cases:
	mkdir -p $(case_log)
	! $(OWN_PYTHON) scripts/signoff/ir_levels.py --slice-run $(own_cases)/ir_over/swp_slice \
	  --top-run $(own_cases)/ir_over/swp_group --supply 1.20 >$(case_log)/ir_over.log
	grep -q "^FAIL VDD: 1.900% at peak power" $(case_log)/ir_over.log
	grep -q "^FAIL VDD: 2.375% at 1.25 times peak power" $(case_log)/ir_over.log
	! $(OWN_PYTHON) scripts/signoff/ir_levels.py --slice-run $(own_cases)/ir_over/swp_slice \
	  --top-run $(case_log)/missing --supply 1.20 >$(case_log)/ir_missing.log
	grep -q "cannot read $(case_log)/missing/ir/VDD.voltage.csv" $(case_log)/ir_missing.log

own-floorplan-cases:
	mkdir -p $(case_log)
	! $(own_odb) utilisation $(OWN_SLICE_ODB) --case $(own_cases)/slice_overfilled.py >$(case_log)/utilisation.log 2>&1
	grep -q "^FAIL utilisation as sized is" $(case_log)/utilisation.log
	! $(own_odb) channels $(OWN_TOP_ODB) --case $(own_cases)/slice_moved_east.py >$(case_log)/channels.log 2>&1
	grep -q "^FAIL channel between u_slice2 and u_slice3 is 49.76 um" $(case_log)/channels.log
	! $(own_odb) channels $(case_log)/missing.odb >$(case_log)/floorplan_missing.log 2>&1
	grep -q "does not name a readable database" $(case_log)/floorplan_missing.log

own-spares-cases:
	mkdir -p $(case_log)
	! $(own_odb) spares $(OWN_SLICE_ODB) --case $(own_cases)/spares_removed.py >$(case_log)/spares_removed.log 2>&1
	grep -q "^FAIL .* cells lack a spare group within 150 um" $(case_log)/spares_removed.log
	grep -q "^FAIL decap fills 0.0% of the free row area" $(case_log)/spares_removed.log
	! $(own_odb) spares $(case_log)/missing.odb >$(case_log)/spares_missing.log 2>&1
	grep -q "does not name a readable database" $(case_log)/spares_missing.log

own-ports-cases:
	mkdir -p $(case_log)
	! $(own_odb) port_buffers $(OWN_TOP_ODB) --slice $(OWN_SLICE_ODB) --case $(own_cases)/slice_port_unbuffered.py \
	  >$(case_log)/ports_unbuffered.log 2>&1
	grep -q "^FAIL port rx_a_valid\[0\] goes to u_slice0/rx_a_valid, which has no buffer inside the slice" \
	  $(case_log)/ports_unbuffered.log
	! $(own_odb) port_buffers $(OWN_TOP_ODB) >$(case_log)/ports_no_slice.log 2>&1
	grep -q "port_buffers needs the slice's database" $(case_log)/ports_no_slice.log
