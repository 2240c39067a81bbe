# gate-level runs of a netlist in four states from X, with the cells' specify blocks off
NETLIST_SIM_FLAGS ?= -nospecify --timescale 1ns/1ps --seed 1
netlist_sim = $(SIMULATOR) sim $(NETLIST_SIM_FLAGS) --top $(1) -f $(2) > $(3) 2>&1
