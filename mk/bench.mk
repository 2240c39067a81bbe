# top-level testbench: every run in Verilator as sign-off builds it, the
# four-state simulator, and a copy with five round units

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 4

BENCH_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") $(DESIGN_VARIANT_FILES)
BENCH_DEFINES := $(addprefix +define+,$(DESIGN_DEFINES))
BENCH_MACROS := $(wildcard sim/macros/*.sv)
BENCH_FILES := tb/kasai_tb_pkg.sv tb/kasai_msg_tb.sv
BENCH_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the same list stands in design.json, which sign-off reads
BENCH_RUNS := \
	test=traffic,seed=1 \
	test=threshold,seed=2 \
	test=install,seed=3 \
	test=registers,seed=4 \
	test=short_frames,seed=5 \
	test=core_reset,seed=6 \
	test=fabric_reset,seed=7 \
	test=both_resets,seed=8 \
	test=workload,seed=9 \
	test=cases,seed=10 \
	test=traffic,seed=11

# the runs that the five-unit copy repeats
BENCH_FIVE_RUNS := \
	test=traffic,seed=1 \
	test=threshold,seed=2 \
	test=install,seed=3 \
	test=short_frames,seed=5 \
	test=workload,seed=9

BENCH_PERIOD_NS := 0.853333

VERILATOR ?= verilator
BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-j $(BENCH_THREADS) --top-module kasai_msg_tb

$(BENCH_DIR)/verilator/Vkasai_msg_tb: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) $(BENCH_DEFINES) -Mdir $(@D) $(BENCH_RTL) $(BENCH_MACROS) -v $(BENCH_CELL_MODELS) \
		$(BENCH_FILES) > $(@D)/build.log 2>&1 \
		|| (tail -40 $(@D)/build.log; exit 1)

# the same bench with ROUND_UNITS = 5 on its dut instance, as a generated copy
$(BENCH_DIR)/five/kasai_msg_tb.sv: tb/kasai_msg_tb.sv
	@mkdir -p $(@D)
	sed 's/^  kasai_msg dut (/  kasai_msg #(.ROUND_UNITS(5)) dut (/' $< > $@
	grep -q 'ROUND_UNITS(5)) dut' $@

$(BENCH_DIR)/five/Vkasai_msg_tb: $(BENCH_RTL) $(BENCH_MACROS) tb/kasai_tb_pkg.sv $(BENCH_DIR)/five/kasai_msg_tb.sv
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) -Mdir $(@D) $(BENCH_RTL) $(BENCH_MACROS) -v $(BENCH_CELL_MODELS) tb/kasai_tb_pkg.sv \
		$(BENCH_DIR)/five/kasai_msg_tb.sv > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)

# one line a run: its verdict, its figures and its wall time; a run passes on exit status 0 and a
# last line of BENCH PASS, not counting the simulator's own closing lines that start with '- '
define bench_run
	@status=0; for run in $(2); do \
		args="+$$(echo $$run | sed 's/,/ +/g') $(3) +period_ns=$(BENCH_PERIOD_NS)"; \
		log=$(BENCH_DIR)/$(1)/$$run.log; \
		start=$$(date +%s.%N); \
		$(4) $$args > $$log 2>&1; code=$$?; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -v '^- ' $$log | tail -1); \
		if [ $$code -ne 0 ]; then verdict="exit $$code: $$verdict"; fi; \
		figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
		printf '%-26s %6.1f s  %-12s %s\n' "$$run" "$$(echo "$$end - $$start" | bc)" "$$verdict" "$$figures"; \
		if [ "$$verdict" != "BENCH PASS" ]; then status=1; grep -m 3 'BENCH FAIL' $$log; fi; \
	done; exit $$status
endef

.PHONY: bench bench-five
bench: $(BENCH_DIR)/verilator/Vkasai_msg_tb
	$(call bench_run,verilator,$(BENCH_RUNS),,$(BENCH_DIR)/verilator/Vkasai_msg_tb)

bench-five: $(BENCH_DIR)/five/Vkasai_msg_tb
	$(call bench_run,five,$(BENCH_FIVE_RUNS),+round_units=5,$(BENCH_DIR)/five/Vkasai_msg_tb)

# bench-four-state, the same runs in the four-state simulator
-include tools/bench.mk
