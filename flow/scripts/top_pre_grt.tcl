# Top global routing

# Lay each H-tree drop as one straight M7 guide
# Global routing counts no vertical capacity over the partitions, so it took
# the drops down the partition edges and back along M6 bands, up to 37 um
# each way, and the taps spread by 22 ps. The drop nets' guides are replaced
# by the driver's and pins' own gcells and one M7 column over the pins; the
# detailed router, which sees the real shapes, then routes them straight.
proc ::sps_straight_drops {} {
  set block [ord::get_db_block]
  set m6 [[$block getTech] findLayer M6]
  set m7 [[$block getTech] findLayer M7]
  foreach net [$block getNets] {
    if {![string match clk_tap* [$net getName]]} { continue }
    set guides [$net getGuides]
    if {![llength $guides]} { continue }

    # Find the gcells of the driver and of the pins
    set gcell 0
    foreach guide $guides {
      set box [$guide getBox]
      set size [expr {min([$box dx], [$box dy])}]
      if {$gcell == 0 || $size < $gcell} { set gcell $size }
    }
    set ends {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend ends [list $x $y [$iterm isOutputSignal]]
    }
    set pins [lsearch -all -inline -index 2 -integer $ends 0]
    if {[llength $pins] != 2} {
      utl::error FLW 1120 "Top H-tree: [$net getName] has [llength $pins] partition clock pins, not two."
    }

    # Replace the guides by a stack at the driver and M6 at the pins
    # Keeping the global router's own guides at the ends left a stack
    # without M4 and M5 at the driver, or a lone M5 guide beside a pin, once
    # the gated row's views came in, and the detailed router stopped on them
    # (DRT-0218, DRT-0229). The driver's gcell gets a guide on every layer
    # from M1 to M6, and each partition pin, which is on M6, an M6 guide.
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    set origin_x [[$block getDieArea] xMin]
    set origin_y [[$block getDieArea] yMin]
    foreach end $ends {
      lassign $end x y driver
      set gx [expr {$origin_x + (($x - $origin_x) / $gcell) * $gcell}]
      set gy [expr {$origin_y + (($y - $origin_y) / $gcell) * $gcell}]
      set box [odb::new_Rect $gx $gy [expr {$gx + $gcell}] [expr {$gy + $gcell}]]
      if {$driver} {
        for {set level 1} {$level <= 6} {incr level} {
          set layer [[$block getTech] findLayer M$level]
          set upper [[$block getTech] findLayer M[expr {min($level + 1, 6)}]]
          set guide [odb::dbGuide_create $net $layer $upper $box 0]
          $guide setIsConnectedToTerm [expr {$level == 1}]
        }
      } else {
        set guide [odb::dbGuide_create $net $m6 $m6 $box 0]
        $guide setIsConnectedToTerm 1
      }
    }

    # Run one M7 column, three gcells wide, from the driver to both pins
    # Boxes are snapped to the gcell grid, which starts at the die's corner.
    set column [lindex $pins 0 0]
    set column_index [expr {($column - $origin_x) / $gcell}]
    set ys [lmap end $ends {lindex $end 1}]
    set x0 [expr {$origin_x + ($column_index - 1) * $gcell}]
    set x1 [expr {$origin_x + ($column_index + 2) * $gcell}]
    set y0 [expr {$origin_y + (([tcl::mathfunc::min {*}$ys] - $origin_y) / $gcell) * $gcell}]
    set y1 [expr {$origin_y + (([tcl::mathfunc::max {*}$ys] - $origin_y) / $gcell + 1) * $gcell}]
    odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $x0 $y0 $x1 $y1] 0

    # Join each end to the column on M6
    foreach end $ends {
      lassign $end x y
      set left [expr {(min($x, $column) - $origin_x) / $gcell}]
      set right [expr {(max($x, $column) - $origin_x) / $gcell}]
      set row [expr {($y - $origin_y) / $gcell}]
      set box [odb::new_Rect [expr {$origin_x + ($left - 1) * $gcell}] [expr {$origin_y + $row * $gcell}] \
        [expr {$origin_x + ($right + 2) * $gcell}] [expr {$origin_y + ($row + 1) * $gcell}]]
      odb::dbGuide_create $net $m6 $m7 $box 0
      odb::dbGuide_create $net $m6 $m6 $box 0
    }
    utl::info FLW 1121 [format "Top H-tree: %s guided as one M7 drop at x %.3f um." [$net getName] \
      [expr {$column / double([$block getDbUnitsPerMicron])}]]
  }
}

# Keep a fifth of the slew limit in hand at global route
# Routed slew read up to 14% above the global-route estimate on the long
# nets from the south ring pins to their input buffers in the spine.
set ::env(SLEW_MARGIN) 20

# Accept the overflow at the partitions' clock pins in every routing call
# Global routing counts no capacity in the gcells of the partitions' M6
# clock pins and reports an overflow of one there. The flow's incremental
# calls take no -allow_congestion of their own, so the command is wrapped to
# add it. Detailed routing is judged by its own violation count.
if {[info commands ::sps_global_route] eq ""} {
  rename ::global_route ::sps_global_route
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::sps_global_route {*}$args
    if {"-start_incremental" ni $args} {
      ::sps_straight_drops
    }
  }
}
