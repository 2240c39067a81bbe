source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(core) left bottom right top

# one region a band, holding the cells of that band's units; global placement
# keeps every other cell out of a region, so port buffers and ties get a
# channel along the core edges and between the bands
set channel $::env(BAND_CHANNEL)
foreach band $::floorplan(bands) {
  lassign $::floorplan(band,$band) low high
  set region [odb::dbRegion_create $block band_$band]
  $region setRegionType $::env(BAND_REGION_TYPE)
  odb::dbBox_create $region [expr {round(($left + $channel) * $dbu)}] [expr {round(($low + $channel / 2.0) * $dbu)}] \
    [expr {round(($right - $channel) * $dbu)}] [expr {round(($high - $channel / 2.0) * $dbu)}]
  set group [odb::dbGroup_create $region band_$band]
  foreach unit $::floorplan(units,$band) {
    set group_of($unit) $group
  }
}

set members 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^([^./]+)[./]} [$inst getName] -> unit] && [info exists group_of($unit)]} {
    $group_of($unit) addInst $inst
    incr members
  }
}
puts "bands: $members cells placed under region guides"
