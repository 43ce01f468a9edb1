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

NODE := $(BUILD)/rag_node
NODE_RESULTS := $(NODE)/results/$(PLATFORM)/rag_node/base
NODE_STAMPS := $(NODE)/stamps
NODE_SETTINGS := flow/rag_node/config.mk flow/common/kit.mk tools/flow.mk
NODE_CONSTRAINTS := $(SDC_rag_node) $(wildcard $(dir $(SDC_rag_node))common.sdc)

.PHONY: all rag_node rag_node-synth rag_node-floorplan rag_node-globalplace rag_node-place rag_node-picture \
        rag_node-check rag_node-equivalence rag_node-timing ci-place FORCE
all: rag_node
rag_node: rag_node-place rag_node-picture

# A stage runs again only when the content of its inputs changes. Each stage keeps a file of their sums, and
# that file is rewritten only when a sum differs, so its date moves with the content and not with the files.
define input_sums
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
rag_node-synth: $(NODE)/synth/rag_node.v

$(NODE_STAMPS)/synth.sum: $(RTL_rag_node) $(NODE_CONSTRAINTS) tools/synth.tcl $(NODE_SETTINGS) FORCE
	$(call input_sums)

$(NODE)/synth/rag_node.v: $(NODE_STAMPS)/synth.sum
	$(call synthesize,rag_node)

# Outline, floorplan, macros, scan swap and power grid
rag_node-floorplan: $(NODE_RESULTS)/2_floorplan.odb

$(NODE_STAMPS)/outline.sum: $(NODE)/synth/rag_node.v flow/common/outline.tcl $(NODE_SETTINGS) FORCE
	$(call input_sums)

$(NODE)/outline.mk: $(NODE_STAMPS)/outline.sum
	$(call layout_script,rag_node,flow/common/outline.tcl,outline)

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

$(NODE_STAMPS)/place.sum: $(NODE_RESULTS)/3_3_place_gp.odb $(NODE_SETTINGS) FORCE
	$(call input_sums)

$(NODE_RESULTS)/3_place.odb: $(NODE_STAMPS)/place.sum
	$(call flow_stages,rag_node,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Picture of the placed partition, drawn by OpenROAD from DEF
rag_node-picture: $(NODE)/rag_node_placed.png

$(NODE)/3_place.def: $(NODE_RESULTS)/3_place.odb flow/common/write_def.tcl
	$(call layout_script,rag_node,flow/common/write_def.tcl,write_def,ODB_IN=$(CURDIR)/$< DEF_OUT=$(CURDIR)/$@)

$(NODE)/rag_node_placed.png: $(NODE)/3_place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$@ LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(ADDITIONAL_LEFS)" \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(NODE)/picture.log 2>&1

# Checks that CI holds the globally placed partition to, and the equivalence of its netlist with the RTL
ci-place: rag_node-check

rag_node-check: $(NODE_RESULTS)/3_3_place_gp.odb
	$(call layout_script,rag_node,flow/common/place_check.tcl,place_check,ODB_IN=$(CURDIR)/$< CHECK_SDC=$(abspath $(SDC_rag_node)))

rag_node-equivalence: $(NODE_RESULTS)/3_3_place_gp.odb
	$(call layout_script,rag_node,flow/common/equivalence_netlist.tcl,equivalence_netlist,ODB_IN=$(CURDIR)/$< NETLIST_OUT=$(CURDIR)/$(NODE)/placed_no_scan_out.v)
	$(call equivalence,rag_node,$(NODE)/placed_no_scan_out.v,clk_core shift_clk,scan_out,scan_en)

# Placed timing at the slow corner
rag_node-timing: $(NODE_RESULTS)/3_place.odb flow/common/report_timing.tcl
	$(call layout_script,rag_node,flow/common/report_timing.tcl,placed_timing,ODB_IN=$(CURDIR)/$< CHECK_SDC=$(abspath $(SDC_rag_node)))
