# spares of a dense layout stay where placement left them: on bands placed at 71% the re-placement inside the
# tree's repair carried whole islands up to 44 um from their sites
if {[info exists ::env(SPARE_HOLD)] && $::env(SPARE_HOLD)} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare.* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "spares: $held spare cells held where placement left them"
}

source [file join [file dirname [info script]] clock_tree.tcl]

# tree below the trunk
# the builder keeps the trunk, which is dont_touch, and balances every branch below it, gated ones included; naming
# the branch nets with -clk_nets instead left each gated net unbalanced and tripled the hold buffers
set ::env(CTS_ARGS) [list \
  -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -apply_ndr half]
