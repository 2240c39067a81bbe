# the 1.25 GHz grade, an 800 ps core period

# a buffer drives every scan output that no inverter drives
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_R
