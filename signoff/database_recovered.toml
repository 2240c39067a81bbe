# leakage recovery changes flavours alone: against the closed database, ports, logic, placement, pins, outline,
# the clock tree and the wires on every routing layer stay as they were
[frozen]
start = "$build/flow/final/kasai_msg.def"
keep = ["ports", "logic", "placement", "pins", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
