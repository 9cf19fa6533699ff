repository := $(abspath $(dir $(DESIGN_CONFIG))../..)
scripts := $(repository)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = compositor_tile
export DESIGN_NICKNAME = compositor_tile

# synthesis
export VERILOG_FILES = $(repository)/rtl/compositor_tile.sv \
                       $(sort $(wildcard $(repository)/rtl/tile_*.sv)) \
                       $(repository)/rtl/clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(repository)/constraints/compositor_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# synthesis maps to LVT and RVT only, so that SLVT enters by repair on critical paths and stays under 32% of cells
do-yosys: override DONT_USE_CELLS += *_ASAP7_75t_SL

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export TILE_UTILIZATION = 58
export TILE_ASPECT = 1.1
# the outline fixed at RTL freeze from 58% of the scan-inserted cell area of that time
export TILE_DIE = 82.134 90.45
# the pins stand in a keep-out of four rows between the die edge and the rows
export TILE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(scripts)/tile_outline.tcl
export FOOTPRINT_TCL = $(scripts)/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(scripts)/scan_swap.tcl
export PDN_TCL = $(scripts)/tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# parasitic estimates with the clock on M5
export LAYER_PARASITICS_FILE = $(scripts)/wire_rc.tcl

# placement
export PLACE_DENSITY = 0.66
# four chains from the scan_in pins on the west edge to the scan_out pins on the east edge
export SCAN_CHAINS = 0:core_clk 1:core_clk 2:core_clk 3:core_clk
export SCAN_COLUMN = 3.0
export POST_GLOBAL_PLACE_TCL = $(scripts)/scan_stitch.tcl
export POST_RESIZE_TCL = $(scripts)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(scripts)/place_checks.tcl

# clock tree
# levels are balanced so that gated branches meet the free ones
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(scripts)/post_cts.tcl

# hold inside a block reads a few ps worse in flat timing than alone
export HOLD_SLACK_MARGIN = 10

# abstract views
# the top's sign-off also wants a typical view, written in a session of its own
# written from the flow's constraints, whose scan_en is free, so that its pin has checks
export ABSTRACT_SDC_FILE = $(repository)/constraints/compositor_tile.sdc
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
