export DESIGN_NAME     = kriens_attn
export DESIGN_NICKNAME = kriens_attn
export PLATFORM        = asap7

# NETLIST AND CONSTRAINTS
# Synthesis runs before the flow. Its netlist and the SDC come in by path.
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/netlist.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(LEVEL_SDC)

# The merged mode of the SDC leaves scan_en free, so that repairs also see
# the shift paths.
export SIGNOFF_MODE        = merged

# LIBRARIES
# The tiles come in as the views written from the placed tile, one Liberty
# file for each corner. Synthesis picks adder forms by timing, so the stock
# adder map stays out.
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export CORNER         = WC
export CORNERS        = slow fast
export SRAM_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SRAM_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS += $(SRAM_LEFS) $(TILE_VIEWS)/head_tile.lef
export ADDITIONAL_LIBS += $(SRAM_LIBS) $(TILE_VIEWS)/head_tile_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/head_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/head_tile_fast.lib
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../common/wire_rc.tcl
export ADDITIONAL_GDS  = $(LEVEL_BUILD)/../head_tile/final/head_tile.gds

# FLOORPLAN
# The outline follows the tile: four tiles and three channels across. At
# 1.4:1 the hub was 115 um deep and global routing overflowed by 28,000
# horizontal tracks in the strips above and below the query store (run R1),
# by 11,900 at 1.27:1 (run R2) and by 792 at 1.2:1 with the store along
# the north edge (run R3), so the hub is about 66 um deeper.
export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/outline.tcl
export ASPECT_RATIO        = 1.15
export TILE_CHANNEL        = 10
export SIDE_STRIP          = 5
export CORE_MARGIN         = 1.08

export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export CROSSBAR_CHANNEL    = 20
export MACRO_HALO          = 2

export TAPCELL_TCL         = $(DESIGN_DIR)/../common/tapcell.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/../common/scan_swap.tcl

# PINS AND ROUTING LAYERS
# M8 and M9 carry only power. Clock nets that reach no register or macro,
# the trunk and the branches above the trees' leaves, stay on M6 and M7.
export PRE_IO_PLACEMENT_TCL  = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# SCAN CHAINS
# 16 chains on clk, each through two tile chains and a share of the top's
# own flops, and one chain on pclk. They are stitched by location after the
# timing-driven global placement, so that the order follows the final
# places of the flops.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export SCAN_CLOCKS           = clk 16 pclk 1
export SCAN_TILE_CHAINS      = $(LEVEL_BUILD)/../head_tile/scan/chains.txt

# A chain can end on a flop without reset, so each scan output is gated by
# scan_en and reads 0 outside shift. The chains are stitched after the ports
# got their buffers, so the stitching buffers the scan inputs itself.
export SCAN_OUT_GATE         = 1
export SCAN_IN_BUFFER        = 1

# PLACEMENT
export PLACE_DENSITY          = 0.5
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# CLOCK TREE
# The project's trunk from the clk port at the north-east corner to a central
# tap, with balanced branches to the four tile clock pins and to a tap in
# each quarter of the hub (clock_trunk.tcl). The tree builder then builds the
# trees below the hub taps, below each clock gate and for pclk. The hub's
# sinks are then brought level with the tiles' sinks by delay buffers
# (clock_balance.tcl), the constraints are read again with the tree in place,
# and timing is repaired. SLVT buffers make the tree about a third faster
# than RVT ones.
export PRE_CTS_TCL             = $(DESIGN_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP        = 100
export CTS_TREE_ARGS           = -max_skew 20 -buf_list "$(foreach size,4 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)"
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(DESIGN_DIR)/clock_balance.tcl
export CLOCK_DELAY_BUFFER      = BUFx2_ASAP7_75t_SL
export CLOCK_BALANCE_TOLERANCE = 10

# Mean clock arrival at the tile's sinks from its clock pin, slow corner,
# from the tile's routed layout (run T3: 186.5 ps).
export TILE_CLOCK_INSERTION    = 186.5

# Hold inside a tile reads 4 to 6 ps worse in flat timing than in the tile's
# own view, and the tile keeps that margin. The top keeps its own.
export HOLD_SLACK_MARGIN       = 5

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/report_timing.tcl
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/route_repair.tcl
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
