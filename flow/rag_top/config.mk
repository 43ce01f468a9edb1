# rag_top: top level flow settings

export DESIGN_NAME = rag_top
export DESIGN_NICKNAME = rag_top
FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/common/kit.mk
TOP_FLOW = $(FLOW_ROOT)/rag_top

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(LEVEL_SDC)
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/rag_top.v

# Partition abstract, written by the rag_node flow
NODE_ABSTRACT_DIR ?= $(abspath $(FLOW_ROOT)/../build/rag_node/results/$(PLATFORM)/rag_node/base)
NODE_LEF = $(NODE_ABSTRACT_DIR)/rag_node.lef
export ADDITIONAL_LEFS += $(NODE_LEF)
export ADDITIONAL_SLOW_LIBS += $(NODE_ABSTRACT_DIR)/rag_node_slow.lib
export ADDITIONAL_FAST_LIBS += $(NODE_ABSTRACT_DIR)/rag_node_fast.lib
export ADDITIONAL_TYP_LIBS += $(NODE_ABSTRACT_DIR)/rag_node_typ.lib

# Floorplan
# The die follows the partition outline in the abstract. Four partitions are stacked in the west with
# channels between them, the spine takes the east, and the margins north and south of the stack hold
# the edge supply straps and their taps.
NODE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(NODE_LEF) 2>/dev/null)
export NODE_WIDTH = $(word 1,$(NODE_SIZE))
export NODE_HEIGHT = $(word 2,$(NODE_SIZE))
export NODE_COUNT = 4
export NODE_WEST_MARGIN = 20
export NODE_CHANNEL = 30
export SPINE_WIDTH = 330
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
export POST_TAPCELL_TCL = $(TOP_FLOW)/root_cells.tcl
export PRE_IO_PLACEMENT_TCL =
export PRE_GLOBAL_PLACE_TCL =
export POST_GLOBAL_PLACE_TCL =

# The output buffer sits this far north of mid-height, above the clock, reset and up_* pins.
export SRAM_NORTH_OF_MIDDLE = 100
export PIN_PITCH = 2.0

export ROOT_CELLS_CORE = u_gate_datapath?u_icg u_mux_datapath?u_mux u_mux_core_free?u_mux
export ROOT_CELLS_SCAN = u_scan_ctrl?u_gate_node?.u_icg u_scan_ctrl?u_gate_top?u_icg
export ROOT_CELLS_HCLK = u_gate_hclk?u_icg u_mux_hclk_gated?u_mux u_mux_hclk_free?u_mux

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

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
