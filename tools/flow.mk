# Command lines of the tools, for the Makefile

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck

# $(1) level
define synthesize
	@mkdir -p $(BUILD)/$(1)/synth
	DESIGN_NAME=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_KEEP_NETS="$(SYNTH_KEEP_NETS_$(1))" RTL_FILES="$(RTL_$(1))" SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	TECH_LEF=$(KIT_TECH_LEF) SC_LEF=$(KIT_CELL_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	SLOW_STDCELL_LIB=$(KIT_SLOW_LIB) SLOW_MACRO_LIBS="$(ADDITIONAL_SLOW_LIBS)" \
	DONT_USE_CELLS="$(KIT_DONT_USE)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(GATESYN) --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -E "^Note: \[FLOW-040\]|^worst slack" $(BUILD)/$(1)/synth/synth.log
endef

# The stock flow with laypnr in place of openroad. It is only given single stages (do-*), so it never decides
# by file dates; the Makefile does that by content.
# $(1) level
define stock_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) FLOW_ROOT=$(FLOW_ROOT) \
	  LEVEL_BUILD=$(CURDIR)/$(BUILD)/$(1) LEVEL_SDC=$(CURDIR)/$(BUILD)/$(1)/flow.sdc RTL_FILES="$(abspath $(RTL_$(1)))"
endef

# $(1) level, $(2) stages of the stock flow
define flow_stages
	$(call stock_flow,$(1)) $(2)
endef

# $(1) level, $(2) script, $(3) log name, $(4) more variables
define layout_script
	$(call stock_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) $(4)
endef

# $(1) level, $(2) netlist without scan outputs, $(3) clocks, $(4) scan output port, $(5) scan enable port.
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with the inputs one below.
# The partition reads its 21 slot records and 168 block marks with 5- and 8-bit indices, and a read beyond them
# is x in the language. Synthesis fills those reads as it likes, and with the golden's x taken as free values
# the proof of revision 1.1 ended inconclusive. The slot and block registers never hold such an index (the RTL's
# assertions slot_in_range and read_blocks_in_range), so the golden's x are taken as don't care.
define equivalence
	rm -rf $(BUILD)/$(1)/equivalence && mkdir -p $(BUILD)/$(1)/equivalence/in
	cd $(BUILD)/$(1)/equivalence && $(GATESYN) ref --top $(1) --lib $(KIT_SLOW_LIB) \
	  $(foreach lib,$(ADDITIONAL_SLOW_LIBS),--lib $(lib)) --remove-port $(4) --findings in/findings.txt \
	  -o in/reference.v $(abspath $(RTL_$(1))) > reference.log 2>&1 || { tail -20 reference.log; exit 1; }
	cp $(2) $(BUILD)/$(1)/equivalence/in/netlist.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equivalence/in/stages
	cp $(KIT_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS) $(BUILD)/$(1)/equivalence/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(for lib in $(notdir $(KIT_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)); do printf "'in/%s', " $$lib; done | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(echo $(3) | sed 's/ /, /g')]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(5): 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; } > $(BUILD)/$(1)/equivalence/job.yaml
	cd $$(realpath $(BUILD)/$(1)/equivalence) && $(EQCHECK) --config job.yaml > equivalence.log 2>&1; status=$$?; \
	  tail -5 equivalence.log; [ $$status -eq 0 ] || { echo "equivalence check ended with $$status"; exit 1; }
endef

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and OpenROAD has no such option.
export CTS_MORE_ARGS = -max_skew $(CTS_SKEW_TARGET)

# laypnr's repair resizes cells on paths that meet too, unless -few_cells holds it to the failing ones. A
# routed repair should touch as little as it can.
export ECO_REPAIR_ARGS = -few_cells
