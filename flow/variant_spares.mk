# release 1.3: release 1.2's RTL and pins, with spare cells for metal-only ECOs placed after global placement

# release 1.0's signal pins, placed where 1.0 has them
export FROZEN_PINS = $(FLOW_DIR)/pins_release10.tcl

# islands of spare gates and flops (the spare plan in the specification)
export SPARE_PLAN = $(FLOW_DIR)/spares.tcl

# ends that an ECO in the register block is likeliest to lengthen keep a floor of one spare gate and its wire
export RECOVER_ECO_ENDS = u_regs.* u_cdc.irq_core*
export RECOVER_ECO_MARGIN = 60
