read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set changed {}
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] \n] {
  dict set changed $name 1
}
close $list

# held wiring
# every net outside the change keeps its wires as special wiring, which the router treats as fixed metal
# and never moves; only the changed nets have no wires and are routed
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      error "eco01: changed net [$net getName] still has wires"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco01: $held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

# the route of the changed nets, on the signal layers
source $::env(FLOW_DIR)/global_route_layers.tcl
global_route -congestion_iterations 50 -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(ECO_DRC_REPORT) -verbose 1

write_def $::env(ECO_ROUTED_DEF)

# a violation left against held wiring can only be cleared by another spare
set drc [open $::env(ECO_DRC_REPORT)]
set left [regexp -all {violation type:} [read $drc]]
close $drc
if {$left} {
  error "eco01: $left routing violations left, see $::env(ECO_DRC_REPORT)"
}
