# release 1.2: release 1.0's RTL with every memory clock gated to its accesses, at release 1.0's period

# release 1.0's signal pins, placed where 1.0 has them (make frozen-pins writes the file from 1.0's closed DEF)
export FROZEN_PINS = $(FLOW_DIR)/pins_release10.tcl
