# every result of the block is rebuilt from here; areas add their targets in mk/
BUILD ?= build
PYTHON ?= python3

.PHONY: all
all: test

-include tools/tools.mk
-include mk/*.mk
