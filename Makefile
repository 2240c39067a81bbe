# every result of the block is rebuilt from here; areas add their targets in mk/
BUILD ?= build
PYTHON ?= python3

.PHONY: all
all: test

-include tools/tools.mk
-include mk/*.mk

# the README's test command: sign-off of the function, the flow through
# global placement with its checks, and equivalence of the placed netlist
.PHONY: ci lock function
lock:
	signoff lock

function:
	signoff run signoff/kasai_msg.toml --only lock,design,bench,mutants --out $(BUILD)/ci/function

ci: lock
	$(MAKE) model-test
	$(MAKE) function
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-placement
	$(MAKE) eqcheck
	$(MAKE) early
