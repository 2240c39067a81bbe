# context unit: lint and unit bench
CONTEXT_DIR ?= $(BUILD)/context
CONTEXT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CONTEXT_SEEDS ?= 1 2 3

CONTEXT_RTL := rtl/kasai_pkg.sv rtl/clock_gate.sv rtl/sram_pn_64x64.sv rtl/sa_context.sv
CONTEXT_MODELS := sim/macros/fakeregfile_64x64.sv $(CONTEXT_CELL_MODELS)
CONTEXT_VERILATOR_FLAGS := --binary --timing -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -j 4

.PHONY: unit-context lint-context context-bench context-four-state

unit-context: lint-context context-bench

# the kit's cell models are read for the clock gate's ICG and kept out of the lint
$(CONTEXT_DIR)/kit_cells.vlt:
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' 'lint_off -file "*/platforms/asap7/*"' > $@

lint-context: $(CONTEXT_DIR)/kit_cells.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module sa_context $(CONTEXT_DIR)/kit_cells.vlt \
		$(CONTEXT_MODELS) $(CONTEXT_RTL)

context-bench:
	mkdir -p $(CONTEXT_DIR)/bench
	verilator $(CONTEXT_VERILATOR_FLAGS) --top-module context_tb -Mdir $(CONTEXT_DIR)/bench \
		$(CONTEXT_RTL) $(CONTEXT_MODELS) tests/unit/context_tb.sv > $(CONTEXT_DIR)/bench/build.log 2>&1 \
		|| (tail -30 $(CONTEXT_DIR)/bench/build.log; exit 1)
	for seed in $(CONTEXT_SEEDS); do \
		$(CONTEXT_DIR)/bench/Vcontext_tb +verilator+seed+$$seed +verilator+rand+reset+2 || exit 1; \
	done

# the same bench in the four-state simulator
context-four-state:
	mkdir -p $(CONTEXT_DIR)/four_state
	printf '%s\n' $(abspath $(CONTEXT_RTL) $(CONTEXT_MODELS) tests/unit/context_tb.sv) > $(CONTEXT_DIR)/four_state/files.f
	cd $(CONTEXT_DIR)/four_state && for seed in $(CONTEXT_SEEDS); do \
		$(call four_state,$(abspath $(CONTEXT_DIR))/four_state/files.f,context_tb,$$seed) || exit 1; \
	done
