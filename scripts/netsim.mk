# Netlist simulations of each level's final netlist in Icarus: scan shift
# through every chain, no unknown control output after reset, and MBIST on
# every macro. netsim-LEVEL-bad sees each one fail on a planted fault.

NETSIM_BUILD ?= build/netsim
NETSIM_SLICE_NETLIST ?= build/swp_slice/results/6_final.v
NETSIM_GROUP_NETLIST ?= build/swp_group/results/6_final.v

netsim_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
netsim_models = $(NETSIM_BUILD)/models/sg13g2_stdcell.v
netsim_cases = tests/cases/netsim
netsim_run = env NETSIM_MODELS=$(NETSIM_BUILD)/models scripts/netsim/netsim.sh
netsim_netlist_swp_slice = $(NETSIM_SLICE_NETLIST)
netsim_netlist_swp_group = $(NETSIM_GROUP_NETLIST)

.PHONY: netsim netsim-swp_slice netsim-swp_group netsim-swp_slice-bad netsim-swp_group-bad

netsim: netsim-swp_slice netsim-swp_group

# Icarus 13 stops at the kit's ifnone edge paths, so they are left out. With
# zero-delay cells a flop behind a deeper clock buffer would take its
# neighbour's new value, so every flop and latch output gets 0.1 ns.
$(netsim_models): $(netsim_kit)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -e '/^\s*ifnone\s*$$/{N;d}' -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #(0.1) (\2, /' $< >$@.tmp
	grep -q 'buf #(0.1) (Q, ' $@.tmp
	! grep -q ifnone $@.tmp
	mv $@.tmp $@

netsim-swp_slice netsim-swp_group: netsim-%: $(netsim_models)
	for test in scan xcheck mbist; do \
	  nice $(netsim_run) $* $$test $(netsim_netlist_$*) $(NETSIM_SLICE_NETLIST) $(NETSIM_BUILD)/$* || exit 1; \
	done

# planted faults, each of which must fail for its own reason
netsim_bad = $(NETSIM_BUILD)/$(1)-bad

netsim-swp_slice-bad netsim-swp_group-bad: netsim-%-bad: $(netsim_models)
	mkdir -p $(call netsim_bad,$*)
	tclsh $(netsim_cases)/netlist_edit.tcl scan_enable_low $(netsim_netlist_$*) $(call netsim_bad,$*)/scan_enable_low.v
	! nice $(netsim_run) $* scan $(call netsim_bad,$*)/scan_enable_low.v $(NETSIM_SLICE_NETLIST) \
	  $(call netsim_bad,$*)/scan_enable_low >$(call netsim_bad,$*)/scan_enable_low.log
	grep -q "NETSIM FAIL scan shift: 1 of" $(call netsim_bad,$*)/scan_enable_low.log
	tclsh $(netsim_cases)/netlist_edit.tcl undriven_output $(netsim_netlist_$*) $(call netsim_bad,$*)/undriven_output.v \
	  $(if $(filter swp_slice,$*),tx_a_valid,time_corr_valid)
	! nice $(netsim_run) $* xcheck $(call netsim_bad,$*)/undriven_output.v $(NETSIM_SLICE_NETLIST) \
	  $(call netsim_bad,$*)/undriven_output >$(call netsim_bad,$*)/undriven_output.log
	grep -q "control output $(if $(filter swp_slice,$*),tx_a_valid,time_corr_valid) .*unknown in" \
	  $(call netsim_bad,$*)/undriven_output.log
	! nice $(netsim_run) $* mbist $(netsim_netlist_$*) $(NETSIM_SLICE_NETLIST) $(call netsim_bad,$*)/stuck_bit \
	  $(if $(filter swp_slice,$*),$(netsim_cases)/RM_IHPSG13_1P_256x32_stuck_bit.v,$(netsim_cases)/RM_IHPSG13_2P_256x16_stuck_bit.v) \
	  >$(call netsim_bad,$*)/stuck_bit.log
	grep -q "$(if $(filter swp_slice,$*),parameter macro .*fail 1,macro  9, free list: done 1$(netsim_comma) fail 1)" \
	  $(call netsim_bad,$*)/stuck_bit.log
	test $$(grep -c "done ., fail 1" $(call netsim_bad,$*)/stuck_bit.log) -eq 1
	! nice $(netsim_run) $* xcheck $(call netsim_bad,$*)/missing.v $(NETSIM_SLICE_NETLIST) \
	  $(call netsim_bad,$*)/missing >$(call netsim_bad,$*)/missing.log
	grep -q "NETSIM FAIL cannot read netlist" $(call netsim_bad,$*)/missing.log
	@echo "netsim-$*-bad: every planted fault failed"

netsim_comma = ,
