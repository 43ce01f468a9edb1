# rag_top: the top level with its four partitions

RTL_rag_top ?= $(RTL_rag_node) $(sort $(wildcard rtl/top/*.sv))
SDC_rag_top ?= constraints/rag_top.flow.sdc

TOP := $(BUILD)/rag_top
TOP_RESULTS := $(TOP)/results/$(PLATFORM)/rag_top/base
TOP_STAMPS := $(TOP)/stamps
TOP_SETTINGS := flow/rag_top/config.mk flow/common/kit.mk tools/flow.mk
TOP_CONSTRAINTS := $(SDC_rag_top) $(wildcard $(dir $(SDC_rag_top))common.sdc)
TOP_CORES := 6

# Partition views from the rag_node flow. They are named by absolute path, so that make only reads them here
# and never starts the partition's own flow to build them.
NODE_VIEWS := $(CURDIR)/$(NODE)/views
NODE_VIEW_FILES := $(NODE_VIEWS)/rag_node.lef \
                   $(foreach corner,$(VIEW_CORNERS),$(NODE_VIEWS)/rag_node_$(corner).lib)

# Partition views written again from the partition's routed database, with the exceptions that only the
# views carry (constraints/rag_node.views.sdc). It runs none of the partition's flow.
.PHONY: rag_top-node-views
rag_top-node-views: NUM_CORES := $(TOP_CORES)
rag_top-node-views:
	$(call layout_views,rag_node,$(NODE_RESULTS),$(NODE)/views)

TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/rag_top/,macro_place.tcl scan_swap.tcl pins.tcl rows.tcl root_cells.tcl \
                         pdn.tcl pdn_taps.tcl) flow/common/tracks.tcl flow/rag_top/route_layers.tcl
TOP_PLACE_SCRIPTS := flow/rag_top/scan_stitch.tcl flow/rag_top/test_nets.tcl flow/common/spares.tcl
TOP_CTS_SCRIPTS := $(addprefix flow/rag_top/,clock_trunk.tcl clock_balance.tcl post_cts.tcl)
TOP_ROUTE_SCRIPTS := flow/rag_top/antenna_guard.tcl

.PHONY: rag_top rag_top-synth rag_top-floorplan rag_top-place rag_top-cts rag_top-globalroute rag_top-route \
        rag_top-final rag_top-picture rag_top-report rag_top-timing rag_top-flat
rag_top: rag_top-final rag_top-views rag_top-picture

$(TOP)/%: NUM_CORES := $(TOP_CORES)
$(TOP_STAMPS)/%: NUM_CORES := $(TOP_CORES)

# Synthesis
# The partition stays a black box, so the netlist does not depend on its views and CI can build it alone.
rag_top-synth: $(TOP)/synth/rag_top.v

$(TOP_STAMPS)/synth.sum: $(RTL_rag_top) $(TOP_CONSTRAINTS) tools/synth.tcl flow/common/kit.mk tools/flow.mk FORCE
	$(call input_sums)

$(TOP)/synth/rag_top.v: export SYNTH_BLACKBOXES = rag_node
$(TOP)/synth/rag_top.v: $(TOP_STAMPS)/synth.sum
	$(call synthesize,rag_top)

# Floorplan, partitions, output buffer, scan swap, pins, clock roots and power grid
rag_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_STAMPS)/floorplan.sum: $(TOP)/synth/rag_top.v $(TOP_CONSTRAINTS) $(TOP_FLOORPLAN_SCRIPTS) $(TOP_SETTINGS) \
                             $(NODE_VIEW_FILES) FORCE
	$(call input_sums)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	printf '# Written by the Makefile\nsource %s\n' $(abspath $(SDC_rag_top)) > $(TOP)/flow.sdc
	$(call flow_stages,rag_top,do-yosys do-1_synth do-floorplan)

# Global placement, scan stitching, repair and detailed placement
rag_top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_STAMPS)/place.sum: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS) $(TOP_SETTINGS) FORCE
	$(call input_sums)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sum
	$(call flow_stages,rag_top,do-place)

# Clock trunks, trees and their balance, then repair against the built trees
rag_top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_STAMPS)/cts.sum: $(TOP_RESULTS)/3_place.odb $(TOP_CONSTRAINTS) $(TOP_CTS_SCRIPTS) $(TOP_SETTINGS) FORCE
	$(call input_sums)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sum
	$(call flow_stages,rag_top,do-4_1_cts do-4_cts)

# Global route with antenna cells at the partition pins
rag_top-globalroute: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_STAMPS)/globalroute.sum: $(TOP_RESULTS)/4_cts.odb $(TOP_ROUTE_SCRIPTS) flow/rag_top/route_layers.tcl \
                               $(TOP_SETTINGS) FORCE
	$(call input_sums)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/globalroute.sum
	$(call flow_stages,rag_top,do-5_1_grt)

# Detailed route and fill cells
rag_top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_STAMPS)/route.sum: $(TOP_RESULTS)/5_1_grt.odb $(TOP_SETTINGS) FORCE
	$(call input_sums)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sum
	$(call flow_stages,rag_top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Routed repair against the func and then the capture mode, final database, GDS with the partitions' layouts
# merged, and the DEF that sign-off reads
rag_top-final: $(TOP)/6_final.def $(TOP_RESULTS)/6_final.gds

TOP_ECO_CONSTRAINTS := constraints/rag_top.func.sdc constraints/rag_top.capture.sdc constraints/rag_top.test.sdc \
                       constraints/common.sdc

$(TOP_STAMPS)/final.sum: $(TOP_RESULTS)/5_route.odb $(NODE_VIEWS)/rag_node.gds flow/rag_top/eco.tcl flow/common/rc_corners.tcl \
                         $(TOP_ECO_CONSTRAINTS) $(TOP_SETTINGS) FORCE
	$(call input_sums)

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final.sum
	$(call layout_script,rag_top,flow/rag_top/eco.tcl,eco_func,ODB_IN=$(CURDIR)/$(TOP_RESULTS)/5_route.odb \
	  ODB_OUT=$(CURDIR)/$(TOP_RESULTS)/6_0_eco_func.odb ECO_SDC=$(abspath constraints/rag_top.func.sdc) \
	  ECO_PASS=func)
	$(call layout_script,rag_top,flow/rag_top/eco.tcl,eco,ODB_IN=$(CURDIR)/$(TOP_RESULTS)/6_0_eco_func.odb \
	  ODB_OUT=$(CURDIR)/$(TOP_RESULTS)/6_1_fill.odb ECO_SDC=$(abspath constraints/rag_top.capture.sdc) \
	  ECO_PASS=capture)
	$(call flow_stages,rag_top,do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(TOP)/6_final.def: $(TOP_RESULTS)/6_final.odb flow/common/write_def.tcl
	$(call layout_script,rag_top,flow/common/write_def.tcl,write_def_final,ODB_IN=$(CURDIR)/$< DEF_OUT=$(CURDIR)/$@)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(call flow_stages,rag_top,do-gds)

# Hand-off views of the top, timed with the partition's views
.PHONY: rag_top-views
rag_top-views: $(TOP)/views/rag_top.gds

$(TOP)/views/rag_top.gds: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_CONSTRAINTS) \
                          $(wildcard constraints/rag_top.*.sdc) $(VIEW_SCRIPTS) $(NODE_VIEW_FILES)
	$(call layout_views,rag_top,$(TOP_RESULTS),$(TOP)/views)

# Placed figures and timing, and the DEF that the placed picture is drawn from
rag_top-report: $(TOP_RESULTS)/3_place.def

$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb flow/rag_top/report_place.tcl
	$(call layout_script,rag_top,flow/rag_top/report_place.tcl,report_place,CHECK_SDC=$(abspath constraints/rag_top.func.sdc))

# Routed timing in each mode at both corners, with the partitions by their views
TOP_MODES := func shift capture
rag_top-timing: $(TOP)/views/rag_top.gds flow/rag_top/report_routed.tcl
	$(foreach corner,slow fast,$(foreach mode,$(TOP_MODES),$(call layout_script,rag_top,flow/rag_top/report_routed.tcl,\
	  routed_$(mode)_$(corner),ODB_IN=$(CURDIR)/$(TOP_RESULTS)/6_final.odb SPEF_IN=$(CURDIR)/$(TOP)/views/rag_top_$(FLAT_CORNER_$(corner)).spef \
	  CHECK_SDC=$(abspath constraints/rag_top.$(mode).sdc) REPORT_CORNER=$(corner)) &&)) true

# Flat timing of the routed top with the partitions' netlists and parasitics, one corner a session
rag_top-flat: $(TOP)/views/rag_top.gds flow/rag_top/report_flat.tcl
	$(foreach corner,slow fast,$(foreach mode,$(TOP_MODES),$(call layout_script,rag_top,flow/rag_top/report_flat.tcl,\
	  flat_$(mode)_$(corner),TOP_NETLIST=$(CURDIR)/$(TOP_RESULTS)/6_final.v \
	  SPEF_IN=$(CURDIR)/$(TOP)/views/rag_top_$(FLAT_CORNER_$(corner)).spef NODE_NETLIST=$(NODE_VIEWS)/rag_node.v \
	  NODE_SPEF=$(NODE_VIEWS)/rag_node_$(FLAT_CORNER_$(corner)).spef REPORT_CORNER=$(corner) \
	  REPORT_MODE=$(mode) CHECK_SDC=$(abspath constraints/rag_top.$(mode).sdc)) &&)) true

# Picture of the routed top
rag_top-picture: doc/images/rag_top.png doc/images/rag_top_spares.png

doc/images/rag_top_spares.png: $(TOP)/6_final.def flow/common/spare_picture.py
	$(KLAYOUT_PYTHON) flow/common/spare_picture.py $< $@ 700 $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(ADDITIONAL_LEFS) \
	  $(NODE_VIEWS)/rag_node.lef > $(TOP)/spare_picture.log 2>&1 || { tail -3 $(TOP)/spare_picture.log; exit 1; }

doc/images/rag_top.png: $(TOP)/6_final.def flow/rag_top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$(CURDIR)/$@ \
	  LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(ADDITIONAL_LEFS) $(NODE_VIEWS)/rag_node.lef" \
	  openroad -no_init -no_splash -exit flow/rag_top/picture.tcl > $(TOP)/picture.log 2>&1
