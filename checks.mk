# Project checks on the final layouts

CHECKS := $(BUILD)/checks
NODE_FINAL := $(NODE_RESULTS)/6_final
TOP_FINAL := $(TOP_RESULTS)/6_final

.PHONY: checks check-flush-rag_node check-flush-rag_top check-hold-rag_node check-hold-rag_top \
        check-idle-rag_node check-idle-rag_top check-shift-rag_node check-shift-rag_top
checks: check-flush-rag_node check-flush-rag_top check-hold-rag_node check-hold-rag_top \
        check-idle-rag_node check-idle-rag_top check-shift-rag_node check-shift-rag_top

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
	checks/power/activity.sh rag_node $(NODE_FINAL).v
	$(call layout_script,rag_node,checks/power/idle_power.tcl,check_idle_power,CHECKS_DIR=$(CURDIR)/$(CHECKS) \
	  CHECK_DB=$(CURDIR)/$(NODE_FINAL).odb CHECK_SPEF=$(CURDIR)/$(NODE_FINAL).spef CHECK_SDC=$(abspath $(SDC_rag_node)))

check-idle-rag_top: check-idle-rag_node
	checks/power/activity.sh rag_top $(TOP_FINAL).v $(NODE_FINAL).v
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
