# the 1.25 GHz grade, an 800 ps core period

# a buffer drives every scan output that no inverter drives
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_R

# release 1.0's signal pins, placed where 1.0 has them (make frozen-pins writes the file from 1.0's closed DEF)
export FROZEN_PINS = $(FLOW_DIR)/pins_release10.tcl
