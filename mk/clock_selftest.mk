# memory hold check of the clock report
# the two layouts differ only in where four buffers sit: ahead of the memory's clock pin, which misses hold at its
# enable, or on the enable's own path, which meets it
CLOCK_SELFTEST_DIR = $(abspath $(BUILD)/backend/clock_selftest)

clock_expect_failure = { $(3); } > $(CLOCK_SELFTEST_DIR)/out.txt 2>&1; status=$$?; \
	if test $$status -eq $(1) && grep -q "$(2)" $(CLOCK_SELFTEST_DIR)/out.txt; then echo "fails as it must: $(2)"; \
	else cat $(CLOCK_SELFTEST_DIR)/out.txt; echo "expected exit $(1) with '$(2)', got $$status"; exit 1; fi

clock_hold_case = $(PYTHON) scripts/clock_report.py --def tests/scripts/$(1).def --estimate \
	--mode func=tests/scripts/macro_hold.sdc --corner SS --corner FF --platform-dir $(FLOW_PLATFORM) \
	--macros fakeram7_128x64 --clock-ports core_clk --macro-clock-pins 1 --out $(CLOCK_SELFTEST_DIR)/$(1)

.PHONY: clock-report-hold-selftest
clock-report-hold-selftest:
	rm -rf $(CLOCK_SELFTEST_DIR) && mkdir -p $(CLOCK_SELFTEST_DIR)
	@$(call clock_expect_failure,1,func/SS: hold slack -[0-9.]* ps at the inputs of memory,$(call clock_hold_case,macro_hold_miss))
	grep "clock_report: over" $(CLOCK_SELFTEST_DIR)/out.txt
	grep -q "clock_report: FAIL, 2 sessions, 2 over" $(CLOCK_SELFTEST_DIR)/out.txt
	$(call clock_hold_case,macro_hold_met) > $(CLOCK_SELFTEST_DIR)/met.txt 2>&1 || { cat $(CLOCK_SELFTEST_DIR)/met.txt; exit 1; }
	grep "worst hold slack\|clock_report: PASS" $(CLOCK_SELFTEST_DIR)/met.txt
