# every result of the block is rebuilt from here; areas add their targets in mk/
PYTHON ?= python3

# grades
# GRADE names the core clock in MHz: 1172 is release 1.0 in build/, 1250 the 1.25 GHz grade in a folder of its own
GRADE ?= 1172
ifeq ($(GRADE),1172)
CORE_PERIOD_PS := 853.333
BUILD ?= build
SIGNOFF_NAME := kasai_msg
SIGNOFF_DESIGN := design.json
else ifeq ($(GRADE),1250)
CORE_PERIOD_PS := 800
BUILD ?= build/grade1250
SIGNOFF_NAME := kasai_msg-1250
SIGNOFF_DESIGN := $(BUILD)/design.json
else
$(error GRADE is 1172 or 1250)
endif
export GRADE CORE_PERIOD_PS
SIGNOFF_VARIANT := $(if $(filter-out 1172,$(GRADE)),-D grade=$(GRADE) -D suffix=-$(GRADE) -D build=$(BUILD) \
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
.PHONY: ci ci-function ci-flow lock function
lock:
	signoff lock

function: $(SIGNOFF_DESIGN)
	signoff run signoff/kasai_msg.toml $(SIGNOFF_VARIANT) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(BUILD)/ci/function

# a grade's design file is release 1.0's with the grade's core period, so that its bench, power and target follow it
ifneq ($(SIGNOFF_DESIGN),design.json)
$(SIGNOFF_DESIGN): design.json Makefile
	mkdir -p $(@D)
	$(PYTHON) -c "import json, sys; design = json.load(open('design.json')); \
		design['clocks'][0].update(period_ns=$(CORE_PERIOD_PS) / 1000, target_ns=$(CORE_PERIOD_PS) / 1000); \
		json.dump(design, sys.stdout, indent=2)" > $@
endif

ci-function: function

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
	$(MAKE) check-placement-selftest backend-scripts-selftest views-compare-selftest drc-windows-selftest
	$(MAKE) -j2 --output-sync=target ci-function ci-flow
