repository := $(abspath $(dir $(DESIGN_CONFIG))../..)
scripts := $(repository)/flow/scripts
TILE_RESULTS ?= $(repository)/build/flow/compositor_tile/results/asap7/compositor_tile/base
tile_results := $(TILE_RESULTS)

export PLATFORM = asap7
export DESIGN_NAME = compositor
export DESIGN_NICKNAME = compositor

# synthesis
# the tile is a macro here, defined by its Liberty view; with its RTL in the list,
# slang hands the black box the generate index as a parameter and hierarchy stops
export VERILOG_FILES = $(filter-out $(repository)/rtl/tile_%.sv $(repository)/rtl/compositor_tile.sv, \
                         $(sort $(wildcard $(repository)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(repository)/constraints/compositor.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# synthesis maps to LVT and RVT only, so that SLVT enters by repair on critical paths and stays under 32% of cells
do-yosys: override DONT_USE_CELLS += *_ASAP7_75t_SL

# macros
sram_masters = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
sram_libs = $(foreach master,$(sram_masters),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export ADDITIONAL_LEFS = $(foreach master,$(sram_masters),$(PLATFORM_DIR)/lef/$(master).lef) \
                         $(tile_results)/compositor_tile.lef
export ADDITIONAL_LIBS = $(sram_libs) $(tile_results)/compositor_tile_slow.lib
# the tile's routed GDS with its own copies of the kit's cells renamed (make tile-macro-gds)
export ADDITIONAL_GDS = $(tile_results)/compositor_tile_macro.gds
export GDS_ALLOW_EMPTY = fake.*

# corners
# the SRAM views are typical only and serve both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(sram_libs) $(tile_results)/compositor_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(sram_libs) $(tile_results)/compositor_tile_fast.lib

# floorplan
# strip widths in um, west to east; the column height follows the tile
export TOP_MARGIN = 4.32
export TOP_CHANNEL = 8.64
export TOP_WEST_STRIP = 43.2
export TOP_BANK_CHANNEL = 47.52
export TOP_TRUNK_STRIP = 51.84
export TOP_EAST_STRIP = 43.2
export PRE_FLOORPLAN_TCL = $(scripts)/top_outline.tcl
export FOOTPRINT_TCL = $(scripts)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(scripts)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(scripts)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# parasitic estimates with the clock on M5
export LAYER_PARASITICS_FILE = $(scripts)/wire_rc.tcl

# placement
export PLACE_DENSITY = 0.50
# the routability mode never reached its target here (GPL-0089 in three runs) and took 35 of
# global placement's 52 minutes, so the top is placed for timing and wirelength alone
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(scripts)/feed_launch.tcl
# repair overfixes, since estimated and global-route parasitics read slews short of sign-off's
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# six core_clk chains and two fabric_clk chains of the top's own flops; scan_in[31:0] and
# scan_out[31:0] belong to the tiles' chains
export SCAN_CHAINS = 32:core_clk 33:core_clk 34:core_clk 35:core_clk 36:core_clk 37:core_clk 38:fabric_clk 39:fabric_clk
export SCAN_COLUMN = 6.0
export SCAN_SYNCHRONIZERS = (gray|raw|request|acknowledge|open)\W+stage
export POST_GLOBAL_PLACE_TCL = $(scripts)/scan_stitch.tcl
export POST_RESIZE_TCL = $(scripts)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(scripts)/place_checks.tcl

# the stock metric reports take about five minutes a stage here and decide nothing:
# sign-off and the project's own scripts read the results
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(scripts)/clock_spine.tcl
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(scripts)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
# the flow's repair after global routing re-routes each net it changes, one or two hold buffers
# a step, and ran over an hour on the top without finishing; the hook repairs on the global
# routes' parasitics read back as SPEF instead
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(scripts)/grt_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(scripts)/top_route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# each early iteration takes most of an hour at this size; the first route of the
# third tree reached 0 violations in five
export DETAILED_ROUTE_END_ITERATION = 6

# final report
# the platform gives M8 and M9 no resistance, which stops the drop analysis
export PRE_FINAL_REPORT_TCL = $(scripts)/top_layer_rc.tcl
