# every result of the block is rebuilt from here; areas add their targets in mk/
PYTHON ?= python3

# grades
# GRADE names the core clock in MHz: 1172 is release 1.0 in build/, 1250 the 1.25 GHz grade in a folder of its own
# VARIANT names the RTL: base is releases 1.0 and 1.1, gated is release 1.2 at 1172, whose memories' clocks are
# gated to their accesses (the define KASAI_GATED_MACROS), in a folder of its own; spares is release 1.3, release
# 1.2's RTL with spare cells for metal-only ECOs in its base layers; compact is release 2.0, release 1.3 on an outline
# derived for a die of at most 23,300 um2; mended is release 2.2, release 2.1's RTL (ECO 01 and ECO 03) with the
# mends of ECO 04, laid out anew by release 2.0's flow on 2.0's outline
GRADE ?= 1172
VARIANT ?= base
ifeq ($(VARIANT)$(GRADE),base1172)
CORE_PERIOD_PS := 853.333
BUILD ?= build
SIGNOFF_NAME := kasai_msg
SIGNOFF_DESIGN := design.json
else ifeq ($(VARIANT)$(GRADE),base1250)
CORE_PERIOD_PS := 800
BUILD ?= build/grade1250
SIGNOFF_NAME := kasai_msg-1250
SIGNOFF_DESIGN := $(BUILD)/design.json
else ifeq ($(VARIANT)$(GRADE),gated1172)
CORE_PERIOD_PS := 853.333
BUILD ?= build/gated
SIGNOFF_NAME := kasai_msg-gated
SIGNOFF_DESIGN := $(BUILD)/design.json
DESIGN_DEFINES := KASAI_GATED_MACROS
DESIGN_VARIANT_FILES := rtl/macro_clock_gate.sv
# release 1.0's mean clock arrivals at its port registers (own clock report on the release build of 1ecdf7f),
# against which the chip clocks the scheduler, the MAC and the fabric
CLOCK_REFERENCE_MEANS := SS/core_clk=465.86 SS/fabric_clk=85.92 TT/core_clk=336.63 TT/fabric_clk=60.13 \
	FF/core_clk=263.25 FF/fabric_clk=46.31
else ifeq ($(VARIANT)$(GRADE),spares1172)
CORE_PERIOD_PS := 853.333
BUILD ?= build/spares
SIGNOFF_NAME := kasai_msg-spares
# the layout's constraints add the ECO reserve (constraints/eco_reserve.sdc) to sign-off's, and the recovered GDS,
# the start of every ECO, carries no dates
FLOW_SDC_RESERVE := constraints/eco_reserve.sdc
RECOVER_GDS_UNDATED := yes
SIGNOFF_DESIGN := $(BUILD)/design.json
DESIGN_DEFINES := KASAI_GATED_MACROS
DESIGN_VARIANT_FILES := rtl/macro_clock_gate.sv
CLOCK_REFERENCE_MEANS := SS/core_clk=465.86 SS/fabric_clk=85.92 TT/core_clk=336.63 TT/fabric_clk=60.13 \
	FF/core_clk=263.25 FF/fabric_clk=46.31
else ifeq ($(VARIANT)$(GRADE),compact1172)
CORE_PERIOD_PS := 853.333
BUILD ?= build/compact
SIGNOFF_NAME := kasai_msg-compact
FLOW_SDC_RESERVE := constraints/eco_reserve.sdc
RECOVER_GDS_UNDATED := yes
SIGNOFF_DESIGN := $(BUILD)/design.json
DESIGN_DEFINES := KASAI_GATED_MACROS
DESIGN_VARIANT_FILES := rtl/macro_clock_gate.sv
# the outline and the bands are derived for the die area of release 2.0 (the plan's section "Release 2.0 outline"),
# each band's cells grown by what placement, spares and repair added to that band on release 1.3 (its placed
# utilization over its floorplan's, Place 10), and the placement check takes its starting utilization from that
# section; its clock report holds the port registers to no earlier release's means
FLOORPLAN_ARGS := --die-area-max 23300 --band-growth A=1.136 B=1.079 C=1.074 D1=1.057 D2=1.055
CHECK_PLACEMENT_ARGS := --plan doc/plan.rst
# ECO 01 replayed on release 2.0's recovered database (mk/eco01.mk), whose clock report holds the port registers
# within 10 ps of release 2.0's own means (own clock report on the work tree's build of the recovered database
# recorded in eco/eco01/start_compact.sha256)
ECO01_DIR := $(BUILD)/eco01
COMPACT_CLOCK_MEANS := SS/core_clk=470.99 SS/fabric_clk=84.24 TT/core_clk=340.55 TT/fabric_clk=59.30 \
	FF/core_clk=266.83 FF/fabric_clk=45.75
# the layout picture at release 1.3's scale (120 pixels over its 73.71 um), and the spare list on 2.0's own bands
SPARE_PICTURE_WIDTH := 114
SPARE_FLOORPLAN := $(BUILD)/flow/floorplan/floorplan.tcl
else ifeq ($(VARIANT)$(GRADE),mended1172)
CORE_PERIOD_PS := 853.333
BUILD ?= build/mended
SIGNOFF_NAME := kasai_msg-mended
FLOW_SDC_RESERVE := constraints/eco_reserve.sdc
RECOVER_GDS_UNDATED := yes
SIGNOFF_DESIGN := $(BUILD)/design.json
DESIGN_DEFINES := KASAI_GATED_MACROS
DESIGN_VARIANT_FILES := rtl/macro_clock_gate.sv
# the RTL is a copy of the sources with the patches of ECO 01, ECO 03 and ECO 04 applied in that order, and the
# copy's design file lists every source, the variant's own included
DESIGN_JSON := $(SIGNOFF_DESIGN)
MENDED_PATCHES := $(foreach eco,eco01 eco03 eco04,$(sort $(wildcard eco/$(eco)/*.patch)))
# release 2.0's outline, and its band edges as 2.0's netlist gave them, so that the macros, the signal pins and the
# supply grid stand where 2.0 has them; the placement check as for 2.0
FLOORPLAN_ARGS := --die-area-max 23300 --band-growth A=1.136 B=1.079 C=1.074 D1=1.057 D2=1.055 \
	--band-edges A=307.26:328.32 B=231.39:307.26 C=144.99:231.39 D1=100.98:144.99 D2=0:100.98
CHECK_PLACEMENT_ARGS := --plan doc/plan.rst
# a drop-in for release 2.0: its clock report holds the port registers within 10 ps of 2.0's own means
CLOCK_REFERENCE_MEANS := SS/core_clk=470.99 SS/fabric_clk=84.24 TT/core_clk=340.55 TT/fabric_clk=59.30 \
	FF/core_clk=266.83 FF/fabric_clk=45.75
SPARE_PICTURE_WIDTH := 114
SPARE_FLOORPLAN := $(BUILD)/flow/floorplan/floorplan.tcl
else
$(error GRADE is 1172 or 1250, VARIANT base, gated, spares, compact or mended, and the last four are built at 1172 alone)
endif
export GRADE VARIANT CORE_PERIOD_PS
# the name of a build other than release 1.0: the grade, or the variant
BUILD_SUFFIX := $(if $(filter-out base,$(VARIANT)),$(VARIANT),$(filter-out 1172,$(GRADE)))
SIGNOFF_VARIANT := $(if $(BUILD_SUFFIX),-D goals=$(BUILD_SUFFIX) -D suffix=-$(BUILD_SUFFIX) -D build=$(BUILD) \
	-D design=$(SIGNOFF_DESIGN) -D core_period_ps=$(CORE_PERIOD_PS))
SIGNOFF_OUT := $(BUILD)/signoff/$(SIGNOFF_NAME)

.PHONY: all
all: ci

-include tools/tools.mk
-include mk/*.mk

# the README's test command: the model's tests, the function's sign-off
# (design, bench, coverage and mutants), and beside it the flow through placement with
# its checks, equivalence of the placed netlist and the early sign-off run
SIGNOFF_CORES ?= 6
.PHONY: ci ci-function ci-function-shipped ci-five ci-five-shipped ci-flow ci-flow-shipped design-file lock function
lock:
	signoff lock

function: $(SIGNOFF_DESIGN)
	signoff run signoff/kasai_msg.toml $(SIGNOFF_VARIANT) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(BUILD)/ci/function

# a grade's or a variant's design file is release 1.0's with the grade's core period, so that its bench, power
# and target follow it, and with the variant's files and defines
ifeq ($(VARIANT),mended)
$(SIGNOFF_DESIGN): design.json Makefile mk/eco_source.mk $(MENDED_PATCHES) $(shell find rtl model tb tests doc sim murphi -type f)
	$(MAKE) --no-print-directory eco01-source ECO01_DIR=$(BUILD) ECO01_SOURCE=$(BUILD)/source ECO01_DESIGN=$@ \
		ECO01_PATCHES="$(MENDED_PATCHES)"
else ifneq ($(SIGNOFF_DESIGN),design.json)
$(SIGNOFF_DESIGN): design.json Makefile
	mkdir -p $(@D)
	$(PYTHON) -c "import json, sys; design = json.load(open('design.json')); \
		design['clocks'][0].update(period_ns=$(CORE_PERIOD_PS) / 1000, target_ns=$(CORE_PERIOD_PS) / 1000); \
		files = design['files']; at = files.index('rtl/clock_gate.sv') + 1; \
		files[at:at] = '$(DESIGN_VARIANT_FILES)'.split(); \
		design.update(defines='$(DESIGN_DEFINES)'.split()) if '$(DESIGN_DEFINES)' else None; \
		json.dump(design, sys.stdout, indent=2)" > $@
endif

ci-function: function

# the RTL that is shipped: the copy with every ECO patch applied, as make signoff VARIANT=mended builds it, made
# once before the parallel calls that read it
ci-function-shipped:
	$(MAKE) VARIANT=mended function

ci-flow-shipped:
	$(MAKE) VARIANT=mended ci-flow

# the top-level bench with five round units at the ports, which the function's sign-off can't build since its bench
# overrides no parameter: the banked round keys of the cipher ring stand only in that build
ci-five: bench-five

ci-five-shipped:
	$(MAKE) VARIANT=mended bench-five

design-file: $(SIGNOFF_DESIGN)

# the flow's own stages must run one after another, so the jobs of the
# parallel ci call are not passed on to it
ci-flow:
	$(MAKE) -j1 synth
	$(MAKE) -j1 place
	$(MAKE) -j1 check-placement
	$(MAKE) -j1 equivalence
	$(MAKE) -j1 early

ci: lock
	$(MAKE) model-test
	$(MAKE) check-placement-selftest backend-scripts-selftest views-compare-selftest drc-windows-selftest \
		power-breakdown-selftest unit-gating gating-four-state gating-unknown-enable clock-report-hold-selftest \
		spare-list-selftest eco01-wiring-selftest
	$(MAKE) VARIANT=mended design-file
	$(MAKE) -j4 --output-sync=target ci-function ci-function-shipped ci-flow ci-flow-shipped ci-five ci-five-shipped
