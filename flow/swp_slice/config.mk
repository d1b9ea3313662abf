export DESIGN_NAME = swp_slice
export DESIGN_NICKNAME = swp_slice

export VERILOG_FILES = $(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/common/*.v))
export SDC_FILE = constraints/swp_slice_flow.sdc

export SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

include flow/common.mk

# floorplan: core = (cell area with scan flops + macro area) / 0.53, 960 tall to 850 wide
export SWP_UTILIZATION = 0.53
export SWP_ASPECT_RATIO = 1.13
export SWP_CORE_MARGIN = 4.8 3.78
export MACRO_PLACE_HALO = 10 10

# routing on Metal2 to Metal5, supply pins on TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

export PLACE_DENSITY = 0.62

# spare groups after global placement
export POST_GLOBAL_PLACE_TCL = flow/common/spares.tcl

# ECO on the routed block, against extracted parasitics. At the fast corner
# the flow's own extraction read an SRAM address's hold 0.025 ns better than
# sign-off's (slice-7), and at the slow corner an SRAM data input's slew at
# 0.539 ns where sign-off's read 0.598 against 0.595 (slice-8). Macro inputs
# above 0.45 ns get a buffer of their own.
export SWP_ECO_HOLD_MARGIN = 0.06
export SWP_ECO_SLEW_MARGIN = 20
export SWP_ECO_MACRO_SLEW = 0.45
export SWP_ECO_DELAY_CELL = sg13g2_dlygate4sd3_1
# The router's own check keeps 34 markers of the routed block, where clock
# nets pass the Metal1 rails and a Metal2 wire at the LEF's spacing, not at
# their rule's double spacing (sign-off's check holds them to the LEF and
# passes them). They stay through every iteration, and each stubborn-tile pass
# over them takes minutes.
export SWP_ECO_ROUTE_ITERATIONS = 4
