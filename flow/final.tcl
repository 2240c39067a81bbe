# resistance above M7
# the platform gives M8 and M9 none, which stops the drop analysis of the mesh, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source $::env(FLOW_DIR)/via_resistance.tcl
