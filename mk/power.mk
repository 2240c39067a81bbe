# power at the workload by unit and by kind, from a sign-off run's per-instance power table
# make power-breakdown POWER_TABLE=build/signoff/NAME/power/instances.tsv [POWER_REPORT=build/signoff/NAME/report.json]
# the run's activity beside the table is read when it is there, to split the SRAMs' clock pins from their access
POWER_DIR = $(BUILD)/power
POWER_LIMITS ?= signoff/kasai_msg.limits.toml
POWER_ACTIVITY ?= $(wildcard $(dir $(POWER_TABLE))../activity/activity.tcl)
POWER_CLOCKS := core_clk fabric_clk

power_breakdown = $(PYTHON) scripts/power_breakdown.py --limits $(POWER_LIMITS) --macro-lib $(MACRO_LIB_FILES) \
	$(addprefix --clock ,$(POWER_CLOCKS))

.PHONY: power-breakdown power-breakdown-selftest
power-breakdown:
	@test -n "$(POWER_TABLE)" || { echo "power-breakdown: set POWER_TABLE to a run's power/instances.tsv"; exit 2; }
	mkdir -p $(POWER_DIR)
	$(power_breakdown) $(POWER_TABLE) $(if $(POWER_REPORT),--report $(POWER_REPORT)) \
		$(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY)) -o $(POWER_DIR)/breakdown.rst

# a table cut mid-line, a line short of a column, an unknown cell and a total that report.json contradicts
# must each stop the script; the small good table must then add up to its report's 6.291 mW, with 2.152 mW
# saved by gating its SRAM
POWER_SELFTEST_DIR = $(POWER_DIR)/selftest
power_expect_failure = { $(3); } > $(POWER_SELFTEST_DIR)/out.txt 2>&1; status=$$?; \
	if test $$status -eq $(1) && grep -q "$(2)" $(POWER_SELFTEST_DIR)/out.txt; then \
	echo "fails as it must: $(2)"; \
	else cat $(POWER_SELFTEST_DIR)/out.txt; echo "expected exit $(1) with '$(2)', got $$status"; exit 1; fi
power_selftest = $(power_breakdown) --activity tests/scripts/power_good_activity.tcl

power-breakdown-selftest:
	rm -rf $(POWER_SELFTEST_DIR) && mkdir -p $(POWER_SELFTEST_DIR)
	@$(call power_expect_failure,2,the table ends mid-line,$(power_selftest) tests/scripts/power_truncated.tsv)
	@$(call power_expect_failure,2,unparsed line (5 fields),$(power_selftest) tests/scripts/power_malformed.tsv)
	@$(call power_expect_failure,2,unknown cell class: AO21x1_XYZ_75t_R,\
		$(power_selftest) tests/scripts/power_unknown_cell.tsv)
	@$(call power_expect_failure,1,MISS power_mw,\
		$(power_selftest) tests/scripts/power_good.tsv --report tests/scripts/power_off_report.json)
	$(power_selftest) tests/scripts/power_good.tsv --report tests/scripts/power_good_report.json \
		-o $(POWER_SELFTEST_DIR)/good.rst > /dev/null
	grep -q "^total  *6.291  *100.0$$" $(POWER_SELFTEST_DIR)/good.rst
	grep -q "^total .* 2.690 .* 2.152$$" $(POWER_SELFTEST_DIR)/good.rst
	@echo "power-breakdown-selftest: every bad input stopped the script, and the good table added up to its report"
