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
