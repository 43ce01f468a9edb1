# Continuous integration

CI_OUT := $(BUILD)/ci
CI_CORES ?= 4
SIGNOFF ?= signoff

CI_STEPS := ci-vectors ci-slot-proof ci-short-reset ci-sram-rules ci-before-mend ci-node-function ci-top-function ci-place \
            ci-equivalence ci-node-early ci-top-early

.PHONY: ci slot-proof test-before-mend $(CI_STEPS)

test-before-mend:
	BEFORE_MEND_OUT=$(BUILD)/before_mend tests/before_mend/run.sh

# Every step runs even after a failure, and the last line counts them. The two function steps, which take
# most of the time in their mutant runs, run side by side on CI_CORES each; their logs are shown in order.
CI_SIDE_BY_SIDE := ci-node-function ci-top-function

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	count() { if [ "$$1" -eq 0 ]; then passed=$$((passed + 1)); \
	          else failed=$$((failed + 1)); echo "== $$2 failed"; fi; }; \
	for step in $(CI_STEPS); do \
	  case " $(CI_SIDE_BY_SIDE) " in \
	    *" $$step "*) \
	      [ "$$step" = "$(firstword $(CI_SIDE_BY_SIDE))" ] || continue; \
	      pids=""; \
	      for pair in $(CI_SIDE_BY_SIDE); do \
	        $(MAKE) --no-print-directory $$pair > $(CI_OUT)/$$pair.log 2>&1 & pids="$$pids $$!"; \
	      done; \
	      set -- $$pids; \
	      for pair in $(CI_SIDE_BY_SIDE); do \
	        status=0; wait $$1 || status=$$?; shift; \
	        echo "== $$pair"; cat $(CI_OUT)/$$pair.log; count $$status $$pair; \
	      done ;; \
	    *) \
	      echo "== $$step"; status=0; $(MAKE) --no-print-directory $$step || status=$$?; \
	      count $$status $$step ;; \
	  esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Vectors made again from the model and compared with the committed ones
ci-vectors:
	rm -rf $(CI_OUT)/cases
	mkdir -p $(CI_OUT)
	python3 tests/gen_cases.py --out $(CI_OUT)/cases > $(CI_OUT)/cases.log
	tests/compare_cases.sh $(CI_OUT)/cases tests/cases

# Lock slot of the partition's loop, proved for every slot and frame difference
slot-proof:
	SLOT_PROOF_OUT=$(BUILD)/slot_proof tests/slot_reduction/run.sh

ci-slot-proof: slot-proof

# Register port resets of 4 to 40 ns on the RTL (about 30 s)
ci-short-reset:
	SHORT_RESET_OUT=$(CI_OUT)/short_reset tests/short_reset/run.sh rtl

# The SRAM pin rule monitor seen to fail on each rule, on scratch copies (about half a minute)
ci-sram-rules:
	SRAM_RULES_OUT=$(CI_OUT)/sram_rules tests/sram_rules/run.sh

# Directed tests of the window, loop, hub time load back, core reset view, short core resets, the status
# answer at a core reset, the reader after a relock and the overflow test at a relock, each seen to fail on a
# copy with its mend taken out or its fault put in (about a minute)
ci-before-mend: test-before-mend

# Testbench, coverage and mutants of both levels
ci-node-function:
	$(SIGNOFF) run signoff/rag_node.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rag_node.function

ci-top-function:
	$(SIGNOFF) run signoff/rag_top.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rag_top.function

# Partition through global placement, and its netlist against the RTL
ci-equivalence: rag_node-equivalence

# Early sign-off of every level
# The partition is judged on its globally placed layout, and the top, which
# CI does not place, on its synthesized netlist.
$(NODE)/3_3_place_gp.def: $(NODE_RESULTS)/3_3_place_gp.odb flow/common/write_def.tcl
	$(call layout_script,rag_node,flow/common/write_def.tcl,write_def_gp,ODB_IN=$(CURDIR)/$< DEF_OUT=$(CURDIR)/$@)

ci-node-early: $(NODE)/3_3_place_gp.def
	$(SIGNOFF) run signoff/rag_node.toml -j $(CI_CORES) --early $< --out $(CI_OUT)/rag_node.early

ci-top-early: rag_top-synth
	$(SIGNOFF) run signoff/rag_top.toml -j $(CI_CORES) --early $(BUILD)/rag_top/synth/rag_top.v --out $(CI_OUT)/rag_top.early
