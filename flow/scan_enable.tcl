set block [ord::get_db_block]
set fanout 24

proc place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most $size pins, in west and east halves, each run south to north
proc spatial_groups {pins size} {
  set placed {}
  foreach pin $pins {
    lappend placed [concat [list $pin] [place_of $pin]]
  }
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set groups {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set part [lsort -integer -index 2 $part]
    for {set start 0} {$start < [llength $part]} {incr start $size} {
      lappend groups [lrange $part $start [expr {$start + $size - 1}]]
    }
  }
  return $groups
}

set root [port_net scan_en]
set pins {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pins $iterm
  }
}

set level 0
while {[llength $pins] > $fanout} {
  set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
  set next {}
  set count 0
  foreach group [spatial_groups $pins $fanout] {
    if {$group eq {}} {
      continue
    }
    set name scan_en_l${level}_$count
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master ${name}_buf]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry pin x y
      $pin disconnect
      $pin connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr count
  }
  puts "scan_en tree level $level: $count buffers for [llength $pins] pins"
  set pins $next
  incr level
}
