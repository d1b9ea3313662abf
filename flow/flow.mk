FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
FLOW_CORES ?= 8
# A stage repeats exactly only at the thread count that it ran at. The layouts
# signed off were made at these counts, which the Makefile's build targets and
# the top's route and ECO stages below pin: the slice from synthesis to its
# ECO at 4 (slice-11), the top from synthesis to its tree at 4 (top-17's
# placement, the tree of clock-B), its global route at 5 and its detailed
# route and antenna rounds at 13 (top-20). FLOW_CORES serves the other
# targets (the CI's placement among them).
slice_threads = 4
group_threads = 4
group_grt_threads = 5
group_route_threads = 13
# The top times the slice with its routed tree. A view from placement would carry
# the unbuilt clock net's delay (8.6 ns) as the slice's clock latency.
SLICE_ABSTRACT_SOURCE ?= 6_final

# a check's exit status must pass through the tee of ORFS's run target
checked = SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c"

# ORFS's steps leave some outputs without a rule (2_1_floorplan.sdc), so its make
# must run serially even when the project's make runs jobs side by side
orfs = nice -n 10 $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_CORES) \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(2) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs \
  REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects SLICE_VIEWS=$(FLOW_BUILD)/swp_slice/results

.PHONY: flow-swp_slice-views flow-swp_group-views flow-ci floorplan-check early

flow-swp_slice-%:
	$(call orfs,swp_slice,$(FLOW_BUILD)/swp_slice) $*

flow-swp_group-%:
	$(call orfs,swp_group,$(FLOW_BUILD)/swp_group) $*

# The top's finish skips the flow's metal fill and fills its merged GDS on
# every layer with the slice's script. The slices come filled, and Activ and
# GatPoly keep clear of every instance.
group_build = $(FLOW_BUILD)/swp_group
group_results = $(group_build)/results
group_fill_layers = Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
group_fill_keepout = RM_IHPSG13_*:Metal1,Metal2,Metal3,Metal4;swp_slice:Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1

flow-swp_group-finish:
	$(call orfs,swp_group,$(group_build)) cts
	$(MAKE) --no-print-directory -f flow/flow.mk $(group_results)/5_route.odb
	$(MAKE) --no-print-directory -f flow/flow.mk $(group_results)/6_final.gds

$(group_results)/5_route.odb: $(group_results)/4_cts.odb flow/swp_group/grt.tcl flow/swp_group/global_route.tcl flow/swp_group/layer_rc.tcl \
    flow/swp_group/slice_edges.tcl flow/swp_group/drt_antennas.tcl
	$(call orfs,swp_group,$(group_build)) $(checked) RUN_SCRIPT=flow/swp_group/grt.tcl RUN_LOG_NAME_STEM=5_1_grt \
	  NUM_CORES=$(group_grt_threads) run
	$(call orfs,swp_group,$(group_build)) NUM_CORES=$(group_route_threads) do-5_2_route
	$(call orfs,swp_group,$(group_build)) $(checked) RUN_SCRIPT=flow/swp_group/drt_antennas.tcl \
	  RUN_LOG_NAME_STEM=5_2_antennas NUM_CORES=$(group_route_threads) run
	$(call orfs,swp_group,$(group_build)) NUM_CORES=$(group_route_threads) do-5_3_fillcell do-5_route do-5_route.sdc

# The top's ECO repairs setup as well: its long nets only show their delay
# once routed and extracted. A round routes again only the nets that it edits
# and keeps every other wire (SWP_ECO_NEIGHBOURS=keep in its config.mk); its
# antennas are the flow's rounds after the last ECO round. On top-20's routed
# database the first round took setup from -0.478 to -0.855 ns (eco-26: its
# route lengthened a net that it had edited) and the second to -0.13 ns, with
# no slew, capacitance or antenna miss (eco-27, own timing).
# The third round sizes on the extracted parasitics and buffers two gates that
# no size helps (SWP_ECO_SIZE_ROUNDS in flow/swp_group/config.mk).
group_eco_rounds = 3
# Each route repeats exactly at a fixed thread count: eco-26 ran its round on
# 12 threads, eco-27 its round and the antenna rounds on 6, eco-29 its round on 8.
group_eco_threads = 12 6 8
group_antenna_threads = 6

# One target a round, so that a build stopped between rounds goes on from the
# last round's database.
group_eco_scripts = flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/eco_size.tcl \
  flow/common/buffer_chains.tcl flow/swp_group/config.mk

$(group_results)/6_1_eco_0.odb: $(group_results)/5_route.odb
	cp $< $@

define group_eco_round
$$(group_results)/6_1_eco_$(1).odb: $$(group_results)/6_1_eco_$(2).odb $$(group_eco_scripts)
	$$(call orfs,swp_group,$$(group_build)) $$(checked) RUN_SCRIPT=flow/common/eco_extract.tcl \
	  SWP_ECO_INPUT=6_1_eco_$(2).odb SWP_ECO_SPEF=6_1_eco_$(2).spef \
	  RUN_LOG_NAME_STEM=6_1_eco_extract_$(1) run
	$$(call orfs,swp_group,$$(group_build)) $$(checked) RUN_SCRIPT=flow/common/eco.tcl SWP_ECO_ROUND=$(1) \
	  SWP_ECO_INPUT=6_1_eco_$(2).odb SWP_ECO_SPEF=6_1_eco_$(2).spef \
	  SWP_ECO_GUIDES=$(if $(filter 1,$(1)),route.guide,6_1_eco_$(2).guide) \
	  NUM_CORES=$$(word $(1),$$(group_eco_threads)) \
	  SWP_ECO_OUTPUT=6_1_eco_$(1).odb RUN_LOG_NAME_STEM=6_1_eco_$(1) run
	test -f $$@
endef
$(foreach round,$(shell seq $(group_eco_rounds)),$(eval $(call group_eco_round,$(round),$(shell expr $(round) - 1))))

$(group_results)/6_1_eco.odb: $(group_results)/6_1_eco_$(group_eco_rounds).odb flow/swp_group/drt_antennas.tcl
	$(call orfs,swp_group,$(group_build)) $(checked) RUN_SCRIPT=flow/swp_group/drt_antennas.tcl \
	  NUM_CORES=$(group_antenna_threads) \
	  SWP_ANTENNA_INPUT=6_1_eco_$(group_eco_rounds).odb SWP_ANTENNA_SDC=5_route.sdc SWP_ANTENNA_OUTPUT=6_1_eco.odb \
	  SWP_ANTENNA_FILL=1 RUN_LOG_NAME_STEM=6_1_eco_antennas run

$(group_results)/6_final.gds: $(group_results)/6_1_eco.odb flow/common/fill.py $(FLOW_BUILD)/swp_slice/results/6_final.gds
	cp $< $(group_results)/6_1_fill.odb
	$(call orfs,swp_group,$(group_build)) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	rm -f $@
	nice klayout -b -r flow/common/fill.py -rd input=$(group_results)/6_1_merged.gds -rd output=$@ \
	  -rd top=swp_group -rd layers=$(group_fill_layers) -rd "keepout=$(group_fill_keepout)" \
	  2>&1 | tee $(group_build)/logs/6_fill.log
	test -f $@

# The slice's finish is a timing ECO on the routed block (its hold and slew
# misses only show with extracted parasitics), the stock final report and GDS
# from the ECO's database, and density fill of that GDS.
slice_build = $(FLOW_BUILD)/swp_slice
slice_results = $(slice_build)/results

flow-swp_slice-finish:
	$(call orfs,swp_slice,$(slice_build)) route
	$(MAKE) --no-print-directory -f flow/flow.mk $(slice_results)/6_final.gds

# Each round extracts its input in a session of its own and repairs what is
# left. A round with nothing to repair passes its input on.
slice_eco_rounds = 2

$(slice_results)/6_1_eco.odb: $(slice_results)/5_route.odb flow/common/eco.tcl flow/common/eco_extract.tcl \
    flow/swp_slice/config.mk
	cp $(slice_results)/5_route.odb $(slice_results)/6_1_eco_0.odb
	for round in $$(seq $(slice_eco_rounds)); do \
	  $(call orfs,swp_slice,$(slice_build)) $(checked) RUN_SCRIPT=flow/common/eco_extract.tcl \
	    SWP_ECO_INPUT=6_1_eco_$$((round - 1)).odb SWP_ECO_SPEF=6_1_eco_$$((round - 1)).spef \
	    RUN_LOG_NAME_STEM=6_1_eco_extract_$$round run || exit 1; \
	  guides=6_1_eco_$$((round - 1)).guide; [ $$round -gt 1 ] || guides=route.guide; \
	  $(call orfs,swp_slice,$(slice_build)) $(checked) RUN_SCRIPT=flow/common/eco.tcl SWP_ECO_ROUND=$$round \
	    SWP_ECO_INPUT=6_1_eco_$$((round - 1)).odb SWP_ECO_SPEF=6_1_eco_$$((round - 1)).spef SWP_ECO_GUIDES=$$guides \
	    SWP_ECO_OUTPUT=6_1_eco_$$round.odb RUN_LOG_NAME_STEM=6_1_eco_$$round run || exit 1; \
	done
	cp $(slice_results)/6_1_eco_$(slice_eco_rounds).odb $@

# The top draws TopMetal2 straps east-west over the slices, 10 um wide, VDD and
# VSS alternating every 40 um, the first centred 10 um above the top's core
# edge, on which the slices stand. Fill keeps clear of them.
slice_fill_layers = Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
slice_fill_keepout = RM_IHPSG13_*:Metal1,Metal2,Metal3,Metal4
# The top's TopMetal2 fingers, 24 um wide, lie over the slice's supply pins
# (34.8 + 70k um) and over the channels, 7.2 um into a slice's west edge.
slice_fill_bands = TopMetal2:x,-4.8,0,24;TopMetal2:x,34.8,70,24

$(slice_results)/6_final.gds: $(slice_results)/6_1_eco.odb flow/common/fill.py
	cp $< $(slice_results)/6_1_fill.odb
	$(call orfs,swp_slice,$(slice_build)) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	rm -f $@
	nice klayout -b -r flow/common/fill.py -rd input=$(slice_results)/6_1_merged.gds -rd output=$@ \
	  -rd top=swp_slice -rd layers=$(slice_fill_layers) -rd "keepout=$(slice_fill_keepout)" \
	  -rd "bands=$(slice_fill_bands)" 2>&1 | tee $(slice_build)/logs/6_fill.log
	test -f $@

# Each corner's view is written in a session of its own: with several corners
# loaded, every view would get the slow corner's clock-to-output. The views
# leave out the SDC's driving cells (flow/swp_slice/views.tcl).
flow-swp_slice-views:
	for corner in fast typ slow; do \
	  $(call orfs,swp_slice,$(FLOW_BUILD)/swp_slice) $(checked) CORNERS=$$corner \
	    SWP_VIEWS_SOURCE=$(SLICE_ABSTRACT_SOURCE) RUN_SCRIPT=flow/swp_slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    run || exit 1; \
	done

# The top's views come from the same script, with the slices' views of the
# corner that each session loads.
GROUP_ABSTRACT_SOURCE ?= 6_final

flow-swp_group-views:
	for corner in fast typ slow; do \
	  $(call orfs,swp_group,$(group_build)) $(checked) CORNERS=$$corner \
	    SWP_VIEWS_SOURCE=$(GROUP_ABSTRACT_SOURCE) RUN_SCRIPT=flow/swp_slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    run || exit 1; \
	done

# CI: the slice through global and detailed placement (keep-outs are judged on
# legal places). The placed database is then held to its constraints in every
# mode, its macros and its supplies.
ci_build = $(FLOW_BUILD)/flow-ci/swp_slice
ci_top_build = $(FLOW_BUILD)/flow-ci/swp_group

flow-ci:
	$(call orfs,swp_slice,$(ci_build)) place
	for sdc in flow func mbist shift; do \
	  $(call orfs,swp_slice,$(ci_build)) $(checked) RUN_SCRIPT=flow/common/check_placed.tcl \
	    SWP_CHECK_ODB=$(ci_build)/results/3_place.odb SWP_CHECK_SDC=constraints/swp_slice_$$sdc.sdc \
	    RUN_LOG_NAME_STEM=check_placed_$$sdc run || exit 1; \
	done

# the CI database held to the floorplan and scan targets, and the check seen to
# fail on a bad floorplan, for the planted reasons, and on a database it cannot read
floorplan-check:
	$(call orfs,swp_slice,$(ci_build)) $(checked) RUN_SCRIPT=scripts/check_floorplan.tcl \
	  SWP_CHECK_ODB=$(ci_build)/results/3_place.odb RUN_LOG_NAME_STEM=check_floorplan run
	! $(call orfs,swp_slice,$(ci_build)) $(checked) RUN_SCRIPT=scripts/check_floorplan.tcl \
	  SWP_CHECK_ODB=$(ci_build)/results/3_place.odb \
	  SWP_CHECK_CASE=tests/cases/floorplan/unmirrored_state_sram.tcl RUN_LOG_NAME_STEM=check_floorplan_case run
	grep -q "FAIL state SRAM is R0, not MX" $(ci_build)/logs/check_floorplan_case.log
	grep -q "FAIL pin rx_a_valid lies on the top edge" $(ci_build)/logs/check_floorplan_case.log
	! $(call orfs,swp_slice,$(ci_build)) $(checked) RUN_SCRIPT=scripts/check_floorplan.tcl \
	  SWP_CHECK_ODB=$(ci_build)/results/missing.odb RUN_LOG_NAME_STEM=check_floorplan_missing run
	grep -q "does not name a readable database" $(ci_build)/logs/check_floorplan_missing.log

# The top ECO's cut of buffer runs (flow/common/buffer_chains.tcl) on a routed
# database in the global router's incremental mode, as flow/common/eco.tcl runs
# it: planted runs on the platform's gcd, taken through clock tree synthesis by
# the stock flow (scripts/eco_chain_check.tcl). The check is seen to fail with
# the tool's remove_buffers in place of the cut (the global router stops on
# the merged nets' routes) and when the guides written before the cut are
# loaded after it (GRT-0234, as a later ECO round reading them would).
.PHONY: eco-check
eco_check_build = $(FLOW_BUILD)/eco-check
eco_check_logs = $(eco_check_build)/logs/ihp-sg13g2/gcd/base
eco_check_orfs = nice -n 10 $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4 \
  DESIGN_CONFIG=$(FLOW_HOME)/designs/ihp-sg13g2/gcd/config.mk WORK_HOME=$(eco_check_build) $(checked)

eco-check:
	$(eco_check_orfs) cts
	$(eco_check_orfs) RUN_SCRIPT=scripts/eco_chain_check.tcl RUN_LOG_NAME_STEM=eco_chain run
	grep -q "^eco chain check: pass" $(eco_check_logs)/eco_chain.log
	! $(eco_check_orfs) RUN_SCRIPT=scripts/eco_chain_check.tcl SWP_CASE=remove_buffers \
	  RUN_LOG_NAME_STEM=eco_chain_remove_buffers run
	grep -q "^\[ERROR GRT-" $(eco_check_logs)/eco_chain_remove_buffers.log
	! grep -q "^eco chain check: pass" $(eco_check_logs)/eco_chain_remove_buffers.log
	! $(eco_check_orfs) RUN_SCRIPT=scripts/eco_chain_check.tcl SWP_CASE=stale_guides \
	  RUN_LOG_NAME_STEM=eco_chain_stale_guides run
	grep -q "^\[ERROR GRT-0234\]" $(eco_check_logs)/eco_chain_stale_guides.log

# sign-off's early checks: the slice on the CI database, the top on its netlist,
# synthesised against views of the CI slice (early judges no slack)
early:
	$(MAKE) --no-print-directory -f flow/flow.mk flow-swp_slice-views FLOW_BUILD=$(FLOW_BUILD)/flow-ci \
	  SLICE_ABSTRACT_SOURCE=3_place
	$(call orfs,swp_group,$(ci_top_build)) SLICE_VIEWS=$(ci_build)/results synth
	signoff run signoff/swp_slice.toml --early $(ci_build)/results/3_place.odb
	signoff run signoff/swp_group.toml --early $(ci_top_build)/results/1_2_yosys.v

# the floorplan check on a level's own build
check-floorplan-%:
	$(call orfs,$*,$(FLOW_BUILD)/$*) $(checked) RUN_SCRIPT=scripts/check_floorplan.tcl \
	  SWP_CHECK_ODB=$(FLOW_BUILD)/$*/results/3_place.odb RUN_LOG_NAME_STEM=check_floorplan run

# placed figures and worst paths of a level at the slow corner
report-placed-%:
	$(call orfs,$*,$(FLOW_BUILD)/$*) $(checked) CORNERS=slow RUN_SCRIPT=flow/common/report_placed.tcl \
	  SWP_CHECK_ODB=$(FLOW_BUILD)/$*/results/3_place.odb SWP_CHECK_SDC=constraints/$*_flow.sdc \
	  RUN_LOG_NAME_STEM=report_placed run

# global route of a level's placement, for its congestion
congestion-%:
	$(call orfs,$*,$(FLOW_BUILD)/$*) $(checked) RUN_SCRIPT=flow/common/congestion.tcl \
	  SWP_CHECK_ODB=$(FLOW_BUILD)/$*/results/3_place.odb RUN_LOG_NAME_STEM=congestion_placed run
