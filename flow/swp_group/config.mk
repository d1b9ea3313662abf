export DESIGN_NAME = swp_group
export DESIGN_NICKNAME = swp_group

export VERILOG_FILES = $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
export SDC_FILE = constraints/swp_group_flow.sdc

export SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# the slice as a hardened block, from its abstract
SLICE_VIEWS ?= build/swp_slice/results
export BLOCK_LEFS = $(SLICE_VIEWS)/swp_slice.lef
export BLOCK_SLOW_LIBS = $(SLICE_VIEWS)/swp_slice_slow.lib
export BLOCK_FAST_LIBS = $(SLICE_VIEWS)/swp_slice_fast.lib
export BLOCK_TYP_LIBS = $(SLICE_VIEWS)/swp_slice_typ.lib
export BLOCK_GDS = $(SLICE_VIEWS)/6_final.gds

include flow/common.mk

# floorplan: four slices 29.76 um apart under a strip of banks and queues, deeper
# than planned because the top has three times its planned cells
export SWP_SLICE_GAP = 29.76
export SWP_STRIP_DEPTH = 950
export SWP_CHANNEL_DEPTH = 300
export SWP_CORE_MARGIN = 4.8 3.78
export MACRO_PLACE_HALO = 10 10

# routing up to TopMetal1, TopMetal2 carries power only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# The strip is 41% full at global placement. At a density of 0.50 in place of
# 0.60 the cells spread over the whole strip and the router's overflow halved
# (90 against 179), but wire grew by a tenth and placed timing fell from -0.19
# to -1.54 ns (top-11), so the denser placement stays.
export PLACE_DENSITY = 0.60
# Timing- and routability-driven placement spread the crossbar's cones over the
# strip: half-perimeter wire 8.6 m against 5.3 m without them (top-8, top-9), and
# timing after repair was better without (-0.19 against -0.28 ns).
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0

# link ports meet their slice pins directly
export PRE_GLOBAL_PLACE_TCL = flow/swp_group/link_ports.tcl

# spare groups in the strip only: the top has no rows over its slices
export POST_GLOBAL_PLACE_TCL = flow/common/spares.tcl
export SWP_SPARE_PITCH = 180
export SWP_SPARE_ROWS = 1

# clock tree: own trunk and H-tree to the slice pins, the tree builder below
export PRE_CTS_TCL = flow/swp_group/clock_trunk.tcl
export POST_CTS_TCL = flow/swp_group/cts.tcl
# Trunk and H-tree repeaters, and their spacing in um along the path. On the
# global route's layer values, sg13g2_buf_8 every 400 um reached the slice
# pins' drivers at 2.64 ns at the slow corner, sg13g2_buf_16 every 600 um at 1.85.
export SWP_TRUNK_BUFFER = sg13g2_buf_16
export SWP_TRUNK_SPACING = 600
export SWP_MACRO_ADVANCE = 0.25
# a clock gate's registers more than 200 um apart get a copy of the gate each
export SWP_GATE_REACH = 200
export CTS_BUF_DISTANCE = 200

# routing: layer capacities for the top, diodes at the slices' edges. Metal3
# and Metal5 bind in the channel and the queue region, east-west, where nets
# that cross bank row M turned back (top-18: 13 overflows, 105 mm of detour on
# the 507 crossing nets); over row M itself TopMetal1 stays mostly free. With
# 0.15 on Metal3 and 0.05 on Metal4 and Metal5 in place of 0.25, 0.15 and 0.15,
# global route on the same tree had no overflow and read -0.57 ns and TNS -21
# after repair against -1.05 and -239 (wall-E2); with the third tree, top-20.
export PRE_GLOBAL_ROUTE_TCL = flow/swp_group/global_route.tcl
export SWP_ROUTE_ADJUSTMENTS = Metal2 0.55 Metal3 0.15 Metal4 0.05 Metal5 0.05 TopMetal1 0.0
# repair at global route, on the corrected layer values (layer_rc.tcl)
export SWP_GRT_SETUP_MARGIN = 0.2
export SWP_GRT_HOLD_MARGIN = 0.1
export SWP_GRT_SLEW_MARGIN = 20
# the few overflows left after the router's iterations go to the detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Antenna rounds run after the detailed route in a session of their own
# (flow/swp_group/drt_antennas.tcl), so that the routed database is saved
# first. On top-17 one round put in 546 diodes for 299 nets, and the router then
# left no marker and no violation. Repairing at global route held the
# incremental router over 50 minutes on 143 diodes (top-15, stopped).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SWP_DRT_ANTENNA_ROUNDS = 3

# ECO on the routed top, against extracted parasitics: setup, then hold and
# electrical limits (group_eco_rounds in flow/flow.mk). The top's margins are
# smaller than the slice's: the round reads sign-off's scaled capacitance
# (below), and on top-20 it read hold +0.026 ns at fast where sign-off read
# +0.026 ns. Each repair's buffer is a net to route again, and the router's
# markers gather around bank 5 and the channel north of it (656 of eco-22's
# 685 within x 1,000-1,800 um and y 1,400-1,800 um). Eco-23, with the slice's
# margins (hold 0.05 ns, slew and capacitance 20%, macro inputs above
# 0.45 ns), routed 568 edited nets and still had 604 markers after ten passes;
# eco-24, with these margins (its macro input bar, 0.6 ns, took the same one
# input as 0.55), routed 394 and had none after thirteen.
export SWP_ECO_SETUP = 1
export SWP_ECO_HOLD_MARGIN = 0.01
export SWP_ECO_SLEW_MARGIN = 0
export SWP_ECO_MACRO_SLEW = 0.55
export SWP_ECO_DELAY_CELL = sg13g2_dlygate4sd3_1
export SWP_ECO_ROUTE_ITERATIONS = 40
export SWP_ECO_DECAP_MOVES = 1
# Sign-off's capacitance at slow and fast, the Liberty's slew limits in place of
# the SDC's 1.0 ns (which left 1,470 nets to repair at global route), sizing
# only for setup; the edited nets lose their wires, and every other net keeps
# its wires and guides, which the router may move (SWP_ECO_NEIGHBOURS=keep).
# eco-22 routed the neighbours of edited cells on Metal1 and Metal2 again
# with the edited nets while the rest could not move: 685 markers were left
# after 9 passes, and rerouting the marked nets' neighbours the same way
# raised them to 21,715.
export SWP_ECO_CAP_SCALES = slow 1.12 fast 0.88
export SWP_ECO_MAX_TRANSITION = 10
export SWP_ECO_SETUP_ARGS = -skip_buffering -skip_gate_cloning -skip_buffer_removal
export SWP_ECO_NEIGHBOURS = keep
export SWP_ECO_DRIVER_BUFFER = sg13g2_buf_8
# no repair_design in the round: it buffers on wire-load estimates and counts
# diodes as fanout (eco-24, flow/common/eco.tcl); the driver buffers take the
# capacitance and slew misses
export SWP_ECO_REPAIR_DESIGN = 0
# The round's antennas are the flow's rounds after it (flow/swp_group/drt_antennas.tcl,
# flow/flow.mk), which keep every wire: eco-25's own round routed the 82 nets of
# its 8 diodes and the cells they moved again, and its router passes in the
# hotspot ran 20 to 30 minutes on one worker each (775 markers to 22 in six).
export SWP_ECO_ANTENNA_ROUNDS = 0
# The third round sizes on the extracted parasitics (flow/common/eco_size.tcl):
# eco-27's own timing read -0.126 ns on paths that its sizing had read met,
# and the rest of the misses lie behind two sg13g2_nand3_1 (0.63 and 0.59 ns
# into 38 fF of wire) that have no larger size, which get a buffer each.
export SWP_ECO_SIZE_ROUNDS = 3
# The first round removes the runs of single-load rebuffer* buffers left by the
# repair at global route, all but each run's first buffer (flow/common/buffer_chains.tcl).
# Top-25's global route holds 98 in 12 runs of 3 to 26. Routed again on its
# guides, it read -0.98 ns (TNS -17.0 ns); removing every buffer of the runs
# read -2.88 ns, since a run's first buffer keeps a far load off a critical
# net, and removing the other 86 read -0.86 ns (TNS -12.3 ns).
export SWP_ECO_CHAIN_ROUNDS = 1
export SWP_ECO_CHAIN_LENGTH = 3
export SWP_ECO_SIZE_MARGIN = 0.02
export SWP_ECO_SIZE_MOVES = 30
export SWP_ECO_STAGE_DELAY = 0.45
export SWP_ECO_STAGE_BUFFER = sg13g2_buf_4
