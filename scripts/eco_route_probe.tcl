# Probe of the detailed router on a routed database, as the ECO round uses it
# (flow/common/eco.tcl, SWP_ECO_NEIGHBOURS=keep): every net keeps its guides,
# and either no wire (PROBE_MODE=keep) or the wires of every tenth signal net
# (PROBE_MODE=destroy) are removed before detailed_route. The router prints its
# markers after each pass and its total wire length at the end, to hold against
# the last "Total wire length" of the flow's own route log: an untouched routed
# block should keep its length and end with no marker. Run on the platform's
# gcd, routed by the stock flow:
#   make -C $FLOW_HOME DESIGN_CONFIG=designs/ihp-sg13g2/gcd/config.mk \
#     WORK_HOME=/tmp/gcdt FLOW_VARIANT=t NUM_CORES=4 route
#   PROBE_DB=/tmp/gcdt/results/ihp-sg13g2/gcd/t/5_2_route.odb \
#   PROBE_GUIDES=/tmp/gcdt/results/ihp-sg13g2/gcd/t/route.guide PROBE_MODE=keep \
#     openroad -no_init -exit scripts/eco_route_probe.tcl
read_db $::env(PROBE_DB)
read_guides $::env(PROBE_GUIDES)
set block [ord::get_db_block]

set destroyed 0
if {$::env(PROBE_MODE) eq "destroy"} {
  set index 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[incr index] % 10 == 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
} elseif {$::env(PROBE_MODE) ne "keep"} {
  error "probe: PROBE_MODE is keep or destroy"
}
detailed_route -droute_end_iter 10 -verbose 1 -output_drc probe_drc.rpt
puts "probe $::env(PROBE_MODE): $destroyed wires destroyed before the route"
