# DESIGN
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
RTL_DIR      ?= $(PROJECT_ROOT)/rtl
TOP_FLOW_DIR := $(PROJECT_ROOT)/flow/moldavite_ffe

export PLATFORM        = asap7
export DESIGN_NAME     = moldavite_ffe
export DESIGN_NICKNAME = moldavite_ffe

# The tiles enter as hardened macros, so their own RTL is left out.
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
  ffe_pkg.sv \
  ffe_clock_gate.sv \
  ffe_sync.sv \
  ffe_reset_sync.sv \
  ffe_handshake.sv \
  ffe_ingress.sv \
  ffe_multiples.sv \
  ffe_coeff.sv \
  ffe_slicer.sv \
  ffe_egress.sv \
  ffe_capture_ram.sv \
  ffe_capture.sv \
  ffe_regs.sv \
  moldavite_ffe.sv)

# The flow reads the function-mode SDC with scan_en left free (see the SDC).
export FLOW_SDC          = $(PROJECT_ROOT)/constraints/moldavite_ffe/func.sdc
export SDC_FILE          = $(FLOW_SDC)
export FLOW_SCAN_EN_FREE = 1
export FLOW_MODE_SDCS    = $(addprefix $(PROJECT_ROOT)/constraints/moldavite_ffe/, func.sdc shift.sdc)

# MACROS
# TILE_VIEWS holds the tile's LEF, GDS and one Liberty file for each corner, as the
# tile flow's tile-views writes them.
TILE_VIEWS    ?= $(PROJECT_ROOT)/build/ffe_tile/views
TILE_LEF      ?= $(TILE_VIEWS)/ffe_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/ffe_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/ffe_tile_fast.lib
TILE_TYPICAL_LIB ?= $(TILE_VIEWS)/ffe_tile_typical.lib
TILE_GDS      ?= $(TILE_VIEWS)/ffe_tile.gds
SRAM_LEF       = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(SRAM_LIB)
export ADDITIONAL_GDS  = $(TILE_GDS)

# LIBRARIES AND CORNERS
# LVT comes first, so flops, clock buffers and ties are LVT. SLVT is left out, as in
# the tile, to keep its share under a quarter. The SRAM has only its typical view,
# which serves both corners under the SDC's wider derate.
export ASAP7_USE_VT   = LVT RVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_TYPICAL_LIB) $(SRAM_LIB)

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/wire_rc.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# FLOORPLAN
# floorplan.tcl runs floorplan.py on the synthesized netlist. It sets the die and core,
# and writes the pin and macro commands that pins.tcl and macros.tcl read.
export TOP_PLAN_DIR        = $(OBJECTS_DIR)/plan
export TOP_PLAN_SCRIPT     = $(TOP_FLOW_DIR)/floorplan.py
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Rows are cut 5 um above and below every macro, half a channel, so the channels between
# tile rows and the north margin keep no rows and carry only wires.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 5

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# Chains 0 to 15 belong to the tiles. The top stitches chains 16 to 22 on clk and 23 on
# cfg_clk. Synchronizer flops stay out of the chains, and so do the macros, which the
# timer counts among the registers.
export SCAN_CHAINS       = 8
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk clk cfg_clk
export SCAN_ENABLE_PORT  = scan_en
export SCAN_IN_PORTS     = scan_in?1[6-9]? scan_in?2[0-3]?
export SCAN_OUT_PORTS    = scan_out?1[6-9]? scan_out?2[0-3]?
export SCAN_EXCLUDE      = *_sync/* u_tile_* u_ram_*/u_sram

# Each tile chain (0 to 15) ends on the top's clk flop nearest its scan-out port. The
# north tiles lie about 400 um from the south edge, which left too little of the
# port's half period for the wire.
export SCAN_TAIL_PORTS = scan_out?[0-9]? scan_out?1[0-5]?
export SCAN_TAIL_CLOCK = clk

# PLACEMENT
# The placer's routability mode estimates demand over each net's bounding box, so the
# buses that cross a tile column count as demand over the tile, where the top has only
# M7. Its estimate stayed at 41% of tiles overflowed while it undid its own rounds, so
# it is off, and the trial global route judges the corridors instead.
export PLACE_DENSITY                 = 0.60
export GPL_ROUTABILITY_DRIVEN        = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/common/placement_checks.tcl

# Global placement leaves some buffers of the buses that cross a tile column in the
# corridors, which have no rows. Legalization may move a cell 60 um, so that one from
# the middle of a corridor reaches the band or the spine at its end.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}
# The project's hooks after placement legalize with the same limit. ORFS erases
# DETAIL_PLACEMENT_ARGS in the stages that it does not list it for, such as global
# route, so the hooks read it under a name of their own.
export TOP_LEGALIZE_ARGS = $(DETAIL_PLACEMENT_ARGS)

# CLOCK TREE
# The tree builder makes the trees of clk and cfg_clk alone, up to the clock gates and
# the ungated flops. Each gate copy drives its own flops, through one BUFx4 leaf for
# each cluster of up to 16 of them (pre_cts.tcl); the builder's own gated trees used
# BUFx24 at every level and carried 4.6 mW in release-1. The SRAMs are hung on the tree
# after it is built, the tiles get a tree of their own, and every group is then balanced
# by delay buffers (post_cts.tcl). The builder's own balancing is off
# (-no_insertion_delay): it left the gated groups 150 ps apart. BUFx16f and a BUFx24
# root 100 um apart take about 50 ps off the BUFx12 tree. Clock wires are estimated on
# M5 (wire_rc.tcl). TOP_CLOCK_NET_REACH (um) bounds the distance from a clock driver to
# its loads (clock_balance.tcl): the crossing from the spine to an edge strip past a
# tile is about 80 um, with no rows in between.
# TOP_CLOCK_TARGET lies 30 ps above the tiles'
# own arrival (459 ps on the first trial of 1.1), the latest that the top's groups
# reach without delay once late gate copies are moved to an earlier net.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export TOP_GATE_REGION        = 40
export TOP_GATE_CELL          = ICGx4_ASAP7_75t_L
export TOP_GATE_LEAF_BUFFER   = BUFx4_ASAP7_75t_L
export TOP_GATE_LEAF_SINKS    = 16
export TOP_GATE_DIRECT_SINKS  = 6
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list BUFx16f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L -distance_between_buffers 100 \
  -clk_nets {clk cfg_clk}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_TILE_CLOCK_BUFFER  = BUFx16f_ASAP7_75t_L
export TOP_TILE_TRUNK_STEP    = 120
export TOP_CLOCK_NET_REACH    = 80
# The bulk of each balance delay is made of the kit's delay cell HB4xp67, about 72 ps at
# SS for 0.91 uW at TT against 22 ps for 1.33 uW from BUFx2 (each driving a BUFx2, from
# the kit's Liberty), and BUFx2 trims the rest. In release-1.1f the balance held 855
# BUFx2 for 1.35 mW of the top's 18.1 mW; on that run's placement the tree stage now
# puts 112 HB4xp67 and 437 BUFx2 (moldavite_ffe-power-2). HB1xp67 as the trim cell left
# the balance swinging between 460 and 516 ps after its 12 rounds. The steps count the
# wire as well.
export TOP_CLOCK_DELAY_BUFFER    = BUFx2_ASAP7_75t_L
export TOP_CLOCK_DELAY_STEP      = 30
export TOP_CLOCK_DELAY_CELL      = HB4xp67_ASAP7_75t_L
export TOP_CLOCK_DELAY_CELL_STEP = 75
export TOP_CLOCK_TARGET       = 490
export TOP_CLOCK_TOLERANCE    = 10
# Groups that hold the sample port flops are balanced TOP_PORT_CLOCK_ADVANCE ps early.
# Their long clock wires along the west band shrink less from SS to FF than the delay
# buffers of the other groups, so at FF they reached their flops after the mean, and
# hold from the sample ports (no minimum input delay) took about 1,000 buffers at the
# tree stage in release-1 and in the first trial of 1.1. The sample paths have 157 ps of
# setup to spare, and the paths from them to the multiples 279 ps (release-1's global
# route).
export TOP_PORT_CLOCK_ADVANCE = 20
export HOLD_SLACK_MARGIN      = 5
# Cells that hold repair may use besides the platform's list (hold_repair.tcl): BUFx2,
# which the list already allows, so the repairs keep the platform's cells. The delay
# cells HB1xp67 to HB4xp67 give a repair its delay in fewer cells (tree stage 1,213
# against 2,604; the ECO's FF round on release-1.1f's routed top 1,267 against 3,056),
# but with them the balance at global route left u_ram_0's input gate group at 558.5 ps
# and the top's skew at 81.5 ps, against 533.2 and 50.7 ps with BUFx2 (release-1.1i,
# release-1.1j, release-1.1h; moldavite_ffe-power-2).
export TOP_HOLD_CELLS         = */BUFx2_ASAP7_75t_R
export SETUP_SLACK_MARGIN     = 20

# ROUTING
# TOP_HOLD_TCL is the hold repair one corner a session after global route, with
# TOP_GRT_HOLD_MARGIN ps to spare.
# TOP_GRT_SLEW_MARGIN (percent) is the repair margin on slew and capacitance at global
# route (global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_post.tcl
export TOP_HOLD_TCL         = $(TOP_FLOW_DIR)/corner_hold.tcl
export TOP_GRT_SLEW_MARGIN  = 20
export TOP_GRT_HOLD_MARGIN  = 5

# Rows are filled with plain fillers only. Decap cells carry M1 shapes, and placed
# after detailed routing they can break spacing to the router's pin access.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# ECO
# The routed database is repaired at SS and then at FF, one corner a session, with
# parasitics extracted from its wires (eco.tcl reads 5_3_fillcell.odb, writes
# 5_route.odb), and routed again in full (eco_route.tcl). At SS the tiles' clock group
# is first brought back to the middle of the top's flop arrivals, within
# TOP_CLOCK_TOLERANCE. The full reroute that follows moves what the ECO repaired
# (moldavite_ffe-route-2, ECO margins 10% slew, 15 ps setup, 10 ps hold): slews on the
# long nets from the ingress flops rose by up to 30% (374.8 ps against the ECO's 288),
# setup at u_ram_0's input clock gates fell by 25 ps, hold at SRAM inputs by 23 ps and
# hold elsewhere by about 15 ps. The margins cover those moves. The SRAM inputs, which
# need 50 ps of hold behind a clock that comes later than their flops', are repaired
# with 30 ps of hold uncertainty at the SRAM's clock pin, against the SDC's 10 ps.
# A round whose database misses nothing at its corner (setup, hold, slew, capacitance,
# tile clock group) repairs nothing, and when neither round changed a net the router's
# own result is kept without the reroute.
export TOP_ECO_TCL      = $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/eco_route.tcl $(TOP_FLOW_DIR)/eco_slew.tcl
export ECO_SLEW_MARGIN  = 30
# After the reroute, a missed slew or capacitance limit at SS is repaired with
# ECO_SLEW_MEND_MARGIN percent of margin and the top is routed again (eco_slew.tcl). The reroute lengthened nets that the ECO had passed: in_data[139]
# from u_ingress read 253 ps at its far loads before the ECO and 321.5 ps after
# (moldavite_ffe-power-2).
export ECO_SLEW_MEND_MARGIN = 10
export ECO_WEAK_REPEATERS = */BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN  = 15
# Each round repairs hold only at endpoints under ECO_HOLD_SELECT ps, and those up to
# ECO_HOLD_MARGIN ps (macro_hold.tcl, select_hold_endpoints). In release-1.1f the FF
# round took every endpoint under 15 ps and added 5,866 cells, most of them on shift
# hops within one clock leaf, whose slack without a buffer is about 14.5 ps at FF. The
# reroute after the ECO removes every signal wire, but a net whose guides did not change
# comes out much as it was: with the selection on release-1.1f's routed top, the worst
# hold at FF after the reroute was 2.2 ps (moldavite_ffe-power-2).
# ECO_CLOCK_HOLD_UNCERTAINTY is the SDC's own hold uncertainty, which the selection
# checks at one pin.
export ECO_HOLD_SELECT  = 5
export ECO_CLOCK_HOLD_UNCERTAINTY = 10
export ECO_MACRO_MASTER     = fakeram_256x128
export ECO_MACRO_HOLD_UNCERTAINTY = 30
# The flops of the sample and scan-in ports take ECO_PORT_HOLD_UNCERTAINTY ps of hold
# uncertainty in the FF round (macro_hold.tcl), 30 ps over the clock's own 10 ps. Every
# input port is budgeted against the clock arrival of the flop that signoff's
# at_mean_arrival picks; that flop is another one in flat timing, where the tiles' flops
# count too (release-1.1f: 7 ps earlier, and scan_in[19] to
# u_multiples/g_copy[6].neg_q[80] read -4.6 ps flat against +2.4 ps in sign-off).
export ECO_PORT_HOLD_PORTS       = adc_data[*] adc_valid scan_in[*]
# With 20 ps over the clock's, release-1.1h met hold at FF in the top's own timing
# (2.6 ps worst after the swap stage) and missed it in flat timing at
# u_ingress/in_data[322]/D (-1.0 ps) and in_data[55]/D (-0.1 ps), whose reference flop
# there was u_ram_2/write_data_q[11].
export ECO_PORT_HOLD_UNCERTAINTY = 40
# Hold misses left after the reroute are mended by swapping LVT cells on their paths to
# RVT in place (eco_swap.tcl) until each endpoint has ECO_SWAP_HOLD_MARGIN ps at FF;
# the swapped top must still meet setup and the limits at SS.
export ECO_SWAP_TCL         = $(TOP_FLOW_DIR)/eco_swap.tcl
export ECO_SWAP_HOLD_MARGIN = 2

# FINISH
# The SRAM is a black box of the kit with no layout of its own.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
export GDS_ALLOW_EMPTY      = fakeram_256x128
