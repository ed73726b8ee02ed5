# DESIGN
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
RTL_DIR      ?= $(PROJECT_ROOT)/rtl

export PLATFORM        = asap7
export DESIGN_NAME     = ffe_tile
export DESIGN_NICKNAME = ffe_tile

export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
  ffe_pkg.sv \
  ffe_clock_gate.sv \
  ffe_pp_select.sv \
  ffe_compressor_tree.sv \
  ffe_prefix_adder.sv \
  ffe_tile.sv)

# The flow reads the function-mode SDC with scan_en left free (see the SDC).
export FLOW_SDC          = $(PROJECT_ROOT)/constraints/ffe_tile/func.sdc
export SDC_FILE          = $(FLOW_SDC)
export FLOW_SCAN_EN_FREE = 1
export FLOW_MODE_SDCS    = $(addprefix $(PROJECT_ROOT)/constraints/ffe_tile/, func.sdc shift.sdc)

# LIBRARIES AND CORNERS
# LVT comes first, so flops, clock buffers and ties are LVT. SLVT is left out: with
# it, synthesis mapped over half of the cells to SLVT, against a limit of a quarter.
export ASAP7_USE_VT   = LVT RVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/wire_rc.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc

# Constants cross the kept module boundaries, so the trees drop the zero bits of the
# shifted Booth rows: 22,767 cells at 9 taps, against 29,175 without.
export SYNTH_OPT_HIER = 1
export ADDER_MAP_FILE          =

# FLOORPLAN
export TILE_UTILIZATION = 58
export TILE_CORE_MARGIN = 1.08
export TILE_PIN_EDGE    = east
export TILE_PIN_LAYERS  = M4 M6
export TILE_CLOCK_PORT  = clk

export TILE_STRAP_LAYER   = M6
export TILE_STRAP_WIDTH   = 0.288
export TILE_STRAP_SPACING = 0.096
export TILE_STRAP_PITCH   = 5.4
export TILE_STRAP_OFFSET  = 0.513

export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/ffe_tile/floorplan.tcl
export FOOTPRINT_TCL      = $(PROJECT_ROOT)/flow/ffe_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL            = $(PROJECT_ROOT)/flow/ffe_tile/pdn.tcl

# The tile routes on M1 to M6. Signal routes start on M2, and M1 is reached only at
# the cell pins, as everywhere on this platform.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
export SCAN_CHAINS      = 2
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORTS    = scan_in*
export SCAN_OUT_PORTS   = scan_out*

# PLACEMENT
export PLACE_DENSITY_LB_ADDON        = 0.08
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/common/placement_checks.tcl

# CLOCK TREE
# The tree builder treats the 16 stage clock gates as macro sinks. Its default
# clusters of four put a leaf buffer ahead of each group, a third BUFx12 level
# above the gates. Pairs within 10 um leave two levels, which takes about 20 ps
# off the insertion (ffe_tile-cts-1). Clock wires are estimated on M5
# (wire_rc.tcl). The builder's dummy loads are left out. Its 62 inverters on light
# leaves cost 0.11 mW at TT in release-1, and without them the skew at the tree stage
# stayed at 24.4 ps (ffe_tile-power-1). The leaf buffers are resized in post_cts.tcl.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -macro_clustering_size 2 -macro_clustering_max_diameter 10 \
  -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/ffe_tile/post_cts.tcl

# Hold is repaired at both corners with 12 ps to spare. Flat timing at the top reads
# hold inside the tile 4 to 6 ps worse than the tile alone, and routing took another
# 2 ps in release-1, so at least 4 ps remain. The earlier 20 ps cost about 650 hold
# buffers (0.19 mW at TT), and over 400 of their endpoints already had 12 ps.
export HOLD_SLACK_MARGIN      = 12

# ROUTING
# Rows are filled with plain fillers only. Decap cells carry M1 shapes, and placed
# after detailed routing they can break spacing to the router's pin access.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
