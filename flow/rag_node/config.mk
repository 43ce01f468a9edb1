# rag_node: partition flow settings

export DESIGN_NAME = rag_node
export DESIGN_NICKNAME = rag_node
FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/common/kit.mk

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(LEVEL_SDC)
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/rag_node.v

# Floorplan
# The height holds both banks (2 x 219.77 um) and a strip of about 250 um for the read path between them.
# The width follows from the synthesized area at the utilization target until RTL freeze, and is then fixed.
# Release 1.0 fixed it at 1755.84 um and revision 1.1 at 1816.32 um. Release 1.4 fixes it from its own
# synthesis, with the memory self-test: 363,499 um2 of cells (flops at their scan size) and 301,300 um2 of
# banks at 53% give 1833.60 um.
export CORE_UTILIZATION_TARGET = 53
export UTILIZATION_TOLERANCE = 2
export DIE_HEIGHT_TARGET = 690
export CORE_WIDTH_FROZEN = 1833.60

# The core is set back from the die edge by 4 sites and one row, so that no rail touches the edge and
# becomes a supply pin.
export DIE_MARGIN_X = 1.92
export DIE_MARGIN_Y = 3.78
export OUTLINE_NETLIST = $(SYNTH_NETLIST_FILES)
export OUTLINE_MK = $(LEVEL_BUILD)/outline.mk
-include $(OUTLINE_MK)

# Banks and pins
export MACRO_CORNERS = *u_bank1* north-east R0 *u_bank0* south-east MX
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)

export PIN_PITCH = 1.5
# The link pins keep the places that they have had since revision 1.1, in name order 0.84 um apart from
# 320.46 um, because the top's link ports follow them.
export PIN_FIXED = Metal3 320.46 0.84 {node_*}
export PIN_GROUPS = left {node_*} \
                    right {clk_core rst_core_n shift_clk scan_* cfg_* rd_* hold smp_* st_* mbist_*}

# Root gate and shift clock mux at the clock pin
export CLOCK_ROOT_PIN = clk_core
export CLOCK_ROOT_CELLS = u_root_gate.* u_shift_mux.*

# Power grid
export SUPPLY_PIN_LAYER = TopMetal1
export PDN_TOP_WIDTH = 2.2
export PDN_TOP_PITCH = 75.6
export PDN_TOP_OFFSET = 13.6
export PDN_TOP_EAST_INSET = 10
export PDN_MACRO_WIDTH = 2.0
export PDN_MACRO_PITCH = 20.0
export PDN_MACRO_OFFSET = 5.0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export SCAN_CHAINS = 4
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_NO_END_PATTERN = *.stage1*
export SCAN_COLUMN_WIDTH = 40
export SCAN_CHAIN_FILE = $(LEVEL_BUILD)/chains.txt
export SCAN_PORT_BUFFER = sg13g2_buf_2

# Placement
export PLACE_DENSITY = 0.60
