# every result of the block is rebuilt from here; areas add their targets in mk/
BUILD ?= build
PYTHON ?= python3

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

function:
	signoff run signoff/kasai_msg.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/ci/function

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
	$(MAKE) check-placement-selftest backend-scripts-selftest
	$(MAKE) -j2 --output-sync=target ci-function ci-flow
