# Sign-off of every level, from the RTL to GDS, then the project's own checks

SIGNOFF_CORES ?= 8
SIGNOFF_LEVELS := rag_node rag_top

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
# counts as passed: a level with open items is counted apart and fails the target too.
signoff: rag_node rag_top
	@passed=0; open=0; failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "== signoff $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) | tee $(BUILD)/signoff-$$level.log; \
	  verdict=$$(tail -n 1 $(BUILD)/signoff-$$level.log | cut -d ' ' -f 2); \
	  case "$$verdict" in \
	    PASS) passed=$$((passed + 1)) ;; \
	    OPEN) open=$$((open + 1)) ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	for step in checks xcheck; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0 -a $$open -eq 0

.PHONY: xcheck
xcheck:
	tests/xcheck/run.sh
