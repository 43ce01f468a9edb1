# rag_top: top level flow settings

export DESIGN_NAME = rag_top
export DESIGN_NICKNAME = rag_top
FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/common/kit.mk
TOP_FLOW = $(FLOW_ROOT)/rag_top

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(LEVEL_SDC)
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/rag_top.v

# Partition views, written by the rag_node flow
NODE_VIEWS ?= $(abspath $(FLOW_ROOT)/../build/rag_node/views)
NODE_LEF = $(NODE_VIEWS)/rag_node.lef
export ADDITIONAL_LEFS += $(NODE_LEF)
export ADDITIONAL_SLOW_LIBS += $(NODE_VIEWS)/rag_node_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(NODE_VIEWS)/rag_node_fast_1p32V_m40C.lib
export ADDITIONAL_TYP_LIBS += $(NODE_VIEWS)/rag_node_typ_1p20V_25C.lib
export ADDITIONAL_GDS += $(NODE_VIEWS)/rag_node.gds

# Floorplan
# Four partitions are stacked in the west with channels between them, the spine takes the east, and the
# margins north and south of the stack hold the edge supply straps and their taps. The die follows the
# partition's outline in the abstract. Release 1.4 widens the partition by 17.28 um, and the top widens by
# the same, because the spine did not close any narrower: with the die held at 2240.16 um the channel
# beside the output buffer was short of tracks, and detailed routing found no access to 14 of its pins.
NODE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(NODE_LEF) 2>/dev/null)
export NODE_WIDTH = $(word 1,$(NODE_SIZE))
export NODE_HEIGHT = $(word 2,$(NODE_SIZE))
export NODE_COUNT = 4
export NODE_WEST_MARGIN = 20
export NODE_CHANNEL = 30
export SPINE_WIDTH = 400
export EDGE_MARGIN = 60
export CORE_INSET = 5

DIE_WIDTH := $(shell awk 'BEGIN {printf "%.2f", $(NODE_WEST_MARGIN) + $(NODE_WIDTH) + $(SPINE_WIDTH)}')
DIE_HEIGHT := $(shell awk 'BEGIN {n = $(NODE_COUNT); printf "%.2f", 2 * $(EDGE_MARGIN) + n * $(NODE_HEIGHT) + (n - 1) * $(NODE_CHANNEL)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA := $(shell awk 'BEGIN {m = $(CORE_INSET); printf "%.2f %.2f %.2f %.2f", m, m, $(DIE_WIDTH) - m, $(DIE_HEIGHT) - m}')

export POST_FLOORPLAN_TCL = $(TOP_FLOW)/macro_place.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL =
export MACRO_HALO = 5
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
# Spare groups at each partition's link pins, in rows that run towards the partition's edge 60 um either side
export SPARE_LINK_MASTER = rag_node
export SPARE_LINK_ROWS = 60
export SPARE_LINK_GAP = 0.6
export POST_TAPCELL_TCL = $(TOP_FLOW)/root_cells.tcl
export PRE_IO_PLACEMENT_TCL =
export PRE_GLOBAL_PLACE_TCL =

export OUTPUT_BUFFER_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
export PIN_PITCH = 2.0
# The south pins keep the places that they have had since revision 1.1, from 1844.16 um east, although the
# partitions now end 17.28 um further east.
export SOUTH_PIN_START = 1844.16

export ROOT_CELLS_CORE = u_gate_datapath?u_icg u_mux_datapath?u_mux u_mux_core_free?u_mux
export ROOT_CELLS_SCAN = u_scan_ctrl?u_gate_node?.u_icg u_scan_ctrl?u_gate_top?u_icg
export ROOT_CELLS_HCLK = u_gate_hclk?u_icg u_mux_hclk_gated?u_mux u_mux_hclk_free?u_mux

# Scan
# The top's own flops are swapped before the grid and stitched after global placement into the four chains of
# the top group. The reset synchronizer stages stay out of scan, and so does the phase ring on test_clk.
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE = u_core_reset_sync.* u_hreset_sync.*
export PRE_TAPCELL_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 16
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CORE_ROOTS = u_mux_core_free.u_mux u_mux_datapath.u_mux
export SCAN_HCLK_ROOTS = u_mux_hclk_free.u_mux u_mux_hclk_gated.u_mux
export SCAN_NO_END_PATTERN = *.stage1*
export SCAN_ROW_HEIGHT = 40
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_TIE_HIGH_CELL = sg13g2_tiehi
export SCAN_PORT_BUFFER_CELL = sg13g2_buf_4
export SCAN_CHAIN_FILE = $(LEVEL_BUILD)/chains.txt

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_taps.tcl
export PDN_TM2_WIDTH = 20
export PDN_TM2_PITCH = 60
export PDN_TM1_WIDTH = 12
export PDN_TM1_PITCH = 40
export PDN_MARGIN_WIDTH = 3
export PDN_MARGIN_SPACING = 2
export PDN_TAP_WIDTH = 30
export PDN_TAP_CLEARANCE = 5
export PDN_TAPS_NORTH = VDD VSS VDD VSS VDD
export PDN_TAPS_SOUTH = VSS VDD VSS VDD VSS

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair keeps 15% of each pin's capacitance limit in hand. The router can take a long net around the
# partitions on TopMetal1, and one scan input's buf_1 then drove 314.5 fF against its 300 fF limit.
export CAP_MARGIN = 15

# The partitions' scan inputs run from the south pins up the spine, so they get repeaters before repair.
export PRE_RESIZE_TCL = $(TOP_FLOW)/test_nets.tcl
export TEST_REPEATER_CELL = sg13g2_buf_4
export TEST_REPEATER_DISTANCE = 400

# Clock trunks and trees
# clk_core reaches the partitions through a hand-placed H-tree in the west of the spine, and each group
# clock through a copy of its path. The tree builder then works only below the root muxes, and the balance
# step after it adds delay cells ahead of the root cells until every tree meets the latest partition.
export TOP_FLOW_DIR = $(TOP_FLOW)
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_8
export CLOCK_TRUNK_OFFSET = 12
export CLOCK_TRUNK_STEP = 8
export CLOCK_REPEATER_DISTANCE = 360
export CLOCK_ROOT_CENTRE = u_mux_core_free.u_mux
export CLOCK_GATE_TOP = u_scan_ctrl.u_gate_top.u_icg
export CLOCK_HCLK_MUXES = u_mux_hclk_free.u_mux u_mux_hclk_gated.u_mux
export CLOCK_TREE_MUXES = u_mux_datapath.u_mux u_mux_core_free.u_mux u_mux_hclk_free.u_mux u_mux_hclk_gated.u_mux
export CLOCK_DELAY_CELL = sg13g2_buf_2
export CLOCK_GROUP_GATE_CELL = sg13g2_slgcp_1
export CLOCK_BALANCE_STEPS = 24
export CLOCK_BALANCE_TOLERANCE = 0.05
export CLOCK_CORE_BRANCHES = datapath u_gate_datapath.u_icg/CLK u_mux_datapath.u_mux \
                             core_free u_mux_core_free.u_mux/A0 u_mux_core_free.u_mux
export CLOCK_HCLK_BRANCHES = hclk_gated u_gate_hclk.u_icg/CLK u_mux_hclk_gated.u_mux \
                             hclk_free u_mux_hclk_free.u_mux/A0 u_mux_hclk_free.u_mux
export CLOCK_SRAM_PINS = u_out_fifo.u_buffer.u_macro/A_CLK u_out_fifo.u_buffer.u_macro/B_CLK
export CLOCK_SHIFT_BRANCHES = top_datapath u_mux_datapath.u_mux/A1 u_mux_datapath.u_mux \
                              top_core_free u_mux_core_free.u_mux/A1 u_mux_core_free.u_mux \
                              top_hclk_free u_mux_hclk_free.u_mux/A1 u_mux_hclk_free.u_mux \
                              top_hclk_gated u_mux_hclk_gated.u_mux/A1 u_mux_hclk_gated.u_mux

# Routing
# The spine's north-south traffic passes the output buffer in a channel of about 95 um, so Metal2 keeps more
# of its tracks than in the partition.
export FASTROUTE_TCL = $(TOP_FLOW)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antenna_guard.tcl
export ANTENNA_BLOCK = rag_node
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_CELL_PIN = A
export ANTENNA_CLEARANCE = 6
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Routed repair
# Capture hold is repaired on the routed database with less margin than the flow's, since the misses it
# finds are a few tens of ps.
export ECO_HOLD_MARGIN = 0.05
# The func pass repairs setup to 0.1 ns, which covers the few tens of ps between its extraction and sign-off's.
# With its default moves the repair left the framer's CRC tree 0.21 ns short, trading the slack for area,
# so the pass names the moves: sizing, pin swaps and buffering.
export ECO_FUNC_SETUP_MARGIN = 0.1
export ECO_FUNC_REPAIR_ARGS = -sequence sizeup,swap,buffer
