# extraction of a routed layout as sign-off runs it, from its DEF, with the rules and cut resistances
# that sign-off takes; the router's own extractor read about a tenth more capacitance on the same wires
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
