export PLATFORM = ihp-sg13g2

sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
stdcell_lib = $(PLATFORM_DIR)/lib/sg13g2_stdcell

# views of the kit's memories and of hardened blocks
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(sram_dir)/lef/$(macro).lef) $(BLOCK_LEFS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(sram_dir)/gds/$(macro).gds) $(BLOCK_GDS)

# corners: both are repaired, the slow one is also the synthesis library
export CORNERS = slow fast
export SLOW_LIB_FILES = $(stdcell_lib)_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(sram_dir)/lib/$(macro)_slow_1p08V_125C.lib) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(stdcell_lib)_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(sram_dir)/lib/$(macro)_fast_1p32V_m55C.lib) $(BLOCK_FAST_LIBS)
export TYP_LIB_FILES = $(stdcell_lib)_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(sram_dir)/lib/$(macro)_typ_1p20V_25C.lib) $(BLOCK_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# floorplan: own tracks on the cells' grid, own sizing, pins and macros
export MAKE_TRACKS = flow/common/make_tracks.tcl
export FASTROUTE_TCL = flow/common/fastroute.tcl
export PRE_FLOORPLAN_TCL = flow/$(DESIGN_NAME)/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export POST_MACRO_PLACE_TCL = flow/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = flow/$(DESIGN_NAME)/macros.tcl
export PDN_TCL = flow/$(DESIGN_NAME)/pdn.tcl
export TAPCELL_TCL = flow/common/tapcell.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/$(DESIGN_NAME)/scan.tcl
export POST_GLOBAL_PLACE_TCL = flow/common/connect_supplies.tcl
export POST_RESIZE_TCL = flow/common/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl
# spare groups, where a level's POST_GLOBAL_PLACE_TCL adds them: the
# architecture's 200 um grid, flops on the core clock
export SWP_SPARE_PITCH = 200
export SWP_SPARE_CLOCK = clk
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# repair
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# clock tree: the kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/post_cts.tcl
export SWP_SDC = $(SDC_FILE)

# global route: capacities by layer for the router, then antenna diodes with a
# margin (the stock repair, without one, is turned off)
export PRE_GLOBAL_ROUTE_TCL = flow/common/global_route.tcl
export SWP_ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = flow/common/antennas.tcl
export SWP_ANTENNA_ITERATIONS = 5
export SWP_ANTENNA_MARGIN = 30

# detailed route: decap first, in half the free row area
export PRE_DETAIL_ROUTE_TCL = flow/common/decap.tcl
export SWP_DECAP_SHARE = 0.5
export SWP_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export SWP_DECAP_GAP_CELLS = sg13g2_fill_2 sg13g2_fill_1

# fill: the kit's decap cells break Metal1 spacing once placed, so only fillers
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
