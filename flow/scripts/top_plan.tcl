# Top level array plan

# Two rows of four partitions stand around the spine, with channels of
# TOP_CHANNEL between them and half a channel along the die's edges. The
# spine is at least TOP_SPINE high, and the two rows of partitions stand a
# whole number of M6 strap periods (5.376 um) apart, so that their supply
# straps and the top's M6 bands line up. Origins lie on the M5 pitch in x and
# the M6 pitch in y.
proc top_plan {core_lx core_ly row_width row_height} {
  set channel $::env(TOP_CHANNEL)
  set edge [expr {$channel / 2.0}]
  set period 5.376
  set spine [expr {ceil(($row_height + $::env(TOP_SPINE)) / $period) * $period - $row_height}]
  set south_y [expr {ceil(($core_ly + $edge) / 0.064) * 0.064}]
  set north_y [expr {$south_y + $row_height + $spine}]
  set west_x [expr {ceil(($core_lx + $edge) / 0.048) * 0.048}]
  return [dict create channel $channel edge $edge spine $spine south_y $south_y north_y $north_y \
    west_x $west_x step [expr {$row_width + $channel}] axis [expr {($south_y + $row_height + $north_y) / 2.0}] \
    east_x [expr {$west_x + 4 * $row_width + 3 * $channel}] top_y [expr {$north_y + $row_height}]]
}

# Size of the row master
proc row_size {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sps_row]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
