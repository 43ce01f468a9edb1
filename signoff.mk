# Sign-off of every level, from the RTL to GDS, then the project's own checks

SIGNOFF_CORES ?= 8
SIGNOFF_CONFIGS := signoff/rag_node.toml signoff/rag_top.toml

.PHONY: signoff signoff-run handoff

# Hand-off views of both levels, then a check of the files. The partition comes first in a make of its own,
# because the top's flow reads its views by absolute path and has no rule for them.
handoff:
	$(MAKE) --no-print-directory rag_node-views
	$(MAKE) --no-print-directory rag_top-views
	checks/views.sh rag_node $(NODE)/views
	checks/views.sh rag_top $(TOP)/views
	$(MAKE) --no-print-directory chains-rag_top

# Every level and every check runs even after a failure, and the last line counts them. Only SIGNOFF PASS
# counts as passed: a level with open items is counted apart and fails the target too. The top reads the
# partition's run, so it comes second.
SIGNOFF_LOG = $(BUILD)/signoff-$(patsubst signoff/%.toml,%,$(1)).log
signoff_config = $(SIGNOFF) run $(1) -j $(2) > $(call SIGNOFF_LOG,$(1)) 2>&1
# The gate-level steps run three SDF writers or simulations of four threads side by side
GLS_JOBS ?= 3

signoff: rag_node rag_top
	-$(call signoff_config,signoff/rag_node.toml,$(SIGNOFF_CORES))
	-$(call signoff_config,signoff/rag_top.toml,$(SIGNOFF_CORES))
	@passed=0; open=0; failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  log=$(BUILD)/signoff-$$(echo $$config | sed 's|signoff/||; s|\.toml$$||').log; \
	  echo "== signoff $$config"; \
	  grep -E '^(FAIL|OPEN|ERROR) |^ +(fail|error) ' $$log | cut -c1-300; \
	  verdict=$$(tail -n 1 $$log | cut -d ' ' -f 2); \
	  tail -n 1 $$log; \
	  case "$$verdict" in \
	    PASS) passed=$$((passed + 1)) ;; \
	    OPEN) open=$$((open + 1)) ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	for step in checks eco-base test-read-qualification test-before-mend xcheck sram-rules gls; do \
	  echo "== $$step"; \
	  case $$step in gls*) jobs="-j $(GLS_JOBS) -O" ;; *) jobs= ;; esac; \
	  if $(MAKE) --no-print-directory $$jobs $$step; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0 -a $$open -eq 0

.PHONY: xcheck
xcheck:
	tests/xcheck/run.sh
