# unit benches of the cipher group, in Verilator at both ring sizes
CIPHER_DIR ?= $(BUILD)/cipher
CIPHER_SEEDS ?= 1 2 3
CIPHER_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

CIPHER_RTL := rtl/kasai_pkg.sv rtl/clock_gate.sv rtl/sram_rk_256x128.sv rtl/sram_key_64x256.sv \
	rtl/sram_h_128x64.sv rtl/aes_sbox.sv rtl/aes_mix_columns.sv rtl/aes_round.sv rtl/frame_queue.sv \
	rtl/cipher_ring.sv rtl/block_injector.sv rtl/key_expander.sv
CIPHER_MODELS := sim/macros/fakeram_256x128.sv sim/macros/fakeram7_64x256.sv sim/macros/fakeram7_128x64.sv
CIPHER_BENCH_FILES := tests/unit/cipher_model_pkg.sv
CIPHER_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style tests/unit/cipher_lint.vlt

.PHONY: unit-cipher lint-cipher

lint-cipher:
	for top in cipher_ring block_injector; do for units in 2 5; do \
		verilator --lint-only -Wall --timescale 1ns/1ps -Wno-SPECIFYIGN tests/unit/cipher_lint.vlt -GROUND_UNITS=$$units --top-module $$top \
			$(CIPHER_RTL) $(CIPHER_MODELS) -v $(CIPHER_CELL_MODELS) || exit 1; \
	done; done
	verilator --lint-only -Wall --timescale 1ns/1ps -Wno-SPECIFYIGN tests/unit/cipher_lint.vlt --top-module key_expander $(CIPHER_RTL)

$(CIPHER_DIR)/%/V.done: $(CIPHER_RTL) $(CIPHER_MODELS) $(CIPHER_BENCH_FILES) tests/unit/cipher_aes_tb.sv tests/unit/cipher_group_tb.sv
	test -f $(CIPHER_CELL_MODELS)
	rm -rf $(@D)
	$(CIPHER_VERILATOR) -Mdir $(@D) -GROUND_UNITS=$(lastword $(subst _, ,$*)) \
		--top-module $(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*))_tb \
		$(CIPHER_RTL) $(CIPHER_MODELS) -v $(CIPHER_CELL_MODELS) $(CIPHER_BENCH_FILES) \
		tests/unit/$(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*))_tb.sv > $(@D).log 2>&1 \
		|| (tail -20 $(@D).log; exit 1)
	touch $@

unit-cipher: lint-cipher $(foreach units,2 5,$(CIPHER_DIR)/cipher_aes_$(units)/V.done $(CIPHER_DIR)/cipher_group_$(units)/V.done)
	for units in 2 5; do \
		$(CIPHER_DIR)/cipher_aes_$$units/Vcipher_aes_tb || exit 1; \
		for seed in $(CIPHER_SEEDS); do \
			$(CIPHER_DIR)/cipher_group_$$units/Vcipher_group_tb +seed=$$seed || exit 1; \
		done; \
	done
