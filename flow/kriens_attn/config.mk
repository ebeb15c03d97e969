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
# The tiles block M1 to M7 under their row, so the hub carries all of the
# top's wiring. The outline, which make's OUTLINE names, sets the hub's
# depth and where its parts stand (the specification derives them), and
# the 1.4:1 shape then gives the die's width, which leaves a strip west of
# the tile row. Release 1.2's outline is wide.
OUTLINE ?= aligned
include $(dir $(DESIGN_CONFIG))outline_$(OUTLINE).mk

# The query store's pairs stand back to back along the north edge (row),
# each over its own tile (tiles) or evenly along the tile row (spaced), as
# the outline says.
export STORE_PLACE ?= row

export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/outline.tcl
export ASPECT_RATIO        = 1.4
export TILE_CHANNEL        = 10
export SIDE_STRIP          = 5
export CORE_MARGIN         = 1.08

export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
# Each pair's channel takes both macros' 530 signal pins out at its south
# end, where global routing was tightest at 20 um (runs F5 and F6).
export CROSSBAR_CHANNEL    ?= 24
export MACRO_HALO          = 2

# Bands of the hub that hold each tile's return and capture registers, over
# the tile, and each bank's registers with one tile's forward register,
# under the bank's pair
export TILE_REGISTER_BAND  = 20
export STORE_REGISTER_BAND = 20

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

# SPARE CELLS
# Clusters go in after the timing-driven global placement, ahead of the
# chains. At the first global placement the ports are not placed yet, and
# their logic sits in the middle of the hub. Where pclk flops lie within
# reach, a cluster also holds a flop on pclk.
export SPARE_GRID            ?= 50 50
export SPARE_REACH           = 50
export SPARE_CLOCKS          = clk pclk

# SCAN CHAINS
# 16 chains on clk, each through two tile chains and a share of the top's
# own flops, and one chain on pclk. They are stitched by location after the
# timing-driven global placement, so that the order follows the final
# places of the flops.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place_end.tcl
export SCAN_CLOCKS           = clk 16 pclk 1
export SCAN_TILE_CHAINS      = $(LEVEL_BUILD)/../head_tile/scan/chains.txt

# A chain can end on a flop without reset, so each scan output is gated by
# scan_en and reads 0 outside shift. The chains are stitched after the ports
# got their buffers, so the stitching buffers the scan inputs itself.
export SCAN_OUT_GATE         = 1
export SCAN_IN_BUFFER        = 1

# PLACEMENT
# With the crossbar's registers kept to their regions, its bank selects and
# the buffers that repair adds once the wires are routed still packed to 64%
# over 45 x 20 um below banks 1 and 2 (run F4), and global routing
# overflowed there. The top's cells fill about a tenth of the hub, so each
# cell keeps two sites free on either side in global placement and in every
# legalization after it.
export PLACE_DENSITY         ?= 0.35
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 2
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The repairs keep to the limits of the libraries and the constraints
# (tools/repair_settings.tcl, before the first of them).
export PRE_RESIZE_TCL         = $(DESIGN_DIR)/../../tools/repair_settings.tcl
export SKIP_REPORT_METRICS    = 1

# CLOCK TREE
# The project's trunk from the clk port at the north-east corner to a central
# tap, with balanced branches to the four tile clock pins and to a tap in
# each quarter of the hub (clock_trunk.tcl). The tree builder then builds the
# trees below the hub taps, below each clock gate and for pclk. The hub's
# sinks are then brought level with the tiles' sinks by delay buffers
# (clock_balance.tcl), pclk's clock gates are moved up to its root and
# brought level with its other registers (pclk_gates.tcl), the constraints
# are read again with the tree in place, and timing is repaired. SLVT buffers make the tree about a third faster
# than RVT ones.
export PRE_CTS_TCL             = $(DESIGN_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP        = 100
export CTS_TREE_ARGS           = -max_skew 20 -buf_list "$(foreach size,4 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)"
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(DESIGN_DIR)/clock_balance.tcl
# The delay buffers are LVT, so that the trim after detailed routing
# (clock_trim.tcl) can make each of them faster or slower.
export CLOCK_DELAY_BUFFER      = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 10

# Mean clock arrival at the tile's sinks from its clock pin, slow corner,
# nominal. In the flat timing of run R14 the tile's registers came 182.6 ps
# after the tile's clock input buffer, with 183.5 ps set here. Without that
# buffer the tile's insertion fell to about 171 ps behind the top's pin
# buffer, and 182.9 ps set here put the hub's registers 11 ps after the
# tiles' (release 1.2 candidate).
export TILE_CLOCK_INSERTION    = 183.5

# Hold inside a tile reads 4 to 6 ps worse in flat timing than in the tile's
# own view, and the tile keeps that margin. The top keeps its own.
export HOLD_SLACK_MARGIN       = 5

# ROUTING
# The hub's clock branches are balanced again on a first global route
# (clock_rebalance.tcl) before the stage's own route and repairs.
export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/clock_rebalance.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_final.tcl
# After detailed routing the hub's branches are trimmed to the tile sinks'
# mean on the extracted wires (clock_trim.tcl), and timing is repaired on
# the trimmed tree.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/detail_route_end.tcl
export CLOCK_TRIM_TOLERANCE  = 3
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
