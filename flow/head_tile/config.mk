export DESIGN_NAME     = head_tile
export DESIGN_NICKNAME = head_tile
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
# Synthesis picks adder forms by timing, so the stock adder map stays out.
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export CORNER         = WC
export CORNERS        = slow fast
export SRAM_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SRAM_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS += $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../common/wire_rc.tcl

# FLOORPLAN
# The outline was set at RTL freeze by 53% starting utilization in the 100 x
# 196 shape, and stays fixed since.
export DIE_AREA          = 0 0 96.667 187.394
export CORE_AREA         = 1.08 1.08 95.58 186.30
export CORE_MARGIN       = 1.08

# Key and value macros are told apart by their instance names.
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export KEY_MACROS          = *key*
export VALUE_MACROS        = *val*
export MACRO_HALO          = 2

export TAPCELL_TCL         = $(DESIGN_DIR)/../common/tapcell.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/../common/scan_swap.tcl

# PINS AND ROUTING LAYERS
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER    = M6

# SCAN CHAINS
# The chains are stitched by location once the pins and the first global
# placement stand, before the ports get their buffers. The hook after pin
# placement runs after its database is written, so the stitch comes at the
# start of the second global placement.
export PRE_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/global_place_start.tcl

# SPARE CELLS
# Clusters go in at the start of the second global placement, ahead of the
# chains, so that their flops are stitched like any other.
export SPARE_GRID   = 21 27
export SPARE_REACH  = 25
export SPARE_CLOCKS = clk

# PLACEMENT
export PLACE_DENSITY         = 0.64
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS   = 1

# CLOCK TREE
# SLVT buffers make the tree about a third faster than the RVT cells that the
# tree builder picks by itself. It hangs each SRAM on a leaf of the register
# tree by itself, balanced to the flops. Timing is repaired once the
# constraints are read again with the tree in place. With a skew limit of
# 20 ps the gated branches came up to 17 ps after the tile's mean and the
# port registers first, 29.9 ps apart once routed (run T5); with 10 ps they
# came 21.2 ps apart, for 23 ps more insertion (run E1).
export CTS_ARGS               = -max_skew 10 -buf_list "$(foreach size,4 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)"
export SKIP_CTS_REPAIR_TIMING = 1
# A buffer at the clk pin drives the wire to the tree's root
# (clock_input.tcl), so that the tile's insertion does not depend on what
# drives the pin.
export POST_CTS_TCL           = $(DESIGN_DIR)/clock_input.tcl
export CLOCK_INPUT_BUFFER     = BUFx12f_ASAP7_75t_SL

# Hold inside the tile reads 4 to 6 ps better than in flat timing of the top.
export HOLD_SLACK_MARGIN      = 6

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/report_timing.tcl
# After detailed routing each clock gate's branch is trimmed to the
# registers' mean on the extracted wires (clock_trim.tcl), and timing is
# repaired on the trimmed tree.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/detail_route_end.tcl
export CLOCK_TRIM_TOLERANCE  = 3
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
