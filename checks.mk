# Project checks on the final layouts

CHECKS := $(BUILD)/checks
NODE_FINAL := $(NODE_RESULTS)/6_final
TOP_FINAL := $(TOP_RESULTS)/6_final

.PHONY: checks check-flush-rag_node check-flush-rag_top check-hold-rag_node check-hold-rag_top \
        check-idle-rag_node check-idle-rag_top check-shift-rag_node check-shift-rag_top \
        check-flat-rag_top check-insertion-rag_top check-stagger-rag_top check-channels-rag_top \
        check-reach-rag_node check-reach-rag_top check-test-power-rag_node check-test-power-rag_top \
        check-bist-en-rag_node check-bist-en-rag_top test-bist-en check-lef-rag_top test-lef-compare test-spare-reach test-views test-test-power-no-start \
        check-tm2-space-rag_top test-tm2-space
checks: check-flush-rag_node check-flush-rag_top check-hold-rag_node check-hold-rag_top check-group-hold-rag_top \
        check-idle-rag_node check-idle-rag_top check-shift-rag_node check-shift-rag_top \
        check-flat-rag_top check-insertion-rag_top check-stagger-rag_top check-channels-rag_top \
        check-reach-rag_node check-reach-rag_top check-test-power-rag_node check-test-power-rag_top \
        check-lef-rag_top test-lef-compare check-bist-en-rag_node check-bist-en-rag_top test-bist-en \
        check-tm2-space-rag_top test-tm2-space

# Scan chain flush
check-flush-rag_node:
	checks/scan_flush/run.sh rag_node $(NODE_FINAL).v $(NODE)/chains.txt

check-flush-rag_top:
	checks/scan_flush/run.sh rag_top $(TOP_FINAL).v $(TOP)/chains.txt $(NODE_FINAL).v $(NODE)/chains.txt

# Hold buffer share
check-hold-rag_node:
	$(call layout_script,rag_node,checks/hold_share.tcl,check_hold_share,CHECK_DB=$(CURDIR)/$(NODE_FINAL).odb)

check-hold-rag_top:
	$(call layout_script,rag_top,checks/hold_share.tcl,check_hold_share,CHECK_DB=$(CURDIR)/$(TOP_FINAL).odb)

# Idle power, then shift power and IR drop
# The top takes its partitions' figures from the rag_node checks.
check-idle-rag_node:
	ACTIVITY_OUT=$(CHECKS)/power checks/power/activity.sh rag_node $(NODE_FINAL).v
	$(call layout_script,rag_node,checks/power/idle_power.tcl,check_idle_power,CHECKS_DIR=$(CURDIR)/$(CHECKS) \
	  CHECK_DB=$(CURDIR)/$(NODE_FINAL).odb CHECK_SPEF=$(CURDIR)/$(NODE_FINAL).spef CHECK_SDC=$(abspath $(SDC_rag_node)))

check-idle-rag_top: check-idle-rag_node
	ACTIVITY_OUT=$(CHECKS)/power checks/power/activity.sh rag_top $(TOP_FINAL).v $(NODE_FINAL).v
	$(call layout_script,rag_top,checks/power/idle_power.tcl,check_idle_power,CHECKS_DIR=$(CURDIR)/$(CHECKS) \
	  CHECK_DB=$(CURDIR)/$(TOP_FINAL).odb CHECK_SPEF=$(CURDIR)/$(TOP_FINAL).spef CHECK_SDC=$(abspath $(SDC_rag_top)))

check-shift-rag_node: check-idle-rag_node
	checks/shift_power/activity.sh rag_node $(NODE_FINAL).v $(NODE)/chains.txt
	$(call layout_script,rag_node,checks/shift_power/shift_ir.tcl,check_shift_ir,CHECKS_DIR=$(CURDIR)/$(CHECKS) \
	  CHECK_DB=$(CURDIR)/$(NODE_FINAL).odb CHECK_SPEF=$(CURDIR)/$(NODE_FINAL).spef CHECK_SDC=$(abspath $(SDC_rag_node)))

check-shift-rag_top: check-idle-rag_top check-shift-rag_node
	checks/shift_power/activity.sh rag_top $(TOP_FINAL).v $(TOP)/chains.txt $(NODE_FINAL).v $(NODE)/chains.txt
	$(call layout_script,rag_top,checks/shift_power/shift_ir.tcl,check_shift_ir,CHECKS_DIR=$(CURDIR)/$(CHECKS) \
	  CHECK_DB=$(CURDIR)/$(TOP_FINAL).odb CHECK_SPEF=$(CURDIR)/$(TOP_FINAL).spef CHECK_SDC=$(abspath $(SDC_rag_top)))

# Memory self-test power against full load, and its IR drop where it draws more
# The full-load figures come from the idle check's workload dump, and the top takes its partitions' figures
# from the rag_node check. A session that crashes or runs past the time-out leaves no verdict and fails.
TEST_POWER := $(CHECKS)/test_power
TEST_POWER_TIMEOUT := 600

# $(1) level, $(2) final layout without its suffix, $(3) folder of the session's log, $(4) more variables
define test_power_session
mkdir -p $(3) && timeout $(TEST_POWER_TIMEOUT) $(call layout_script,$(1),checks/test_power/test_power.tcl,check_test_power,\
	  CHECKS_DIR=$(CURDIR)/$(CHECKS) CHECK_DB=$(CURDIR)/$(2).odb CHECK_SPEF=$(CURDIR)/$(2).spef \
	  CHECK_SDC=$(abspath $(SDC_$(1))) $(4)) > $(3)/session.log 2>&1; status=$$?; \
	  grep -E '^(slow_1p08V_125C, |with four |test(, top.s own)?: |workload(, top.s own)?: |test power is |IR at )' \
	    $(3)/session.log; \
	  verdict=$$(grep '^TEST POWER $(1) \(PASS\|FAIL\): ' $(3)/session.log | tail -1); \
	  if [ -z "$$verdict" ]; then \
	    echo "TEST POWER $(1) FAIL: layout session ended with status $$status and no verdict, log in $(3)/session.log"; exit 1; \
	  fi; \
	  echo "$$verdict"; \
	  [ $$status -eq 0 ] && echo "$$verdict" | grep -q ' PASS: '
endef

check-test-power-rag_node: check-idle-rag_node
	checks/test_power/activity.sh rag_node $(NODE_FINAL).v
	@$(call test_power_session,rag_node,$(NODE_FINAL),$(TEST_POWER)/rag_node)

check-test-power-rag_top: check-idle-rag_top check-test-power-rag_node
	checks/test_power/activity.sh rag_top $(TOP_FINAL).v $(NODE_FINAL).v
	@$(call test_power_session,rag_top,$(TOP_FINAL),$(TEST_POWER)/rag_top)

# The partition's check on the dump of a run in which the start pulse is left out. It passes only when the
# activity run fails without a done and the check fails on BIST_EN (run after make check-test-power-rag_node).
NO_START := $(TEST_POWER)/no_start
test-test-power-no-start:
	@mkdir -p $(NO_START)
	@ACTIVITY_OUT=$(NO_START) TEST_ACTIVITY_ARGS=+no_start checks/test_power/activity.sh rag_node $(NODE_FINAL).v \
	  > $(NO_START)/activity.txt 2>&1; \
	  status=$$?; cat $(NO_START)/activity.txt; \
	  if [ $$status -eq 0 ] || ! grep -q '^ERROR: mbist_done did not rise' $(NO_START)/activity.txt; then \
	    echo "TEST POWER NO START FAIL: the activity run does not fail without a start"; exit 1; fi
	@($(call test_power_session,rag_node,$(NODE_FINAL),$(NO_START),\
	  TEST_POWER_VCD=$(CURDIR)/$(NO_START)/rag_node/test.vcd TEST_POWER_SCOPE=test_node/dut \
	  TEST_POWER_OUT=$(CURDIR)/$(NO_START))) > $(NO_START)/check.txt 2>&1; \
	  status=$$?; cat $(NO_START)/check.txt; \
	  if [ $$status -ne 0 ] && grep -q '^TEST POWER rag_node FAIL: .* holds BIST_EN high for 0.0% of the window' \
	       $(NO_START)/check.txt; then \
	    echo "TEST POWER NO START PASS: the activity run and the check both fail when the test never starts"; \
	  else echo "TEST POWER NO START FAIL: the check does not fail on BIST_EN without a start"; exit 1; fi

# Spare cell reach
SPARE_REACH_UM := 150

check-reach-rag_node:
	checks/spare_reach.py rag_node $(NODE)/6_final.def $(SPARE_REACH_UM) $(KIT_CELL_LEF)

check-reach-rag_top:
	checks/spare_reach.py rag_top $(TOP)/6_final.def $(SPARE_REACH_UM) $(KIT_CELL_LEF)

# The reach check on the partition's DEF and on a copy without one group, which must fail
test-spare-reach:
	SPARE_REACH_UM=$(SPARE_REACH_UM) tests/spare_reach/run.sh $(NODE)/6_final.def $(KIT_CELL_LEF)

# TopMetal2 spacing beside wide lines (the kit's recommended rule TM2.bR, which sign-off's DRC leaves out) on
# the top's merged GDS; the partitions draw no TopMetal2. The test runs the check on small layouts that break
# the rule and on some that keep it.
check-tm2-space-rag_top:
	$(KLAYOUT_PYTHON) checks/tm2_space.py --out $(CHECKS)/tm2_space rag_top $(TOP_FINAL).gds

test-tm2-space:
	PYTHON_EXE=$(KLAYOUT_PYTHON) tests/tm2_space/run.sh

# The views check on both levels' hand-off views and on copies whose fast view holds slow delays, which
# must fail (run after make handoff)
test-views:
	tests/views/run.sh rag_node $(NODE)/views
	tests/views/run.sh rag_top $(TOP)/views

# BIST_EN paths against the period, which the macro's Liberty does not time, at the specification's
# uncertainty: slow for the late arrival, fast for the early one
BIST_EN_DIR = $(CHECKS)/bist_en
BIST_EN_ARGS = SETUP_UNCERTAINTY=$(or $(BIST_EN_SETUP_UNCERTAINTY),0.26) HOLD_UNCERTAINTY=0.05 REPORT_CORNER=$(corner)

check-bist-en-rag_node:
	@mkdir -p $(BIST_EN_DIR)
	$(foreach corner,slow fast,$(call layout_script,rag_node,checks/bist_en.tcl,check_bist_en_$(corner),\
	  CHECK_DB=$(CURDIR)/$(NODE_FINAL).odb CHECK_SPEF=$(CURDIR)/$(NODE_FINAL).spef \
	  CHECK_SDC=$(abspath constraints/rag_node.func.sdc) $(BIST_EN_ARGS) \
	  REPORT_OUT=$(abspath $(BIST_EN_DIR))/rag_node_$(corner).txt) &&) true

check-bist-en-rag_top:
	@mkdir -p $(BIST_EN_DIR)
	$(foreach corner,slow fast,$(call layout_script,rag_top,checks/bist_en.tcl,check_bist_en_$(corner),\
	  CHECK_DB=$(CURDIR)/$(TOP_FINAL).odb CHECK_SPEF=$(CURDIR)/$(TOP)/views/rag_top_$(FLAT_CORNER_$(corner)).spef \
	  CHECK_SDC=$(abspath constraints/rag_top.func.sdc) $(BIST_EN_ARGS) \
	  REPORT_OUT=$(abspath $(BIST_EN_DIR))/rag_top_$(corner).txt) &&) true

# The BIST_EN check with a setup uncertainty of a whole period, which must fail
test-bist-en:
	@mkdir -p $(CHECKS)/bist_en/test
	@if $(MAKE) --no-print-directory check-bist-en-rag_node BIST_EN_SETUP_UNCERTAINTY=8.6 \
	  BIST_EN_DIR=$(CHECKS)/bist_en/test > $(CHECKS)/bist_en/test.log 2>&1; then \
	  echo "TEST BIST_EN FAIL: a whole period of uncertainty passed"; exit 1; \
	else grep "^CHECK" $(CHECKS)/bist_en/test.log; echo "TEST BIST_EN PASS: the check fails"; fi

# Top abstract against the pin table of release 1.3 (commit b9c5768)
LEF_REFERENCE := tests/cases/rag_top_pins_b9c5768.txt

check-lef-rag_top:
	checks/lef_compare.py check $(LEF_REFERENCE) $(TOP)/views/rag_top.lef

# The comparison on a copy of the abstract with one link pin moved by a track, which must fail
test-lef-compare:
	@mkdir -p $(CHECKS)/lef
	sed '0,/RECT  0 380.42 0.72 380.62/s//RECT  0 381.26 0.72 381.46/' $(TOP)/views/rag_top.lef > $(CHECKS)/lef/moved.lef
	@if checks/lef_compare.py check $(LEF_REFERENCE) $(CHECKS)/lef/moved.lef > $(CHECKS)/lef/moved.log; then \
	  cat $(CHECKS)/lef/moved.log; echo "TEST LEF COMPARE FAIL: a moved pin passed"; exit 1; \
	else grep "moved\|FAIL" $(CHECKS)/lef/moved.log; echo "TEST LEF COMPARE PASS: a moved pin fails"; fi

# Flat timing across the levels
# The partitions enter with their own netlists and parasitics, and every mode and corner runs in a session of
# its own. A session keeps its full log under $(FLAT)/work; the terminal gets the check's own lines, which
# needs pipefail to keep the session's status.
FLAT := $(CHECKS)/flat
# Each session reads the hand-off SPEF of its corner ($(corner) is slow or fast where it is called).
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C
FLAT_INPUTS = TOP_NETLIST=$(abspath $(TOP_FINAL)).v TOP_SPEF=$(abspath $(TOP))/views/rag_top_$(FLAT_CORNER_$(corner)).spef \
              NODE_NETLIST=$(NODE_VIEWS)/rag_node.v NODE_SPEF=$(NODE_VIEWS)/rag_node_$(FLAT_CORNER_$(corner)).spef \
              CHECKS_DIR=$(abspath $(CHECKS)) WORK_HOME=$(abspath $(FLAT))/work
FLAT_CHATTER := ^read |^generated-by|^\[INFO |STA-1647|STA-1654|^\(.*-exit -no_init

FLAT_TARGETS := check-flat-rag_top check-insertion-rag_top check-stagger-rag_top check-channels-rag_top \
                check-group-hold-rag_top
$(FLAT_TARGETS): SHELL := /bin/bash
$(FLAT_TARGETS): .SHELLFLAGS := -o pipefail -c

# A session takes well under a minute, so one that runs for ten is stopped and fails.
FLAT_TIMEOUT := 600

# $(1) script, $(2) log name, $(3) more variables
define flat_session
	timeout $(FLAT_TIMEOUT) $(call layout_script,rag_top,checks/flat/$(1),$(2),$(FLAT_INPUTS) $(3)) \
	  | grep -v -E '$(FLAT_CHATTER)' || { echo "$(2) failed"; status=1; };
endef

check-flat-rag_top:
	status=0; $(foreach corner,slow fast,$(foreach mode,func shift capture,$(call flat_session,flat_timing.tcl,flat_$(mode)_$(corner),\
	  CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_SDC=$(abspath constraints/rag_top.$(mode).sdc)))) exit $$status

check-insertion-rag_top:
	status=0; $(foreach corner,slow,$(call flat_session,clock_core.tcl,core_clock,\
	  CHECK_CORNER=$(corner) CHECK_SDC=$(abspath constraints/rag_top.func.sdc))) exit $$status

check-stagger-rag_top:
	status=0; $(foreach corner,slow fast,$(call flat_session,stagger.tcl,stagger_$(corner),\
	  CHECK_CORNER=$(corner) CHECK_SDC=$(abspath constraints/rag_top.shift.sdc))) exit $$status

# Worst hold path between each ordered pair of scan groups in both test modes
.PHONY: check-group-hold-rag_top
check-group-hold-rag_top:
	status=0; $(foreach corner,slow fast,$(foreach mode,shift capture,$(call flat_session,group_hold.tcl,group_hold_$(mode)_$(corner),\
	  CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_SDC=$(abspath constraints/rag_top.$(mode).sdc)))) exit $$status

# Partition stack, from the final database
check-channels-rag_top:
	status=0; $(foreach corner,slow,$(call flat_session,channels.tcl,channels,\
	  CHECK_DB=$(abspath $(TOP_FINAL)).odb)) exit $$status

# Chain definitions for the pattern tool
# Each level's chains are traced through its routed database and read back against its final netlist and the
# stitching step's chain file. The file reaches the views folder only after the read-back passes.
CHAINS_WORK = WORK_HOME=$(abspath $(CHECKS))/chains/work
CHAINS_READ_BACK := checks/chains/read_back.py --liberty $(KIT_SLOW_LIB)
NODE_CHAINS := $(NODE)/views/rag_node.chains
TOP_CHAINS := $(TOP)/views/rag_top.chains

.PHONY: chains-rag_node chains-rag_top
chains-rag_node:
	@mkdir -p $(NODE)/views
	$(call layout_script,rag_node,checks/chains/write_chains.tcl,chains,$(CHAINS_WORK) \
	  CHAINS_DB=$(abspath $(NODE_FINAL)).odb CHAINS_SDC=$(abspath constraints/rag_node.shift.sdc) \
	  CHAINS_OUT=$(abspath $(NODE_CHAINS)).new)
	$(CHAINS_READ_BACK) rag_node $(NODE_CHAINS).new $(NODE_FINAL).v $(NODE)/chains.txt
	mv $(NODE_CHAINS).new $(NODE_CHAINS)

chains-rag_top: chains-rag_node
	@mkdir -p $(TOP)/views
	$(call layout_script,rag_top,checks/chains/write_chains.tcl,chains,$(CHAINS_WORK) \
	  CHAINS_DB=$(abspath $(TOP_FINAL)).odb CHAINS_SDC=$(abspath constraints/rag_top.shift.sdc) \
	  CHAINS_OUT=$(abspath $(TOP_CHAINS)).new NODE_CHAINS=$(abspath $(NODE_CHAINS)))
	$(CHAINS_READ_BACK) --liberty $(NODE_VIEWS)/rag_node_slow_1p08V_125C.lib rag_top $(TOP_CHAINS).new $(TOP_FINAL).v \
	  $(TOP)/chains.txt --node-netlist $(NODE_FINAL).v --node-chains $(NODE_CHAINS) --node-stitched $(NODE)/chains.txt
	mv $(TOP_CHAINS).new $(TOP_CHAINS)

# The read-back on two broken copies of the partition's chain file, which must both fail
.PHONY: chains-bad-input
chains-bad-input:
	checks/chains/bad_input.sh $(NODE_CHAINS) $(NODE_FINAL).v $(NODE)/chains.txt $(KIT_SLOW_LIB)

# Layer density of the merged GDS with the kit's density deck, for the hand-off notes. The block carries no
# fill, so the deck's minimum density rules fail by design and the target only records the figures; it is
# not part of the checks above.
KIT_DRC_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
.PHONY: density-rag_top
density-rag_top:
	rm -rf $(CHECKS)/density && mkdir -p $(CHECKS)/density
	-cd $(CHECKS)/density && $(PYTHON_EXE) $(KIT_DRC_DIR)/run_drc.py --path=$(abspath $(TOP))/views/rag_top.gds \
	  --topcell=rag_top --density_only --density_thr=2 --run_dir=$(abspath $(CHECKS))/density/run > density.log 2>&1
	grep -E 'Total Area|Density %' $(CHECKS)/density/density.log | sed 's/.*) : //' > $(CHECKS)/density/density.txt
	test $$(grep -c 'Density %' $(CHECKS)/density/density.txt) -eq 10
	cat $(CHECKS)/density/density.txt

# Power by group and unit of a level, from a sign-off run whose power check ran (an analysis, not a check)
POWER_RUN_rag_node ?= $(BUILD)/signoff/rag_node
POWER_RUN_rag_top ?= $(BUILD)/signoff/rag_top
power-breakdown-%:
	@mkdir -p $(BUILD)/power
	LEVEL=$* POWER_RUN=$(abspath $(POWER_RUN_$*)) OUT=$(abspath $(BUILD)/power/$*.tsv) \
	  LIBS="$(KIT_SLOW_LIB) $$(ls $(POWER_RUN_$*)/power/macro*.lib | tr '\n' ' ')" \
	  openroad -no_splash -no_init -exit checks/power/breakdown.tcl > $(BUILD)/power/$*.log 2>&1 \
	  || { tail -3 $(BUILD)/power/$*.log; exit 1; }
	tail -1 $(BUILD)/power/$*.log
	python3 checks/power/breakdown.py $(BUILD)/power/$*.tsv

# Gate-level simulation with delays
# The SDF of each level is written from its sign-off database and parasitics, so the level's sign-off run
# comes first. The partition runs at slow and fast, the top with its four partitions at fast.
GLS := $(CHECKS)/gls
GLS_RUN_rag_node ?= $(BUILD)/signoff/rag_node
GLS_RUN_rag_top ?= $(BUILD)/signoff/rag_top
GLS_CHAINS_rag_node ?= $(NODE)/chains.txt
GLS_CHAINS_rag_top ?= $(TOP)/chains.txt
GLS_NODE_VIEWS ?= $(NODE_VIEWS)
GLS_NODE_LIB ?= $(GLS_NODE_VIEWS)/rag_node_fast_1p32V_m40C.lib
GLS_CORNER_slow := slow_1p08V_125C
GLS_CORNER_fast := fast_1p32V_m40C
GLS_LIBS_slow = $(SLOW_LIB_FILES)
GLS_LIBS_fast = $(FAST_LIB_FILES)
GLS_SDF = $(GLS)/sdf/$(1)_$(2).sdf

# Threads of the timer, and of the partition's simulations
GLS_THREADS ?= 4

# $(1) level, $(2) corner (slow or fast), $(3) more Liberty files
define gls_sdf
	@mkdir -p $(GLS)/sdf
	GLS_LIBS="$(GLS_LIBS_$(2)) $(3)" GLS_ODB=$(abspath $(GLS_RUN_$(1)))/layout/final.odb \
	  GLS_SPEF=$(abspath $(GLS_RUN_$(1)))/parasitics/$(GLS_CORNER_$(2)).spef \
	  GLS_SDC=$(abspath constraints/$(1).shift.sdc) GLS_SDF=$(abspath $(call GLS_SDF,$(1),$(2))) \
	  openroad -no_splash -no_init -threads $(GLS_THREADS) -exit checks/gls/write_sdf.tcl > $(GLS)/sdf/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(GLS)/sdf/$(1)_$(2).log; exit 1; }
	@grep '^WRITE SDF' $(GLS)/sdf/$(1)_$(2).log
endef

# $(1) mode (func or shift), $(2) corner (slow or fast): the top with its four partitions in one timing
# session, each level with its sign-off netlist and parasitics. The partitions' port nets are joined into the
# top's nets first, because the timer takes a net's parasitics from its highest level, and a partition's output
# driver would otherwise see only the top's wire. The SDF writer gives no delay to an arc that the mode's
# constraints disable (the clock muxes' functional input in shift mode, for one), so each mode has its own.
define gls_sdf_flat
	@mkdir -p $(GLS)/sdf
	checks/gls/stitch_spef.py --instances u_node0,u_node1,u_node2,u_node3 \
	  --top $(GLS_RUN_rag_top)/parasitics/$(GLS_CORNER_$(2)).spef --node $(GLS_RUN_rag_node)/parasitics/$(GLS_CORNER_$(2)).spef \
	  --out $(GLS)/sdf/flat_$(1)_$(2).spef
	GLS_FLAT=1 GLS_LIBS="$(GLS_LIBS_$(2))" GLS_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(ADDITIONAL_LEFS)" \
	  GLS_TOP_NETLIST=$(GLS_RUN_rag_top)/layout/final.v GLS_NODE_NETLIST=$(GLS_RUN_rag_node)/layout/final.v \
	  GLS_SPEF=$(GLS)/sdf/flat_$(1)_$(2).spef GLS_SDC=constraints/rag_top.$(1).sdc GLS_SDF=$(call GLS_SDF,flat_$(1),$(2)) \
	  openroad -no_splash -no_init -threads $(GLS_THREADS) -exit checks/gls/write_sdf.tcl > $(GLS)/sdf/flat_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(GLS)/sdf/flat_$(1)_$(2).log; exit 1; }
	@grep '^WRITE SDF' $(GLS)/sdf/flat_$(1)_$(2).log
	rm -f $(GLS)/sdf/flat_$(1)_$(2).spef
endef

# The same in functional mode, whose constraints leave the functional clock paths of the scan muxes
# timed. $(4) names the inputs whose reference latency is written beside the SDF.
GLS_FUNC_SDF = $(GLS)/sdf/$(1)_func_$(2).sdf

define gls_func_sdf
	@mkdir -p $(GLS)/sdf
	GLS_LIBS="$(GLS_LIBS_$(2)) $(3)" GLS_ODB=$(abspath $(GLS_RUN_$(1)))/layout/final.odb \
	  GLS_SPEF=$(abspath $(GLS_RUN_$(1)))/parasitics/$(GLS_CORNER_$(2)).spef \
	  GLS_SDC=$(abspath constraints/$(1).func.sdc) GLS_INPUT_PORTS="$(4)" \
	  GLS_SDF=$(abspath $(call GLS_FUNC_SDF,$(1),$(2))) \
	  openroad -no_splash -no_init -threads $(GLS_THREADS) -exit checks/gls/write_sdf.tcl > $(GLS)/sdf/$(1)_func_$(2).log 2>&1 \
	  || { tail -5 $(GLS)/sdf/$(1)_func_$(2).log; exit 1; }
	@grep '^WRITE SDF' $(GLS)/sdf/$(1)_func_$(2).log
endef

.PHONY: gls gls-sdf-rag_node gls-sdf-flat $(GLS_FLAT_SDFS) gls-boundary gls-rag_node gls-rag_top \
        gls-sdf-func gls-top-func test-gls-top-func-sync test-gls-bad-sdf test-gls-bad-capture-sdf test-gls-flat-unjoined \
        test-gls-late-read
gls: gls-rag_node gls-rag_top gls-top-func gls-boundary

gls-sdf-rag_node:
	$(call gls_sdf,rag_node,slow)
	$(call gls_sdf,rag_node,fast)

GLS_FLAT_SDFS := gls-sdf-flat-func-slow gls-sdf-flat-func-fast gls-sdf-flat-shift-fast
gls-sdf-flat: $(GLS_FLAT_SDFS)
$(GLS_FLAT_SDFS): gls-sdf-flat-%:
	$(call gls_sdf_flat,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# How far the partition's own SDF is from the flat one at its ports
gls-boundary: gls-sdf-rag_node gls-sdf-flat-func-slow gls-sdf-flat-func-fast
	for corner in slow fast; do \
	  checks/gls/boundary.py $$corner $(GLS_RUN_rag_node)/layout/final.v $(GLS)/sdf/rag_node_$$corner.sdf \
	    $(GLS)/sdf/flat_func_$$corner.sdf || exit 1; \
	done | tee $(GLS)/boundary.txt

# The flat SDF must fail without the partitions' nets, as when the joined SPEF lacks them
test-gls-flat-unjoined:
	@mkdir -p $(GLS)/unjoined
	GLS_FLAT=1 GLS_LIBS="$(GLS_LIBS_fast)" GLS_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(ADDITIONAL_LEFS)" \
	  GLS_TOP_NETLIST=$(GLS_RUN_rag_top)/layout/final.v GLS_NODE_NETLIST=$(GLS_RUN_rag_node)/layout/final.v \
	  GLS_SPEF=$(GLS_RUN_rag_top)/parasitics/$(GLS_CORNER_fast).spef GLS_SDC=constraints/rag_top.func.sdc \
	  GLS_SDF=$(GLS)/unjoined/flat_fast.sdf \
	  openroad -no_splash -no_init -threads $(GLS_THREADS) -exit checks/gls/write_sdf.tcl > $(GLS)/unjoined/flat_fast.log 2>&1; \
	  grep '^WRITE SDF' $(GLS)/unjoined/flat_fast.log; \
	  if grep -q '^WRITE SDF FAIL: [0-9]* drivers without parasitics' $(GLS)/unjoined/flat_fast.log; then \
	    echo "GLS FLAT UNJOINED PASS: the flat SDF is refused without the partitions' parasitics"; \
	  else echo "GLS FLAT UNJOINED FAIL: the flat SDF is written without the partitions' parasitics"; exit 1; fi

gls-rag_node: gls-sdf-rag_node
	GLS_OUT=$(GLS)/rag_node SIM_THREADS=$(GLS_THREADS) checks/gls/run.sh rag_node $(GLS_RUN_rag_node)/layout/final.v $(GLS_CHAINS_rag_node) \
	  slow=$(call GLS_SDF,rag_node,slow) fast=$(call GLS_SDF,rag_node,fast)

# The top's SDF by scope: its own at the top and the partition's in each partition instance
GLS_TOP_SCOPES ?= gls_top.dut=$(call GLS_SDF,flat_shift,fast)
GLS_TOP_REFERENCES = $(call GLS_SDF,rag_top,fast).inputs

gls-rag_top: gls-sdf-flat-shift-fast
	$(call gls_sdf,rag_top,fast,$(GLS_NODE_LIB))
	GLS_OUT=$(GLS)/rag_top GLS_SCAN_IN_REFERENCES=$(GLS_TOP_REFERENCES) checks/gls/run.sh rag_top \
	  $(GLS_RUN_rag_top)/layout/final.v $(GLS_CHAINS_rag_top) \
	  $(GLS_RUN_rag_node)/layout/final.v $(GLS_CHAINS_rag_node) fast $(GLS_TOP_SCOPES)

# Functional run of the top with its four partitions at both corners, side by side. Each corner takes
# the SCOPE=SDF pairs of GLS_FUNC_SCOPES, so the arrangement of the SDF files can change here alone.
GLS_FUNC_CORNERS ?= slow fast
GLS_FUNC_SCOPES = gls_top_func.dut=$(call GLS_SDF,flat_func,$(1))

# The top's own sessions give the reference latencies of the inputs
gls-sdf-func:
	$(call gls_func_sdf,rag_top,slow,$(GLS_NODE_VIEWS)/rag_node_slow_1p08V_125C.lib,node0_valid ahb_hsel)
	$(call gls_func_sdf,rag_top,fast,$(GLS_NODE_VIEWS)/rag_node_fast_1p32V_m40C.lib,node0_valid ahb_hsel)

GLS_FUNC_OUT ?= $(GLS)/rag_top_func

gls-top-func: gls-sdf-func gls-sdf-flat-func-slow gls-sdf-flat-func-fast
	GLS_OUT=$(GLS_FUNC_OUT) checks/gls/run_top_func.sh $(GLS_RUN_rag_top)/layout/final.v \
	  $(GLS_RUN_rag_node)/layout/final.v $(foreach corner,$(GLS_FUNC_CORNERS),--corner $(corner) \
	  $(call GLS_FUNC_SDF,rag_top,$(corner)).inputs $(call GLS_FUNC_SCOPES,$(corner)))

# The functional run at fast with the first stages' timing checks kept. It passes only when that run
# fails and every violation lies on a listed first stage (run after make gls-top-func).
test-gls-top-func-sync:
	GLS_KEEP_SYNC_CHECKS=1 $(MAKE) --no-print-directory gls-top-func GLS_FUNC_CORNERS=fast \
	  GLS_FUNC_OUT=$(GLS)/rag_top_func_sync > $(GLS)/rag_top_func_sync.txt 2>&1; \
	  status=$$?; grep -E '^GLS rag_top FUNC|violations|^  ' $(GLS)/rag_top_func_sync.txt; \
	  others=$$(awk 'NR == FNR { if ($$0 !~ /^#/) { name = $$1; gsub("/", ".", name); listed["gls_top_func.dut." name] = 1 }; next } \
	    { name = $$2; gsub(/\\/, "", name) } !(name in listed) { print name }' \
	    $(GLS)/rag_top_func_sync/sync_stages.txt $(GLS)/rag_top_func_sync/fast.violations | sort -u); \
	  if [ $$status -ne 0 ] && [ -s $(GLS)/rag_top_func_sync/fast.violations ] && [ -z "$$others" ]; then \
	    echo "GLS SYNC CHECKS PASS: the run fails on $$(wc -l < $(GLS)/rag_top_func_sync/fast.violations) violations, all on first stages"; \
	  else echo "GLS SYNC CHECKS FAIL: status $$status, violations off the list: $${others:-none}"; exit 1; fi

# The top's run on a copy of its fast SDF in which the delay cells on the scan input crossing of chain
# GLS_BAD_CHAIN have no delay. It passes only when the run fails (run after make gls-rag_top). Without
# only the largest of them (0.364 ns of 0.865 on chain 7) the run still passed, so all are taken out;
# GLS_BAD_CELLS=largest repeats that case.
GLS_BAD_CHAIN ?= 7
GLS_BAD_CELLS ?= all
test-gls-bad-sdf:
	@mkdir -p $(GLS)/bad_sdf
	checks/gls/bad_sdf.py --chain $(GLS_BAD_CHAIN) $(if $(filter all,$(GLS_BAD_CELLS)),--all) \
	  $(GLS_RUN_rag_top)/layout/final.v $(call GLS_SDF,flat_shift,fast) $(GLS)/bad_sdf/flat_shift_fast.sdf
	GLS_OUT=$(GLS)/bad_sdf GLS_SCAN_IN_REFERENCES=$(GLS_TOP_REFERENCES) checks/gls/run.sh rag_top \
	  $(GLS_RUN_rag_top)/layout/final.v $(GLS_CHAINS_rag_top) $(GLS_RUN_rag_node)/layout/final.v $(GLS_CHAINS_rag_node) \
	  fast gls_top.dut=$(GLS)/bad_sdf/flat_shift_fast.sdf > $(GLS)/bad_sdf/run.txt; \
	  status=$$?; grep -E 'GLS rag_top|violations|^  |chain $(GLS_BAD_CHAIN):' $(GLS)/bad_sdf/run.txt; \
	  if [ $$status -ne 0 ] && grep -q '^GLS rag_top FAIL: fast FAIL' $(GLS)/bad_sdf/run.txt; then \
	    echo "GLS BAD SDF PASS: the run fails without the delay cells"; \
	  else echo "GLS BAD SDF FAIL: the run does not fail without the delay cells"; exit 1; fi

# The top's run with the delay cells of one link input path set to zero, in a copy of the top's fast SDF
# and in a copy of the partition's that only the path's partition takes. The default is the path with the
# least hold slack in the flat capture timing at fast. It passes only when the capture fails (run after
# make gls-rag_top). GLS_BAD_PATH_CELLS=largest takes out only the largest delay cell, all every cell.
GLS_BAD_PORT ?= node1_data[27]
GLS_BAD_FLOP ?= u_node1/link_data[27]$$_DFF_PN0_
GLS_BAD_PATH_CELLS ?= delay
GLS_BAD_CAPTURE := $(GLS)/bad_capture_sdf
test-gls-bad-capture-sdf:
	@mkdir -p $(GLS_BAD_CAPTURE)
	checks/gls/bad_capture_sdf.py --port '$(GLS_BAD_PORT)' --flop '$(GLS_BAD_FLOP)' --cells $(GLS_BAD_PATH_CELLS) \
	  $(GLS_RUN_rag_top)/layout/final.v $(GLS_RUN_rag_node)/layout/final.v \
	  $(call GLS_SDF,flat_shift,fast) $(GLS_BAD_CAPTURE)/flat_shift_fast.sdf
	GLS_OUT=$(GLS_BAD_CAPTURE) GLS_CAPTURE_PATH='$(GLS_BAD_FLOP)' GLS_SCAN_IN_REFERENCES=$(GLS_TOP_REFERENCES) \
	  checks/gls/run.sh rag_top $(GLS_RUN_rag_top)/layout/final.v $(GLS_CHAINS_rag_top) \
	  $(GLS_RUN_rag_node)/layout/final.v $(GLS_CHAINS_rag_node) fast gls_top.dut=$(GLS_BAD_CAPTURE)/flat_shift_fast.sdf \
	  > $(GLS_BAD_CAPTURE)/run.txt; \
	  status=$$?; grep -E 'GLS rag_top|violations|^  |: path ' $(GLS_BAD_CAPTURE)/run.txt; \
	  if [ $$status -ne 0 ] && grep -q '^GLS rag_top FAIL: fast FAIL (.*\(capture differs\|timing check violations\)' \
	       $(GLS_BAD_CAPTURE)/run.txt; then \
	    echo "GLS BAD CAPTURE SDF PASS: the capture fails without the path's delay cells"; \
	  else echo "GLS BAD CAPTURE SDF FAIL: the capture does not fail without the path's delay cells"; exit 1; fi

# The partition's run on a copy of its slow SDF in which bank 1's read data comes GLS_LATE_READ_NS later.
# In the run at slow the byte compare of B_DOUT[21] settles about 1.1 ns ahead of its register's setup
# limit (1 ns later still passed), so 1.5 ns puts the data past the register's edge. It passes only when
# the self-test fails (run after make gls-rag_node).
GLS_LATE_READ_NS ?= 1.5
GLS_LATE_READ := $(GLS)/late_read
test-gls-late-read:
	@mkdir -p $(GLS_LATE_READ)
	checks/gls/late_read_sdf.py --add-ns $(GLS_LATE_READ_NS) $(call GLS_SDF,rag_node,slow) $(GLS_LATE_READ)/rag_node_slow.sdf
	cp $(call GLS_SDF,rag_node,slow).inputs $(GLS_LATE_READ)/rag_node_slow.sdf.inputs
	GLS_OUT=$(GLS_LATE_READ) SIM_THREADS=$(GLS_THREADS) checks/gls/run.sh rag_node $(GLS_RUN_rag_node)/layout/final.v \
	  $(GLS_CHAINS_rag_node) slow=$(GLS_LATE_READ)/rag_node_slow.sdf > $(GLS_LATE_READ)/run.txt; \
	  status=$$?; grep -E '^GLS rag_node|violations|^  |^slow: self-test [0-9]+: [a-z]' $(GLS_LATE_READ)/run.txt; \
	  if [ $$status -ne 0 ] && grep -q '^GLS rag_node FAIL: slow FAIL (.*self-test' $(GLS_LATE_READ)/run.txt; then \
	    echo "GLS LATE READ PASS: the self-test fails with bank 1's read data $(GLS_LATE_READ_NS) ns late"; \
	  else echo "GLS LATE READ FAIL: the self-test does not fail with bank 1's read data $(GLS_LATE_READ_NS) ns late"; exit 1; fi

# Register port resets of 4 to 40 ns with a configuration write and a status read crossing. The RTL run
# is part of CI. The netlist runs take the sign-off netlists of make gls, and the runs with delays also
# the flat functional SDF of each corner.
SHORT_RESET := $(BUILD)/short_reset
SHORT_RESET_CORNERS ?= fast slow
SHORT_RESET_SDF = dut=$(call GLS_SDF,flat_func,$(1))

.PHONY: short-reset short-reset-netlist short-reset-gls test-short-reset-bad
short-reset:
	SHORT_RESET_OUT=$(SHORT_RESET)/rtl tests/short_reset/run.sh rtl

short-reset-netlist:
	SHORT_RESET_OUT=$(SHORT_RESET)/netlist tests/short_reset/run.sh netlist $(GLS_RUN_rag_top)/layout/final.v \
	  $(GLS_RUN_rag_node)/layout/final.v

# Every corner runs even after a failure
short-reset-gls: $(foreach corner,$(SHORT_RESET_CORNERS),gls-sdf-flat-func-$(corner))
	@status=0; $(foreach corner,$(SHORT_RESET_CORNERS),SHORT_RESET_OUT=$(SHORT_RESET)/$(corner) \
	  tests/short_reset/run.sh sdf $(GLS_RUN_rag_top)/layout/final.v $(GLS_RUN_rag_node)/layout/final.v $(corner) \
	  $(call SHORT_RESET_SDF,$(corner)) || status=1;) exit $$status

# The boundary set on the RTL with every case asked to end as after a long reset. It passes only when the
# run fails on the stale reads of the 4 ns pulses.
test-short-reset-bad:
	@mkdir -p $(SHORT_RESET)
	SHORT_RESET_OUT=$(SHORT_RESET)/bad SHORT_RESET_SETS=boundary SHORT_RESET_ARGS=+clean_from_ns=4 \
	  tests/short_reset/run.sh rtl > $(SHORT_RESET)/bad.txt; \
	  status=$$?; grep -E '^SHORT RESET|^  length [0-9.]* phase' $(SHORT_RESET)/bad.txt; \
	  if [ $$status -ne 0 ] && grep -q '^SHORT RESET rtl FAIL: boundary .*fail their stated outcome' $(SHORT_RESET)/bad.txt \
	    && grep -q '^  length 4.0 phase .*: stale-read$$' $(SHORT_RESET)/bad.txt; then \
	    echo "SHORT RESET BAD PASS: the run fails when a 4 ns pulse must end as a long reset"; \
	  else echo "SHORT RESET BAD FAIL: the run does not fail on the stale reads"; exit 1; fi

# SRAM pin rules (tb/rag_sram_monitor.sv): the monitor seen to fail on each rule in scratch copies, and the
# same-edge reads of sign-off's bench runs of the partition, repeated with the corruption on and off with
# every output compared, and counted by macro and run.
.PHONY: sram-rules test-sram-rules sram-trace sram-counts
SRAM_RULES := $(CHECKS)/sram_rules
SRAM_BENCHES := rag_node

sram-rules: test-sram-rules sram-trace sram-counts

test-sram-rules:
	SRAM_RULES_OUT=$(SRAM_RULES)/cases tests/sram_rules/run.sh

sram-trace:
	for level in $(SRAM_BENCHES); do \
	  echo "== $$level"; \
	  tests/sram_rules/trace.sh $(BUILD)/signoff/$$level/bench $(SRAM_RULES)/trace_$$level || exit 1; \
	done

sram-counts:
	for level in $(SRAM_BENCHES); do \
	  echo "== $$level"; \
	  python3 tests/sram_rules/counts.py $(BUILD)/signoff/$$level/bench || exit 1; \
	done
