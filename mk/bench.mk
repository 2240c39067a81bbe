# top-level testbench: every run in Verilator as sign-off builds it, the
# four-state simulator, and a copy with five round units

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 4

# the shipped release's RTL, bench and runs are those of its patched copy, whose design file lists them with the
# variant's own files; it is read when make starts, so make VARIANT=mended design-file comes first
ifeq ($(VARIANT),mended)
BENCH_DESIGN := $(SIGNOFF_DESIGN)
else
BENCH_DESIGN := design.json
endif
bench_design = $(if $(wildcard $(BENCH_DESIGN)),$(shell $(PYTHON) -c "import json; design = json.load(open('$(BENCH_DESIGN)')); \
	print(' '.join($(1)))"))
BENCH_RTL := $(call bench_design,design['files']) $(if $(filter mended,$(VARIANT)),,$(DESIGN_VARIANT_FILES))
BENCH_DEFINES := $(addprefix +define+,$(DESIGN_DEFINES))
BENCH_MACROS := $(wildcard sim/macros/*.sv)
BENCH_FILES := $(if $(filter mended,$(VARIANT)),$(call bench_design,design['bench']['files']),tb/kasai_tb_pkg.sv tb/kasai_msg_tb.sv)
bench_ready = @test -n "$(strip $(BENCH_RTL))" -a -n "$(strip $(BENCH_FILES))" || \
	{ echo "bench: $(BENCH_DESIGN) lists no RTL or bench; run make VARIANT=$(VARIANT) design-file first"; exit 2; }
BENCH_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the same list stands in design.json, which sign-off reads; the patched copy's comes from its design file
ifeq ($(VARIANT),mended)
BENCH_RUNS := $(call bench_design,[' '.join(run.split()).replace(' +', ',').lstrip('+') for run in design['bench']['plusargs']])
else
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
endif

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
	$(bench_ready)
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) $(BENCH_DEFINES) -Mdir $(@D) $(BENCH_RTL) $(BENCH_MACROS) -v $(BENCH_CELL_MODELS) \
		$(BENCH_FILES) > $(@D)/build.log 2>&1 \
		|| (tail -40 $(@D)/build.log; exit 1)

# the same bench with ROUND_UNITS = 5 on its dut instance, as a generated copy
$(BENCH_DIR)/five/kasai_msg_tb.sv: $(lastword $(BENCH_FILES))
	@mkdir -p $(@D)
	sed 's/^  kasai_msg dut (/  kasai_msg #(.ROUND_UNITS(5)) dut (/' $< > $@
	grep -q 'ROUND_UNITS(5)) dut' $@

$(BENCH_DIR)/five/Vkasai_msg_tb: $(BENCH_RTL) $(BENCH_MACROS) $(firstword $(BENCH_FILES)) $(BENCH_DIR)/five/kasai_msg_tb.sv
	$(bench_ready)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) $(BENCH_DEFINES) -Mdir $(@D) $(BENCH_RTL) $(BENCH_MACROS) -v $(BENCH_CELL_MODELS) $(firstword $(BENCH_FILES)) \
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
