# register path, crossing, wrappers and top level: lint and unit benches
REGS_DIR ?= $(BUILD)/regs
REGS_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
REGS_SEEDS ?= 1 2 3

REGS_CROSSING_RTL := rtl/sync_cell.sv rtl/reset_sync.sv rtl/ahb_slave.sv rtl/cdc_bridge.sv rtl/core_regs.sv
REGS_WRAPPER_RTL := rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/register_slice.sv \
	rtl/sram_rk_256x128.sv rtl/sram_template_256x128.sv rtl/sram_key_64x256.sv rtl/sram_h_128x64.sv rtl/sram_pn_64x64.sv
REGS_MACRO_MODELS := $(wildcard sim/macros/*.sv)
REGS_LINT_UNITS := ahb_slave cdc_bridge core_regs sync_cell reset_sync clock_gate register_slice \
	sram_rk_256x128 sram_template_256x128 sram_key_64x256 sram_h_128x64 sram_pn_64x64
REGS_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	--x-initial unique --x-assign unique -j 4

.PHONY: unit-regs lint-regs lint-top regs-crossing regs-wrappers regs-top regs-four-state

unit-regs: lint-regs regs-crossing regs-wrappers regs-top

# the kit's cell models are read for the clock gate's ICG and kept out of the lint
$(REGS_DIR)/kit_cells.vlt:
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' 'lint_off -file "*/platforms/asap7/*"' \
		'lint_off -rule SPECIFYIGN -file "*/platforms/asap7/*"' > $@

lint-regs: $(REGS_DIR)/kit_cells.vlt
	for unit in $(REGS_LINT_UNITS); do \
		sources="rtl/$$unit.sv"; \
		[ $$unit = sync_cell ] || sources="$$sources rtl/sync_cell.sv"; \
		verilator --lint-only -Wall --top-module $$unit $(REGS_DIR)/kit_cells.vlt $(REGS_CELL_MODELS) \
			$(REGS_MACRO_MODELS) $$sources || exit 1; \
	done

lint-top: $(REGS_DIR)/kit_cells.vlt
	verilator --lint-only -Wall --top-module kasai_msg $(REGS_DIR)/kit_cells.vlt $(REGS_CELL_MODELS) \
		$(REGS_MACRO_MODELS) $(DESIGN_FILES)

regs-crossing:
	mkdir -p $(REGS_DIR)/crossing
	verilator $(REGS_VERILATOR_FLAGS) --top-module regs_crossing_tb -Mdir $(REGS_DIR)/crossing \
		tests/unit/regs_crossing_tb.sv $(REGS_CROSSING_RTL) > $(REGS_DIR)/crossing/build.log 2>&1 \
		|| (tail -30 $(REGS_DIR)/crossing/build.log; exit 1)
	for seed in $(REGS_SEEDS); do \
		$(REGS_DIR)/crossing/Vregs_crossing_tb +verilator+seed+$$seed +verilator+rand+reset+2 > $(REGS_DIR)/crossing/run$$seed.log 2>&1 \
			|| { tail -20 $(REGS_DIR)/crossing/run$$seed.log; exit 1; }; \
		grep -E "BENCH|reset in|longest" $(REGS_DIR)/crossing/run$$seed.log; \
		grep -q "^BENCH PASS" $(REGS_DIR)/crossing/run$$seed.log && ! grep -q "BENCH FAIL" $(REGS_DIR)/crossing/run$$seed.log || exit 1; \
	done

regs-wrappers:
	mkdir -p $(REGS_DIR)/wrappers
	verilator $(REGS_VERILATOR_FLAGS) --top-module regs_wrappers_tb -Mdir $(REGS_DIR)/wrappers \
		tests/unit/regs_wrappers_tb.sv $(REGS_WRAPPER_RTL) $(REGS_MACRO_MODELS) $(REGS_CELL_MODELS) \
		> $(REGS_DIR)/wrappers/build.log 2>&1 || (tail -30 $(REGS_DIR)/wrappers/build.log; exit 1)
	$(REGS_DIR)/wrappers/Vregs_wrappers_tb +verilator+seed+1 +verilator+rand+reset+2 > $(REGS_DIR)/wrappers/run.log 2>&1 \
		|| { tail -20 $(REGS_DIR)/wrappers/run.log; exit 1; }
	grep "BENCH" $(REGS_DIR)/wrappers/run.log
	grep -q "^BENCH PASS" $(REGS_DIR)/wrappers/run.log && ! grep -q "BENCH FAIL" $(REGS_DIR)/wrappers/run.log

# register access through the whole level, with each reset alone
regs-top:
	mkdir -p $(REGS_DIR)/top
	verilator $(REGS_VERILATOR_FLAGS) --top-module regs_top_tb -Mdir $(REGS_DIR)/top \
		tests/unit/regs_top_tb.sv $(DESIGN_FILES) $(REGS_MACRO_MODELS) $(REGS_CELL_MODELS) \
		> $(REGS_DIR)/top/build.log 2>&1 || (tail -30 $(REGS_DIR)/top/build.log; exit 1)
	$(REGS_DIR)/top/Vregs_top_tb +verilator+seed+1 +verilator+rand+reset+2 > $(REGS_DIR)/top/run.log 2>&1 \
		|| { tail -20 $(REGS_DIR)/top/run.log; exit 1; }
	grep "BENCH" $(REGS_DIR)/top/run.log
	grep -q "^BENCH PASS" $(REGS_DIR)/top/run.log && ! grep -q "BENCH FAIL" $(REGS_DIR)/top/run.log

# the same benches in the four-state simulator, the crossing also from random register contents
regs-four-state:
	mkdir -p $(REGS_DIR)/four_state
	printf '%s\n' tests/unit/regs_crossing_tb.sv $(REGS_CROSSING_RTL) > $(REGS_DIR)/four_state/crossing.f
	printf '%s\n' tests/unit/regs_wrappers_tb.sv $(REGS_WRAPPER_RTL) $(REGS_MACRO_MODELS) $(REGS_CELL_MODELS) > $(REGS_DIR)/four_state/wrappers.f
	for seed in $(REGS_SEEDS); do \
		$(call four_state,$(REGS_DIR)/four_state/crossing.f,regs_crossing_tb,$$seed) || exit 1; \
		for unit in ahb_slave cdc_bridge core_regs; do \
			$(call four_state,$(REGS_DIR)/four_state/crossing.f,regs_crossing_tb,$$seed,$$unit) || exit 1; \
		done; \
	done
	$(call four_state,$(REGS_DIR)/four_state/wrappers.f,regs_wrappers_tb,1)
	printf '%s\n' tests/unit/regs_top_tb.sv $(DESIGN_FILES) $(REGS_MACRO_MODELS) $(REGS_CELL_MODELS) > $(REGS_DIR)/four_state/top.f
	$(call four_state,$(REGS_DIR)/four_state/top.f,regs_top_tb,1)
