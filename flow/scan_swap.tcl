set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend missing "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}_$suffix]
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ($master)"
    continue
  }

  # the twin has extra pins, so the flop is rebuilt under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

if {$missing ne {}} {
  error "flops without a scan twin: [join $missing {, }]"
}
puts "scan swap: $swapped flops now scan flops"
