# frame builder and GHASH unit: lint and unit benches
FRAMER_DIR ?= $(BUILD)/framer
FRAMER_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FRAMER_SEED ?= 1

FRAMER_GHASH_RTL := rtl/clock_gate.sv rtl/gated_flop_fifo.sv rtl/gf128_digit_multiplier.sv rtl/ghash_unit.sv
FRAMER_RTL := rtl/kasai_pkg.sv rtl/clock_gate.sv rtl/gated_flop_fifo.sv rtl/sci_table.sv \
	rtl/payload_generator.sv rtl/plaintext_former.sv rtl/beat_aligner.sv rtl/frame_builder.sv \
	rtl/gf128_digit_multiplier.sv rtl/ghash_unit.sv rtl/sram_template_256x128.sv rtl/register_slice.sv
FRAMER_MODELS := sim/macros/fakeram_256x128.sv $(FRAMER_CELL_MODELS)
FRAMER_VERILATOR_FLAGS := --binary --timing -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-initial unique --x-assign unique

.PHONY: unit-framer lint-framer framer-ghash framer-frames framer-frames-units5 framer-four-state

unit-framer: lint-framer framer-ghash framer-frames framer-frames-units5

lint-framer:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD tests/unit/framer_lint.vlt --top-module frame_builder $(filter-out rtl/register_slice.sv rtl/ghash_unit.sv rtl/gf128_digit_multiplier.sv,$(FRAMER_RTL)) $(FRAMER_MODELS)
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD tests/unit/framer_lint.vlt --top-module ghash_unit $(FRAMER_GHASH_RTL) $(FRAMER_CELL_MODELS)

framer-ghash:
	mkdir -p $(FRAMER_DIR)/ghash
	verilator $(FRAMER_VERILATOR_FLAGS) --top-module framer_ghash_tb -Mdir $(FRAMER_DIR)/ghash \
		tests/unit/framer_ghash_tb.sv $(FRAMER_GHASH_RTL) $(FRAMER_CELL_MODELS) > $(FRAMER_DIR)/ghash/build.log 2>&1 \
		|| (tail -30 $(FRAMER_DIR)/ghash/build.log; exit 1)
	$(FRAMER_DIR)/ghash/Vframer_ghash_tb +verilator+seed+$(FRAMER_SEED) +verilator+rand+reset+2

# ROUND_UNITS sets the bench's ring model only; the two units have no such parameter
framer-frames framer-frames-units5: framer-frames%:
	mkdir -p $(FRAMER_DIR)/frames$*
	verilator $(FRAMER_VERILATOR_FLAGS) --top-module framer_frames_tb -Mdir $(FRAMER_DIR)/frames$* \
		-GROUND_UNITS=$(if $*,5,2) $(FRAMER_RTL) $(FRAMER_MODELS) tests/unit/framer_frames_tb.sv \
		> $(FRAMER_DIR)/frames$*/build.log 2>&1 || (tail -30 $(FRAMER_DIR)/frames$*/build.log; exit 1)
	$(FRAMER_DIR)/frames$*/Vframer_frames_tb +verilator+seed+$(FRAMER_SEED) +verilator+rand+reset+2

# the same benches in the four-state simulator
framer-four-state:
	mkdir -p $(FRAMER_DIR)/four_state
	printf '%s\n' tests/unit/framer_ghash_tb.sv $(FRAMER_GHASH_RTL) $(FRAMER_CELL_MODELS) > $(FRAMER_DIR)/four_state/ghash.f
	printf '%s\n' $(FRAMER_RTL) $(FRAMER_MODELS) tests/unit/framer_frames_tb.sv > $(FRAMER_DIR)/four_state/frames.f
	$(call four_state,$(FRAMER_DIR)/four_state/ghash.f,framer_ghash_tb,$(FRAMER_SEED))
	$(call four_state,$(FRAMER_DIR)/four_state/frames.f,framer_frames_tb,$(FRAMER_SEED))
