# Release 1.3.1: the partition's RTL patched in a copy, so that rtl/ stays at release 1.3

ECO_PATCH := eco/rag_node_read_qualification.patch
ECO_RTL := $(BUILD)/eco/rtl
RTL_rag_node_eco := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_rag_node))
export ECO_RTL RTL_rag_node_eco

.PHONY: eco-rtl test-eco-assertion

eco-rtl: $(BUILD)/eco/rtl.stamp

$(BUILD)/eco/stamps/rtl.sum: $(shell find rtl -type f | sort) $(ECO_PATCH) FORCE
	$(call input_sums)

# The copy is patched beside the old one and then swapped in. A hunk that needs an offset or fuzz fails the
# rule, because it means that the patch was made from other sources than rtl/.
$(BUILD)/eco/rtl.stamp: $(BUILD)/eco/stamps/rtl.sum $(if $(wildcard $(ECO_RTL)),,FORCE)
	rm -rf $(BUILD)/eco/staging
	mkdir -p $(BUILD)/eco/staging
	cp -R rtl $(BUILD)/eco/staging/rtl
	patch -d $(BUILD)/eco/staging -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i $(abspath $(ECO_PATCH)) > $(BUILD)/eco/patch.log 2>&1 \
	  || { cat $(BUILD)/eco/patch.log; echo "$(ECO_PATCH) does not apply to rtl/"; exit 1; }
	@if grep -q "^Hunk" $(BUILD)/eco/patch.log; then \
	  cat $(BUILD)/eco/patch.log; echo "$(ECO_PATCH) does not apply cleanly to rtl/"; exit 1; fi
	rm -rf $(ECO_RTL)
	mv $(BUILD)/eco/staging/rtl $(ECO_RTL)
	rm -rf $(BUILD)/eco/staging
	touch $@

# The read qualification's assertion, seen to fail on a bank read that a taken word misses
test-eco-assertion:
	ECO_ASSERTION_OUT=$(BUILD)/eco_assertion tests/eco_assertion/run.sh

# Release 1.3.1 layouts: spare cells of release 1.3 reconnected by metal only
#
# The base is release 1.3 as make rebuilds it from this checkout. The ECO stage first holds it to the
# checksums recorded at that release and refuses a base that differs, since the masks of the base layers
# are made from that release.
ECO_SUMS_rag_node := eco/release_1_3.rag_node.sums
ECO_SUMS_rag_top := eco/release_1_3.rag_top.sums
ECO_SCRIPTS := flow/common/base_sums.py flow/common/eco_edit.tcl flow/common/eco_route.tcl \
               flow/common/eco_splice.py flow/common/eco_load.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
BASE_SUMS = $(KLAYOUT_PYTHON) flow/common/base_sums.py

# Changed nets whose pins span more than this go on the upper layers
export ECO_LONG_NET = 300
export ECO_LONG_LAYERS = Metal4-Metal5

.PHONY: eco-record-base test-eco-refuse rag_node-eco rag_node-eco-synth rag_node-eco-views rag_top-eco \
        rag_top-eco-views

# Written once, at release 1.3, from its clean build
eco-record-base:
	rm -f $(ECO_SUMS_rag_node) $(ECO_SUMS_rag_top)
	$(BASE_SUMS) record $(ECO_SUMS_rag_node) rag_node $(NODE)/6_final.def $(NODE_RESULTS)/6_final.gds --release "release 1.3"
	$(BASE_SUMS) record $(ECO_SUMS_rag_top) rag_top $(TOP)/6_final.def $(TOP_RESULTS)/6_final.gds --release "release 1.3"

# The check must refuse a base whose DEF differs by one line
test-eco-refuse: $(NODE)/6_final.def $(NODE_RESULTS)/6_final.gds
	@mkdir -p $(BUILD)/eco/refuse
	sed '0,/^COMPONENTS/s//# changed base\nCOMPONENTS/' $(NODE)/6_final.def > $(BUILD)/eco/refuse/6_final.def
	@if $(BASE_SUMS) check $(ECO_SUMS_rag_node) rag_node $(BUILD)/eco/refuse/6_final.def $(NODE_RESULTS)/6_final.gds \
	  | tee $(BUILD)/eco/refuse/check.log | grep -q "REFUSED"; then \
	  echo "ECO REFUSE PASS: a changed base is refused"; \
	else echo "ECO REFUSE FAIL: a changed base was not refused"; exit 1; fi

# Synthesis of the patched RTL, the reference of the ECO's equivalence
rag_node-eco-synth: $(BUILD)/eco_synth/rag_node/synth/rag_node.v

$(BUILD)/eco_synth/rag_node/synth/rag_node.v: $(BUILD)/eco/rtl.stamp FORCE
	$(MAKE) --no-print-directory rag_node-synth BUILD=$(BUILD)/eco_synth RTL_rag_node="$(RTL_rag_node_eco)"

# Partition
NODE_ECO := $(NODE)/eco
NODE_ECO_RESULTS := $(NODE)/results/$(PLATFORM)/rag_node/eco

rag_node-eco: $(NODE_ECO)/6_final.def $(NODE_ECO_RESULTS)/6_final.gds rag_node-eco-synth

$(NODE_STAMPS)/eco.sum: $(NODE)/6_final.def $(NODE_RESULTS)/6_final.odb $(NODE_RESULTS)/6_final.gds $(ECO_SUMS_rag_node) \
                        eco/rag_node.eco eco.mk $(ECO_SCRIPTS) $(NODE_SETTINGS) FORCE
	$(call input_sums)

# Edit in the base database, route the changed nets alone in a scratch session, splice their wires into the
# patched DEF, and give the stock flow's final steps the result as a flow variant of its own
$(NODE_ECO_RESULTS)/6_1_fill.odb: $(NODE_STAMPS)/eco.sum
	$(BASE_SUMS) check $(ECO_SUMS_rag_node) rag_node $(NODE)/6_final.def $(NODE_RESULTS)/6_final.gds
	rm -rf $(NODE_ECO) $(NODE_ECO_RESULTS)
	mkdir -p $(NODE_ECO) $(NODE_ECO_RESULTS)
	$(call layout_script,rag_node,flow/common/eco_edit.tcl,eco_edit,ODB_IN=$(CURDIR)/$(NODE_RESULTS)/6_final.odb \
	  ECO_FILE=$(CURDIR)/eco/rag_node.eco ODB_OUT=$(CURDIR)/$(NODE_ECO)/patched.odb \
	  DEF_OUT=$(CURDIR)/$(NODE_ECO)/patched.def NETS_OUT=$(CURDIR)/$(NODE_ECO)/nets.txt)
	$(call layout_script,rag_node,flow/common/eco_route.tcl,eco_route,DEF_IN=$(CURDIR)/$(NODE_ECO)/patched.def \
	  NETS_IN=$(CURDIR)/$(NODE_ECO)/nets.txt DEF_OUT=$(CURDIR)/$(NODE_ECO)/routed.def \
	  DRC_OUT=$(CURDIR)/$(NODE_ECO)/route_drc.rpt ANTENNA_OUT=$(CURDIR)/$(NODE_ECO)/antenna.rpt)
	python3 flow/common/eco_splice.py $(NODE_ECO)/patched.def $(NODE_ECO)/routed.def $(NODE_ECO)/nets.txt \
	  $(NODE_ECO)/spliced.def
	$(call layout_script,rag_node,flow/common/eco_load.tcl,eco_load,DEF_IN=$(CURDIR)/$(NODE_ECO)/spliced.def \
	  ODB_OUT=$(CURDIR)/$@)
	cp $(NODE_RESULTS)/5_route.sdc $(NODE_ECO_RESULTS)/5_route.sdc

$(NODE_ECO_RESULTS)/6_final.odb: $(NODE_ECO_RESULTS)/6_1_fill.odb
	$(call stock_flow,rag_node) FLOW_VARIANT=eco do-6_1_fill.sdc do-6_final.sdc do-6_report

$(NODE_ECO_RESULTS)/6_final.gds: $(NODE_ECO_RESULTS)/6_final.odb
	$(call stock_flow,rag_node) FLOW_VARIANT=eco do-gds

$(NODE_ECO)/6_final.def: $(NODE_ECO_RESULTS)/6_final.odb flow/common/write_def.tcl
	$(call layout_script,rag_node,flow/common/write_def.tcl,write_def_eco,ODB_IN=$(CURDIR)/$< DEF_OUT=$(CURDIR)/$@)

# Hand-off views of the changed partition, which the top's variant reads
NODE_ECO_VIEWS := $(NODE)/eco_views

rag_node-eco-views: $(NODE_ECO_VIEWS)/rag_node.gds

$(NODE_ECO_VIEWS)/rag_node.gds: $(NODE_ECO_RESULTS)/6_final.odb $(NODE_ECO_RESULTS)/6_final.gds $(NODE_ECO)/6_final.def \
                                $(NODE_CONSTRAINTS) \
                                $(wildcard constraints/rag_node.*.sdc) $(VIEW_SCRIPTS)
	$(call layout_views,rag_node,$(NODE_ECO_RESULTS),$(NODE_ECO_VIEWS))

# Top: its own layout stays release 1.3's, and the variant is merged again with the changed partition
TOP_ECO := $(TOP)/eco
TOP_ECO_RESULTS := $(TOP)/results/$(PLATFORM)/rag_top/eco

rag_top-eco: $(TOP_ECO)/6_final.def $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_STAMPS)/eco.sum: $(TOP)/6_final.def $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(ECO_SUMS_rag_top) \
                       $(NODE_ECO_VIEWS)/rag_node.gds eco.mk flow/common/base_sums.py $(TOP_SETTINGS) FORCE
	$(call input_sums)

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_STAMPS)/eco.sum
	$(BASE_SUMS) check $(ECO_SUMS_rag_top) rag_top $(TOP)/6_final.def $(TOP_RESULTS)/6_final.gds
	rm -rf $(TOP_ECO) $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO) $(TOP_ECO_RESULTS)
	cp $(addprefix $(TOP_RESULTS)/6_final.,odb def v sdc spef) $(TOP_ECO_RESULTS)/
	mkdir -p $(TOP)/logs/$(PLATFORM)/rag_top/eco $(TOP)/objects/$(PLATFORM)/rag_top/eco
	$(call stock_flow,rag_top) FLOW_VARIANT=eco NODE_VIEWS=$(abspath $(NODE_ECO_VIEWS)) do-gds

$(TOP_ECO)/6_final.def: $(TOP_ECO_RESULTS)/6_final.gds
	cp $(TOP)/6_final.def $@

# The top's views with the changed partition's timing
rag_top-eco-views: $(TOP_ECO)/views/rag_top.gds

$(TOP_ECO)/views/rag_top.gds: $(TOP_ECO_RESULTS)/6_final.gds $(NODE_ECO_VIEWS)/rag_node.gds $(TOP_CONSTRAINTS) \
                              $(wildcard constraints/rag_top.*.sdc) $(VIEW_SCRIPTS)
	$(MAKE) --no-print-directory top-eco-views-inner NODE_VIEWS=$(abspath $(NODE_ECO_VIEWS))

.PHONY: top-eco-views-inner
top-eco-views-inner:
	$(call layout_views,rag_top,$(TOP_ECO_RESULTS),$(TOP_ECO)/views)

# Project checks of the ECO variant: the top timed flat with the changed partition in every mode and corner,
# its clock and stagger figures, the partition's idle power and hold buffers, and the ECO stage's own tests
.PHONY: checks-eco
checks-eco:
	@status=0; \
	$(MAKE) --no-print-directory check-flat-rag_top check-insertion-rag_top check-stagger-rag_top \
	  check-group-hold-rag_top NODE_VIEWS=$(abspath $(NODE_ECO_VIEWS)) FLAT=$(CHECKS)/flat_eco || status=1; \
	$(MAKE) --no-print-directory check-idle-rag_node check-hold-rag_node NODE_FINAL=$(NODE_ECO_RESULTS)/6_final \
	  CHECKS=$(CHECKS)/eco || status=1; \
	$(MAKE) --no-print-directory test-eco-refuse test-eco-assertion test-spare-reach || status=1; \
	exit $$status
