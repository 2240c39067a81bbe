# memory clock gates of release 1.2: lint, unit bench and the runs that must fail
GATING_DIR ?= $(BUILD)/gating
GATING_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GATING_SEEDS ?= 1 2 3
GATING_CYCLES ?= 4000

GATING_WRAPPERS := sram_key_64x256 sram_h_128x64 sram_template_256x128 sram_rk_256x128 sram_pn_64x64
GATING_RTL := rtl/clock_gate.sv rtl/macro_clock_gate.sv $(addprefix rtl/,$(addsuffix .sv,$(GATING_WRAPPERS)))
GATING_MODELS := sim/macros/fakeram7_64x256.sv sim/macros/fakeram7_128x64.sv sim/macros/fakeram_256x128.sv \
	sim/macros/fakeregfile_64x64.sv $(GATING_CELL_MODELS)
GATING_BENCH := $(GATING_DIR)/bench/Vmacro_gating_tb
GATING_VERILATOR_FLAGS := --binary --timing -DKASAI_GATED_MACROS -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-fatal \
	-Wno-lint -Wno-style --x-initial unique --x-assign unique -j 2

# each gate by its plusarg name, with its instance in the bench
GATING_GATES := key h template rk pn_read pn_write
GATING_INSTANCE_key := u_key.u_clock_gate
GATING_INSTANCE_h := u_h.u_clock_gate
GATING_INSTANCE_template := u_template.u_clock_gate
GATING_INSTANCE_rk := u_rk.u_clock_gate
GATING_INSTANCE_pn_read := u_pn.u_read_clock_gate
GATING_INSTANCE_pn_write := u_pn.u_write_clock_gate

.PHONY: unit-gating lint-gating gating-runs gating-held gating-dropped gating-four-state
.PHONY: $(addprefix gating-held-,$(GATING_GATES)) $(addprefix gating-dropped-,$(GATING_GATES))

unit-gating: lint-gating gating-runs gating-held gating-dropped

# the kit's cell models are read for the ICG and kept out of the lint
$(GATING_DIR)/kit_cells.vlt:
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' 'lint_off -file "*/platforms/asap7/*"' \
		'lint_off -rule SPECIFYIGN -file "*/platforms/asap7/*"' > $@

lint-gating: $(GATING_DIR)/kit_cells.vlt
	for wrapper in $(GATING_WRAPPERS); do \
		verilator --lint-only -Wall -Wno-TIMESCALEMOD -DKASAI_GATED_MACROS --top-module $$wrapper $(GATING_DIR)/kit_cells.vlt \
			$(GATING_MODELS) $(GATING_RTL) || exit 1; \
	done

$(GATING_BENCH): $(GATING_RTL) $(GATING_MODELS) tests/unit/macro_gating_tb.sv mk/gating.mk
	mkdir -p $(@D)
	verilator $(GATING_VERILATOR_FLAGS) --top-module macro_gating_tb -Mdir $(@D) \
		$(GATING_RTL) $(GATING_MODELS) tests/unit/macro_gating_tb.sv > $(@D)/build.log 2>&1 \
		|| (tail -30 $(@D)/build.log; exit 1)

gating-runs: $(GATING_BENCH)
	for seed in $(GATING_SEEDS); do \
		log=$(GATING_DIR)/run$$seed.log; \
		$(GATING_BENCH) +verilator+seed+$$seed +verilator+rand+reset+2 +cycles=$(GATING_CYCLES) > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
		echo "seed $$seed"; \
		cat $$log; \
		grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || exit 1; \
	done

# a run with one gate's enable held high or low must stop on that gate's assertion, and the first line that
# reports an error or a failure must name the gate and the message, so that a run that passes, or that fails
# for another reason first, fails the target
gating_expect = log=$(GATING_DIR)/$(1)-$(2).log; \
	if $(GATING_BENCH) +verilator+seed+1 +verilator+rand+reset+2 +cycles=$(GATING_CYCLES) $(3)=$(2) > $$log 2>&1; then \
		echo "$(1) $(2): the run passed"; exit 1; \
	fi; \
	first="$$(grep -m1 -iE 'error|fail' $$log)"; \
	echo "$(1) $(2): $$first"; \
	case "$$first" in *"$(GATING_INSTANCE_$(2))"*) ;; *) echo "$(1) $(2): not the gate $(GATING_INSTANCE_$(2))"; exit 1;; esac; \
	case "$$first" in *"$(4)"*) ;; *) echo "$(1) $(2): not the message \"$(4)\""; exit 1;; esac

gating-held: $(addprefix gating-held-,$(GATING_GATES))

$(addprefix gating-held-,$(GATING_GATES)): gating-held-%: $(GATING_BENCH)
	@$(call gating_expect,held,$*,+hold_enable,memory clock pulse in a cycle with no access)

gating-dropped: $(addprefix gating-dropped-,$(GATING_GATES))

$(addprefix gating-dropped-,$(GATING_GATES)): gating-dropped-%: $(GATING_BENCH)
	@$(call gating_expect,dropped,$*,+drop_enable,memory access with its clock gated off)

# the same bench in the four-state simulator
gating-four-state:
	mkdir -p $(GATING_DIR)/four_state
	printf '%s\n' +define+KASAI_GATED_MACROS $(abspath $(GATING_RTL) $(GATING_MODELS) tests/unit/macro_gating_tb.sv) \
		> $(GATING_DIR)/four_state/files.f
	cd $(GATING_DIR)/four_state && for seed in $(GATING_SEEDS); do \
		log=run$$seed.log; \
		$(call four_state,$(abspath $(GATING_DIR))/four_state/files.f,macro_gating_tb,$$seed) +cycles=$(GATING_CYCLES) \
			> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		echo "seed $$seed"; \
		cat $$log; \
		grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || exit 1; \
	done

# an enable left unknown or floating from the end of reset must fail the four-state run, and the first line
# that reports a failure must be the bench's known-input check on that gate
# Verilator has no unknown value, so these runs are made in the four-state simulator alone
GATING_UNKNOWN_DIR := $(GATING_DIR)/unknown_enable
GATING_UNKNOWN_CYCLES ?= 100

.PHONY: gating-unknown-enable $(addprefix gating-unknown-enable-,$(GATING_GATES))

$(GATING_UNKNOWN_DIR)/files.f: $(GATING_RTL) $(GATING_MODELS) tests/unit/macro_gating_tb.sv mk/gating.mk
	mkdir -p $(@D)
	printf '%s\n' +define+KASAI_GATED_MACROS $(abspath $(GATING_RTL) $(GATING_MODELS) tests/unit/macro_gating_tb.sv) > $@

gating_expect_unknown = log=$(1)-$(2).log; \
	if $(call four_state,$(abspath $(GATING_UNKNOWN_DIR))/files.f,macro_gating_tb,1) +cycles=$(GATING_UNKNOWN_CYCLES) \
		$(3)=$(2) > $$log 2>&1; then \
		echo "$(1) $(2): the run passed"; exit 1; \
	fi; \
	first="$$(grep -m1 -iE 'error|fail' $$log)"; \
	echo "$(1) $(2): $$first"; \
	case "$$first" in *": $(2): gate input unknown after reset"*) ;; *) echo "$(1) $(2): not the known-input check"; exit 1;; esac

gating-unknown-enable: $(addprefix gating-unknown-enable-,$(GATING_GATES))

$(addprefix gating-unknown-enable-,$(GATING_GATES)): gating-unknown-enable-%: $(GATING_UNKNOWN_DIR)/files.f
	@cd $(GATING_UNKNOWN_DIR) && $(call gating_expect_unknown,unknown,$*,+unknown_enable) \
		&& $(call gating_expect_unknown,floating,$*,+floating_enable)
