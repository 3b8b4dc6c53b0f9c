# Spare group plan

# Contents of a group
# Each entry gives the role, the function and the count. The flop role takes
# the design's scan flop master, the others the smallest usable master of
# their function.
proc spare_contents {} {
  return {
    inv INV 2
    buf BUF 2
    nand2 NAND2 2
    nor2 NOR2 2
    aoi22 AOI22 1
    oai22 OAI22 1
    ao21 AO21 1
    xor2 XOR2 1
    or4 OR4 4
    flop SDFH 1
    tiehi TIEHI 1
    tielo TIELO 1
  }
}

# Cells with no logic of their own
# Tie cells are of type CORE_TIEHIGH and CORE_TIELOW, and count as logic.
proc spare_physical {master} {
  return [expr {[$master isBlock] || ![string match CORE* [$master getType]] ||
    [regexp {^(TAPCELL|FILLER|FILL|DECAP)} [$master getName]]}]
}

# Read a flow setting
proc spare_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare plan: setting $name is not set"
  }
  return $::env($name)
}

# Free rectangles of the core
# The placement rows are cut around every block and its halo, so the free
# space is read from them. Rows at one height whose spans equal those of the
# rows below extend the same rectangle.
proc spare_free_rects {block} {
  set levels {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set rects {}
  set open {}
  set top ""
  foreach y0 [lsort -integer [dict keys $levels]] {
    set spans [lsort -integer -index 0 [dict get $levels $y0]]
    set y1 [lindex $spans 0 2]
    set next {}
    foreach span $spans {
      set key [lrange $span 0 1]
      if {$y0 == $top && [dict exists $open $key]} {
        dict set next $key [dict get $open $key]
        dict unset open $key
      } else {
        dict set next $key $y0
      }
    }
    dict for {key start} $open {
      lappend rects [list [lindex $key 0] $start [lindex $key 1] $top]
    }
    set open $next
    set top $y1
  }
  dict for {key start} $open {
    lappend rects [list [lindex $key 0] $start [lindex $key 1] $top]
  }
  return $rects
}

# Anchors that bring every point of a rectangle within reach
# The rectangle is split into nx by ny equal cells with an anchor at each
# centre; a cell's corner is then w/2nx + h/2ny away (Manhattan). The fewest
# anchors that keep this within the reach are taken.
proc spare_cover {rect reach dbu} {
  lassign $rect x0 y0 x1 y1
  set width [expr {($x1 - $x0) / double($dbu)}]
  set height [expr {($y1 - $y0) / double($dbu)}]
  set best {}
  for {set ny 1} {$ny <= 64} {incr ny} {
    set left [expr {$reach - $height / (2.0 * $ny)}]
    if {$left <= 0} continue
    set nx [expr {max(1, int(ceil($width / (2.0 * $left) - 1e-9)))}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  lassign $best nx ny
  set anchors {}
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend anchors [list [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / double($nx))}] \
        [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / double($ny))}]]
    }
  }
  return $anchors
}

# Zones and anchors of the level
# Returns a list of zones, each {rect limit anchors}. SPARE_PLAN grid covers
# every free rectangle at SPARE_REACH (the row's bands and strip). SPARE_PLAN
# spine covers only the widest free band that spans the core: from its west
# end over the length that the top's cells fill at the placement density at
# SPARE_REACH, and the rest at SPARE_SPINE_REACH.
proc spare_plan {block} {
  set dbu [$block getDbUnitsPerMicron]
  set rects [spare_free_rects $block]
  set zones {}
  switch [spare_setting SPARE_PLAN] {
    grid {
      foreach rect $rects {
        lappend zones [list $rect [spare_setting SPARE_LIMIT] [spare_cover $rect [spare_setting SPARE_REACH] $dbu]]
      }
    }
    spine {
      set core [$block getCoreArea]
      set spine {}
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 > [$core xMin] || $x1 < [$core xMax] || $y0 <= [$core yMin] || $y1 >= [$core yMax]} continue
        if {$spine eq "" || $y1 - $y0 > [lindex $spine 3] - [lindex $spine 1]} { set spine $rect }
      }
      if {$spine eq ""} {
        error "spare plan: no free band between blocks spans the core"
      }
      lassign $spine x0 y0 x1 y1
      set height [expr {($y1 - $y0) / double($dbu)}]
      set length [expr {[spare_setting TOP_CELL_AREA] / [spare_setting PLACE_DENSITY] / $height}]
      set split [expr {min($x1, $x0 + round($length * $dbu))}]
      set west [list $x0 $y0 $split $y1]
      lappend zones [list $west [spare_setting SPARE_LIMIT] [spare_cover $west [spare_setting SPARE_REACH] $dbu]]
      if {$split < $x1} {
        set east [list $split $y0 $x1 $y1]
        lappend zones [list $east [spare_setting SPARE_SPINE_LIMIT] [spare_cover $east [spare_setting SPARE_SPINE_REACH] $dbu]]
      }
    }
    default {
      error "spare plan: SPARE_PLAN must be grid or spine, not [spare_setting SPARE_PLAN]"
    }
  }
  return $zones
}

# Spare cells by group
# Returns a dict from group number to a dict from role to instances.
proc spare_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)} [$inst getName] -> group role]} continue
    dict lappend groups [scan $group %d] $role $inst
  }
  set sorted {}
  foreach group [lsort -integer [dict keys $groups]] {
    set roles {}
    foreach {role inst} [dict get $groups $group] { dict lappend roles $role $inst }
    dict set sorted $group $roles
  }
  return $sorted
}

# Centre of a group, the mean of its cells' centres
proc spare_centre {roles} {
  set x 0.0
  set y 0.0
  set count 0
  dict for {role insts} $roles {
    foreach inst $insts {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Missing or wrong cells of a group
proc spare_incomplete {roles} {
  set faults {}
  foreach {role function count} [spare_contents] {
    set insts [expr {[dict exists $roles $role] ? [dict get $roles $role] : {}}]
    if {[llength $insts] != $count} {
      lappend faults "$role [llength $insts] of $count"
      continue
    }
    foreach inst $insts {
      if {![string match ${function}x* [[$inst getMaster] getName]]} {
        lappend faults "[$inst getName] is [[$inst getMaster] getName]"
      }
    }
  }
  set known [lmap {role function count} [spare_contents] { set role }]
  foreach role [dict keys $roles] {
    if {$role ni $known} { lappend faults "unknown role $role" }
  }
  return $faults
}

# Largest distance from a logic cell to its nearest group, by zone
# Returns a list of {worst_um cells cell_name limit} for each zone and one
# more entry, with an empty limit, for cells in no zone. Distances are
# Manhattan, from the cell's centre to the group's.
proc spare_reach {block zones centres} {
  set dbu [$block getDbUnitsPerMicron]
  set results {}
  for {set zone 0} {$zone <= [llength $zones]} {incr zone} {
    lappend results [list 0.0 0 "" [expr {$zone < [llength $zones] ? [lindex $zones $zone 1] : ""}]]
  }
  foreach inst [$block getInsts] {
    if {[spare_physical [$inst getMaster]] || [string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    set zone [llength $zones]
    for {set index 0} {$index < [llength $zones]} {incr index} {
      lassign [lindex $zones $index 0] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set zone $index; break }
    }
    lassign [lindex $results $zone] worst cells name limit
    set distance [expr {$nearest / double($dbu)}]
    if {$distance > $worst} {
      set worst $distance
      set name [$inst getName]
    }
    lset results $zone [list $worst [incr cells] $name $limit]
  }
  return $results
}
