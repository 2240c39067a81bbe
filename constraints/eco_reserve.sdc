
# reserve for metal-only ECOs, in the layout's constraints only
# the closure keeps 100 ps of setup slack beyond sign-off's at the register read data and at the interrupt's
# first crossing flop, where an ECO ORs a new term in front of the D pin with one spare gate and its wires;
# sign-off and the hand-off views read func.sdc alone
set_clock_uncertainty -setup 125 [get_pins -of_objects [get_cells {u_regs.read_data* u_cdc.irq_core*}] -filter "name == CLK"]
