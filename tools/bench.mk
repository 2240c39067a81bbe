# every run of mk/bench.mk in the four-state simulator, poppy (VARIANT=mended: the patched copy's runs)
POPPY_BENCH_DIR := $(BENCH_DIR)/poppy

$(POPPY_BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) mk/bench.mk
	$(bench_ready)
	@mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/1ps $(BENCH_DEFINES) $(BENCH_RTL) $(BENCH_MACROS) -v $(BENCH_CELL_MODELS) $(BENCH_FILES) > $@

.PHONY: bench-four-state
bench-four-state: $(POPPY_BENCH_DIR)/files.f
	$(call bench_run,poppy,$(BENCH_RUNS),,$(SIMULATOR) sim --threads $(BENCH_THREADS) --cache $(POPPY_BENCH_DIR)/cache -f $(POPPY_BENCH_DIR)/files.f --top kasai_msg_tb --seed 1)
