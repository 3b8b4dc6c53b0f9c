# Join the spine's outermost rails to their M5 straps

# pdngen ends each M5 strap of the core grid 20 nm short of the half-height
# of the outermost rail of its net, where it meets a partition's halo. The
# M2 to M5 stack there is then no longer enclosed by M5 and pdngen removes
# it (PDN-0195). On the spine's lowest rail, at the south rows' halo, that
# left 97 straps without their last stack, and the cells on that rail drew
# their current along M1 and M2 from the next rail up: the top's worst IR
# drop lay there (runs/top_ir.rst).
#
# For each such strap end, this hook lengthens the strap by a patch of M5
# that encloses the rail, and copies the strap's nearest stack of its own
# net onto the rail. A strap end is taken only where the rail crosses the
# strap's width and lies within one rail pitch of the strap's end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round(0.54 * $dbu)}]
set margin [expr {round(0.03 * $dbu)}]

proc rail_stack_vias {vias x_min x_max y} {
  set found {}
  foreach via $vias {
    if {[$via xMin] >= $x_min && [$via xMax] <= $x_max && [$via yMin] <= $y && [$via yMax] >= $y} {
      lappend found $via
    }
  }
  return $found
}

set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        # Only the rail stacks, M2 to M5
        if {[[[$box getBlockVia] getBottomLayer] getName] in {M2 M3 M4}} {
          lappend vias $box
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getDX] > [$box getDY]} {
        lappend rails $box
      } elseif {$layer eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list $swire $box]
      }
    }
  }
  foreach strap $straps {
    lassign $strap swire box
    set x_min [$box xMin]
    set x_max [$box xMax]
    foreach end {low high} {
      # The outermost rail that lies just beyond or at the strap's end
      # Two rails can qualify at an end. Taking the one that came last left
      # the spine's top rail without a stack on every strap, and two clock
      # buffers on it gave the top's worst drop (1.74% in the release 1.2
      # build).
      set rail_y ""
      foreach rail $rails {
        if {[$rail xMin] > $x_min || [$rail xMax] < $x_max} continue
        set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        if {$end eq "low" && $y >= [$box yMin] - $pitch && $y < [$box yMin] + $margin} {
          if {$rail_y eq "" || $y < $rail_y} { set rail_y $y }
        }
        if {$end eq "high" && $y <= [$box yMax] + $pitch && $y > [$box yMax] - $margin} {
          if {$rail_y eq "" || $y > $rail_y} { set rail_y $y }
        }
      }
      if {$rail_y eq ""} continue
      if {[llength [rail_stack_vias $vias $x_min $x_max $rail_y]] > 0} continue
      # The strap's stack nearest to that end, as the pattern
      set best ""
      set best_distance ""
      foreach via $vias {
        if {[$via xMin] < $x_min || [$via xMax] > $x_max} continue
        set via_y [expr {([$via yMin] + [$via yMax]) / 2}]
        set distance [expr {abs($via_y - $rail_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $via_y
          set best_distance $distance
        }
      }
      if {$best eq ""} continue
      set pattern [rail_stack_vias $vias $x_min $x_max $best]
      if {[llength $pattern] != 3} {
        utl::error FLW 1135 [format "Top grid: the %s strap at %.3f um has %d vias in its stack at %.3f um, not 3." \
          $net_name [expr {$x_min / double($dbu)}] [llength $pattern] [expr {$best / double($dbu)}]]
      }
      set shift [expr {$rail_y - $best}]
      set enclosure_low [expr {$rail_y}]
      set enclosure_high [expr {$rail_y}]
      foreach via $pattern {
        lassign [$via getViaXY] via_x via_y
        odb::dbSBox_create $swire [$via getBlockVia] $via_x [expr {$via_y + $shift}] STRIPE
        set enclosure_low [expr {min($enclosure_low, [$via yMin] + $shift)}]
        set enclosure_high [expr {max($enclosure_high, [$via yMax] + $shift)}]
      }
      if {$end eq "low"} {
        odb::dbSBox_create $swire [$box getTechLayer] $x_min $enclosure_low $x_max [$box yMin] STRIPE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] $x_min [$box yMax] $x_max $enclosure_high STRIPE
      }
      incr added
    }
  }
}
utl::info FLW 1134 "Top grid: $added M5 strap ends joined to the outermost rail of their net."
