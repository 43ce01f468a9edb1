# Base of a later metal-only change
#
# A metal-only change is made on a release's routed databases, and the masks of its base layers are that
# release's. The release build therefore records the checksums of its final DEF and GDS, and the change's
# stage refuses a rebuilt base that differs. Sums committed in eco/ come before the build folder's.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
BASE_SUMS = $(KLAYOUT_PYTHON) flow/common/base_sums.py
BASE_RELEASE := release_1_4_4
BASE_RELEASE_NAME := release 1.4.4
BASE_SUMS_RECORDED = $(BUILD)/base_sums/$(BASE_RELEASE).$(1).sums
BASE_SUMS_FILE = $(or $(wildcard eco/$(BASE_RELEASE).$(1).sums),$(call BASE_SUMS_RECORDED,$(1)))

.PHONY: eco-base base-sums test-eco-refuse test-read-qualification

# What a later metal-only change needs from this build: the recorded base, the refusal of a changed one,
# and spare groups within reach of every cell
eco-base: base-sums
	@status=0; \
	$(MAKE) --no-print-directory test-eco-refuse || status=1; \
	$(MAKE) --no-print-directory test-spare-reach || status=1; \
	exit $$status

# Run after the release build; the release commits the two files in eco/
base-sums:
	@mkdir -p $(BUILD)/base_sums
	rm -f $(call BASE_SUMS_RECORDED,rag_node) $(call BASE_SUMS_RECORDED,rag_top)
	$(BASE_SUMS) record $(call BASE_SUMS_RECORDED,rag_node) rag_node $(NODE)/6_final.def $(NODE_RESULTS)/6_final.gds \
	  --release "$(BASE_RELEASE_NAME)"
	$(BASE_SUMS) record $(call BASE_SUMS_RECORDED,rag_top) rag_top $(TOP)/6_final.def $(TOP_RESULTS)/6_final.gds \
	  --release "$(BASE_RELEASE_NAME)"

# The partition's base must pass against the sums, and a copy whose DEF differs by one line must be refused
test-eco-refuse:
	@mkdir -p $(BUILD)/eco/refuse
	$(BASE_SUMS) check $(call BASE_SUMS_FILE,rag_node) rag_node $(NODE)/6_final.def $(NODE_RESULTS)/6_final.gds \
	  > $(BUILD)/eco/refuse/base.log; status=$$?; cat $(BUILD)/eco/refuse/base.log; \
	  if [ $$status -ne 0 ]; then echo "ECO REFUSE FAIL: the base itself differs from $(call BASE_SUMS_FILE,rag_node)"; exit 1; fi
	sed '0,/^COMPONENTS/s//# changed base\nCOMPONENTS/' $(NODE)/6_final.def > $(BUILD)/eco/refuse/6_final.def
	@if $(BASE_SUMS) check $(call BASE_SUMS_FILE,rag_node) rag_node $(BUILD)/eco/refuse/6_final.def \
	  $(NODE_RESULTS)/6_final.gds | tee $(BUILD)/eco/refuse/check.log | grep -q "REFUSED"; then \
	  echo "ECO REFUSE PASS: the base passes and a changed base is refused"; \
	else echo "ECO REFUSE FAIL: a changed base was not refused"; exit 1; fi

# The read qualification's assertion, seen to fail on a copy whose bank 1 read misses a taken word
test-read-qualification:
	READ_QUALIFICATION_OUT=$(BUILD)/read_qualification tests/read_qualification/run.sh
