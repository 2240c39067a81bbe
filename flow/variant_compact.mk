# release 2.0: release 1.3's netlist, spares and ECO reserve on an outline derived for a die of at most 23,300 um2
# (the plan's section "Release 2.0 outline"); the outline and bands come from floorplan.py (FLOORPLAN_ARGS, Makefile)

# release 1.0's signal pins, each on its edge in 1.0's order, spread over this outline
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_ordered.tcl
export PIN_ORDER_FROM = $(FLOW_DIR)/pins_release10.tcl

# release 1.3's spare plan, with band A's mix revised from ECO 01's use
export SPARE_PLAN = $(FLOW_DIR)/spares.tcl
export SPARE_MIX = $(FLOW_DIR)/spares_mix_compact.tcl

# release 1.3's recovery floors at the ends that an ECO in the register block is likeliest to lengthen
export RECOVER_ECO_ENDS = u_regs.* u_cdc.irq_core*
export RECOVER_ECO_MARGIN = 60
