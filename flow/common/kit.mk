# IHP SG13G2 settings shared by every level

export PLATFORM = ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P = RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_2P).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export CORNERS = slow fast

# Scan twins of the plain flops
export SCAN_CELL_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
SYNTH_DONT_USE = sg13g2_sdf*

# Floorplan
FLOW_COMMON = $(FLOW_ROOT)/common
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/route_layers.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_COMMON)/macro_place.tcl
export PDN_TCL = $(FLOW_COMMON)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_COMMON)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/clock_root.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PDN_MACRO_CELLS = $(SRAM_2P)

# Placement
# Timing-driven global placement took the placed slack of rag_node from -1.45 to +0.43 ns.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most.
export PRE_CTS_TCL = $(FLOW_COMMON)/cts_args.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOSING_SDC = $(LEVEL_SDC)
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 160
# Skew the tree aims at, below the 0.8 ns limit to leave room for routing and extraction
export CTS_SKEW_TARGET = 0.6
export CTS_MORE_ARGS ?=

# Repair
# The SRAM's write pins need 0.84 ns of hold at the slow corner, so hold is repaired with some margin.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# Decap cells break rule M1.b in the kit's deck, so only plain fill goes into the rows.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL = 0

# Routed repair
# Sign-off takes the slow corner with 12% more capacitance than the extraction here, so the routed repair
# aims 0.3 ns past zero.
export ECO_SETUP_MARGIN = 0.3
export ECO_REPAIR_ARGS ?=

# Views for synthesis and checks outside the stock flow
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_TECH_LEF = $(KIT_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF = $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_SLOW_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Spare cells
# Groups are placed and fixed after global placement, ahead of legalisation and the clock tree.
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/spares.tcl
export SPARE_REACH = 150
export SPARE_MARGIN = 10
export SPARE_GROUP_WIDTH = 36
export SPARE_SRAM_MASTER = RM_IHPSG13_*
export SPARE_SRAM_PIN = B_MEN
export SPARE_LINK_MASTER =
export SPARE_LINK_PINS = node_*
