# Mulanje-RAG build

NUM_CORES = 8
export NUM_CORES
BUILD := build
export FLOW_ROOT := $(CURDIR)/flow
include flow/common/kit.mk

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_rag_node ?= $(RTL_COMMON) $(sort $(wildcard rtl/node/*.sv))
SDC_rag_node ?= constraints/rag_node.flow.sdc

SDC_HELPER_DIR := /opt/signoff

include tools/flow.mk

# Hand-off views: corners, modes and the kit's extraction rules at minimum, nominal and maximum RC
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift capture
export RCX_SPREAD_RULES := $(foreach rc,nom max min,$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.$(rc).magic.rules)

# $(1) level, $(2) views folder
VIEW_FILES = $(addprefix $(2)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
               $(foreach mode,$(VIEW_MODES),.$(mode).sdc))

# Hand-off views of a routed level. Parasitics are extracted first at each corner's RC, then each timing view
# is written in a session of its own, so that no view takes another corner's delays, and then the
# constraints of each mode. The folder holds other files too (the chain definitions), so only this set is
# removed first, with the single SPEF and SDC that it replaced. $(1) level, $(2) results folder, $(3) views
# folder
define layout_views
	@mkdir -p $(3)
	rm -f $(call VIEW_FILES,$(1),$(3)) $(3)/$(1).spef $(3)/$(1).sdc
	$(call layout_script,$(1),flow/common/extract_corners.tcl,extract_corners,NUM_CORES=4 \
	  ODB_IN=$(CURDIR)/$(2)/6_final.odb SPEF_DIR=$(CURDIR)/$(3) RULES_DIR=$(CURDIR)/$(dir $(3))rcx \
	  RCX_SPREAD_RULES="$(RCX_SPREAD_RULES)" VIEW_CORNERS="$(VIEW_CORNERS)")
	$(foreach corner,$(VIEW_CORNERS),$(call layout_script,$(1),flow/common/views.tcl,views_$(corner),\
	  ODB_IN=$(CURDIR)/$(2)/6_final.odb SPEF_IN=$(CURDIR)/$(3)/$(1)_$(corner).spef VIEW_CORNER=$(corner) \
	  VIEW_SDC=$(abspath $(SDC_$(1))) VIEWS_DIR=$(CURDIR)/$(3)) &&) true
	$(foreach mode,$(VIEW_MODES),$(call layout_script,$(1),flow/common/mode_sdc.tcl,mode_sdc_$(mode),\
	  ODB_IN=$(CURDIR)/$(2)/6_final.odb SPEF_IN=$(CURDIR)/$(3)/$(1)_$(firstword $(VIEW_CORNERS)).spef \
	  MODE_SDC=$(abspath constraints/$(1).$(mode).sdc) SDC_OUT=$(CURDIR)/$(3)/$(1).$(mode).sdc) &&) true
	cp $(2)/6_final.v $(3)/$(1).v
	cp $(2)/6_final.gds $(3)/$(1).gds
endef

NODE := $(BUILD)/rag_node
NODE_RESULTS := $(NODE)/results/$(PLATFORM)/rag_node/base
NODE_STAMPS := $(NODE)/stamps
NODE_SETTINGS := flow/rag_node/config.mk flow/common/kit.mk tools/flow.mk
NODE_CONSTRAINTS := $(SDC_rag_node) $(wildcard $(dir $(SDC_rag_node))common.sdc)

.PHONY: all rag_node rag_node-synth rag_node-floorplan rag_node-globalplace rag_node-place rag_node-cts \
        rag_node-globalroute rag_node-route rag_node-final rag_node-gds rag_node-views rag_node-picture \
        rag_node-check rag_node-equivalence rag_node-routed-equivalence rag_node-timing rag_node-report ci-place FORCE
all: rag_node
rag_node: rag_node-gds rag_node-views rag_node-picture

# A stage runs again only when the content of its inputs changes. Each stage keeps a file of their sums, and
# that file is rewritten only when a sum differs, so its date moves with the content and not with the files.
# A stage's settings that live in this file are given as $(1) and kept beside the sums.
define input_sums
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "settings: $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
rag_node-synth: $(NODE)/synth/rag_node.v

$(NODE_STAMPS)/synth.sum: $(RTL_rag_node) $(NODE_CONSTRAINTS) tools/synth.tcl $(NODE_SETTINGS) FORCE
	$(call input_sums,$(SYNTH_KEEP_NETS_rag_node))

$(NODE)/synth/rag_node.v: $(NODE_STAMPS)/synth.sum
	$(call synthesize,rag_node)

# Outline, floorplan, macros, scan swap and power grid
rag_node-floorplan: $(NODE_RESULTS)/2_floorplan.odb

$(NODE_STAMPS)/outline.sum: $(NODE)/synth/rag_node.v flow/common/outline.tcl $(NODE_SETTINGS) FORCE
	$(call input_sums)

$(NODE)/outline.mk: $(NODE_STAMPS)/outline.sum
	$(call layout_script,rag_node,flow/common/outline.tcl,outline)

# The outline that the synthesized area gives at the utilization target, whatever width is frozen, for a
# revision that fixes the width again. It goes to a file of its own, which the floorplan does not read.
.PHONY: rag_node-outline-derived
rag_node-outline-derived: $(NODE)/synth/rag_node.v flow/common/outline.tcl
	$(call layout_script,rag_node,flow/common/outline.tcl,outline_derived,CORE_WIDTH_FROZEN= \
	  OUTLINE_MK=$(CURDIR)/$(NODE)/outline_derived.mk)
	cat $(NODE)/outline_derived.mk

NODE_FLOORPLAN_SCRIPTS := $(addprefix flow/common/,tracks.tcl route_layers.tcl scan_swap.tcl macro_place.tcl \
                          tapcell.tcl pdn.tcl)

$(NODE_STAMPS)/floorplan.sum: $(NODE)/synth/rag_node.v $(NODE_CONSTRAINTS) $(NODE)/outline.mk \
                              $(NODE_FLOORPLAN_SCRIPTS) $(NODE_SETTINGS) FORCE
	$(call input_sums)

# The stock flow reads a copy of the SDC from its results folder, so it gets a file that sources the original,
# which then still finds the files beside it.
$(NODE_RESULTS)/2_floorplan.odb: $(NODE_STAMPS)/floorplan.sum
	printf '# Written by the Makefile\nsource %s\n' $(abspath $(SDC_rag_node)) > $(NODE)/flow.sdc
	$(call flow_stages,rag_node,do-yosys do-1_synth do-floorplan)

# Global placement and scan stitching, then repair and detailed placement
rag_node-globalplace: $(NODE_RESULTS)/3_3_place_gp.odb
rag_node-place: $(NODE_RESULTS)/3_place.odb

$(NODE_STAMPS)/globalplace.sum: $(NODE_RESULTS)/2_floorplan.odb flow/common/pins.tcl flow/common/clock_root.tcl \
                                flow/common/scan_stitch.tcl $(NODE_SETTINGS) FORCE
	$(call input_sums)

$(NODE_RESULTS)/3_3_place_gp.odb: $(NODE_STAMPS)/globalplace.sum
	$(call flow_stages,rag_node,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(NODE_STAMPS)/place.sum: $(NODE_RESULTS)/3_3_place_gp.odb flow/common/spares.tcl $(NODE_SETTINGS) FORCE
	$(call input_sums)

$(NODE_RESULTS)/3_place.odb: $(NODE_STAMPS)/place.sum
	$(call flow_stages,rag_node,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Clock tree, then timing repair against it
rag_node-cts: $(NODE_RESULTS)/4_cts.odb

$(NODE_STAMPS)/cts.sum: $(NODE_RESULTS)/3_place.odb $(NODE_CONSTRAINTS) flow/common/cts_args.tcl \
                        flow/common/post_cts.tcl $(NODE_SETTINGS) FORCE
	$(call input_sums)

$(NODE_RESULTS)/4_cts.odb: $(NODE_STAMPS)/cts.sum
	$(call flow_stages,rag_node,do-4_1_cts do-4_cts)

# Global route with repair and antenna diodes
rag_node-globalroute: $(NODE_RESULTS)/5_1_grt.odb

$(NODE_STAMPS)/globalroute.sum: $(NODE_RESULTS)/4_cts.odb flow/common/route_layers.tcl $(NODE_SETTINGS) FORCE
	$(call input_sums)

$(NODE_RESULTS)/5_1_grt.odb: $(NODE_STAMPS)/globalroute.sum
	$(call flow_stages,rag_node,do-5_1_grt)

# Detailed route and fill cells
rag_node-route: $(NODE_RESULTS)/5_route.odb

$(NODE_STAMPS)/route.sum: $(NODE_RESULTS)/5_1_grt.odb $(NODE_SETTINGS) FORCE
	$(call input_sums)

$(NODE_RESULTS)/5_route.odb: $(NODE_STAMPS)/route.sum
	$(call flow_stages,rag_node,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Routed repair against the capture mode, then the final database, netlist, parasitics and the DEF that
# sign-off reads
rag_node-final: $(NODE)/6_final.def

NODE_ECO_SDC := constraints/rag_node.capture.sdc

$(NODE_STAMPS)/final.sum: $(NODE_RESULTS)/5_route.odb flow/common/eco.tcl flow/common/rc_corners.tcl $(NODE_ECO_SDC) $(NODE_SETTINGS) FORCE
	$(call input_sums)

$(NODE_RESULTS)/6_final.odb: $(NODE_STAMPS)/final.sum
	$(call layout_script,rag_node,flow/common/eco.tcl,eco,ODB_IN=$(CURDIR)/$(NODE_RESULTS)/5_route.odb \
	  ODB_OUT=$(CURDIR)/$(NODE_RESULTS)/6_1_fill.odb ECO_SDC=$(abspath $(NODE_ECO_SDC)))
	$(call flow_stages,rag_node,do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(NODE)/6_final.def: $(NODE_RESULTS)/6_final.odb flow/common/write_def.tcl
	$(call layout_script,rag_node,flow/common/write_def.tcl,write_def_final,ODB_IN=$(CURDIR)/$< DEF_OUT=$(CURDIR)/$@)

# GDS, streamed from the final DEF with the cells' and banks' layouts
rag_node-gds: $(NODE_RESULTS)/6_final.gds

$(NODE_RESULTS)/6_final.gds: $(NODE_RESULTS)/6_final.odb
	$(call flow_stages,rag_node,do-gds)

# Hand-off views for the top
# The GDS is copied last, so the target stands only once every view is written.
rag_node-views: $(NODE)/views/rag_node.gds

VIEW_SCRIPTS := $(addprefix flow/common/,rc_corners.tcl extract_corners.tcl views.tcl mode_sdc.tcl)

$(NODE)/views/rag_node.gds: $(NODE_RESULTS)/6_final.odb $(NODE_RESULTS)/6_final.gds $(NODE_CONSTRAINTS) \
                            $(wildcard constraints/rag_node.*.sdc) $(VIEW_SCRIPTS)
	$(call layout_views,rag_node,$(NODE_RESULTS),$(NODE)/views)

# Routed timing at both corners, clock tree and hold buffers
rag_node-report: $(NODE_RESULTS)/6_final.odb flow/common/report_routed.tcl
	$(foreach corner,slow fast,$(call layout_script,rag_node,flow/common/report_routed.tcl,routed_$(corner),\
	  ODB_IN=$(CURDIR)/$< SPEF_IN=$(CURDIR)/$(NODE_RESULTS)/6_final.spef CHECK_SDC=$(abspath $(SDC_rag_node)) \
	  REPORT_CORNER=$(corner)) &&) true

# Picture of the routed partition, drawn by OpenROAD from DEF, and one with the spare groups marked
rag_node-picture: $(NODE)/rag_node.png doc/images/rag_node_spares.png

doc/images/rag_node_spares.png: $(NODE)/6_final.def flow/common/spare_picture.py
	$(KLAYOUT_PYTHON) flow/common/spare_picture.py $< $@ 900 $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(ADDITIONAL_LEFS) \
	  > $(NODE)/spare_picture.log 2>&1 || { tail -3 $(NODE)/spare_picture.log; exit 1; }

$(NODE)/rag_node.png: $(NODE)/6_final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$@ LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(ADDITIONAL_LEFS)" \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(NODE)/picture.log 2>&1

# Checks that CI holds the globally placed partition to, and the equivalence of its netlist with the RTL
ci-place: rag_node-check

rag_node-check: $(NODE_RESULTS)/3_3_place_gp.odb
	$(call layout_script,rag_node,flow/common/place_check.tcl,place_check,ODB_IN=$(CURDIR)/$< CHECK_SDC=$(abspath $(SDC_rag_node)))

rag_node-equivalence: $(NODE_RESULTS)/3_3_place_gp.odb
	$(call layout_script,rag_node,flow/common/equivalence_netlist.tcl,equivalence_netlist,ODB_IN=$(CURDIR)/$< NETLIST_OUT=$(CURDIR)/$(NODE)/placed_no_scan_out.v)
	$(call equivalence,rag_node,$(NODE)/placed_no_scan_out.v,clk_core shift_clk,scan_out,scan_en)

rag_node-routed-equivalence: $(NODE_RESULTS)/6_final.odb
	$(call layout_script,rag_node,flow/common/equivalence_netlist.tcl,equivalence_routed,ODB_IN=$(CURDIR)/$< NETLIST_OUT=$(CURDIR)/$(NODE)/routed_no_scan_out.v)
	$(call equivalence,rag_node,$(NODE)/routed_no_scan_out.v,clk_core shift_clk,scan_out,scan_en)

# Placed timing at the slow corner
rag_node-timing: $(NODE_RESULTS)/3_place.odb flow/common/report_timing.tcl
	$(call layout_script,rag_node,flow/common/report_timing.tcl,placed_timing,ODB_IN=$(CURDIR)/$< CHECK_SDC=$(abspath $(SDC_rag_node)))
include rag_top.mk
include checks.mk
include signoff.mk
include ci.mk
include eco.mk
