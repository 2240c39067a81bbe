# release 2.0: release 1.3's netlist, spares and ECO reserve on an outline derived for a die of at most 23,300 um2
# (the plan's section "Release 2.0 outline"); the outline and bands come from floorplan.py (FLOORPLAN_ARGS, Makefile)

# release 1.0's signal pins, each on its edge in 1.0's order, spread over this outline
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_ordered.tcl
export PIN_ORDER_FROM = $(FLOW_DIR)/pins_release10.tcl

# release 1.3's spare plan, with band A's mix revised from ECO 01's use
export SPARE_PLAN = $(FLOW_DIR)/spares.tcl
export SPARE_MIX = $(FLOW_DIR)/spares_mix_compact.tcl
# island sites chosen for the reach of each band's open area: 1.3's lattice, on these narrower bands, left band C's
# upper west corner 36 um and band D2's 27 um from an island, against 26 and 18 um on 1.3
export SPARE_SITES = $(FLOW_DIR)/spare_sites.tcl
# spare cells are fixed where placement left them before the tree is built: on bands placed at 71% the tree's
# repair placed the cells again and carried whole islands up to 44 um out of their sites (Place 11, run 4)
export SPARE_HOLD = 1

# release 1.3's recovery floors at the ends that an ECO in the register block is likeliest to lengthen
export RECOVER_ECO_ENDS = u_regs.* u_cdc.irq_core*
export RECOVER_ECO_MARGIN = 60
