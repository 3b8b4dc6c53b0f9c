# Spare cell groups

source flow/scripts/spare_plan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the logic Vt and the scan flop master
set vt_counts {}
set flop_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[spare_physical $master]} continue
  set name [$master getName]
  if {[string match SDFH* $name]} {
    dict incr flop_counts $name
  } elseif {![regexp {^(DFF|DHL|DLL|ICG|TIE)} $name] && [regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    dict incr vt_counts $vt
  }
}
if {![dict size $vt_counts] || ![dict size $flop_counts]} {
  utl::error FLW 1401 "Spare cells: no logic cells or no scan flops to take the masters from."
}
set vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $vt_counts] 0]
set flop_master [$db findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]]

# Pick the smallest usable master of each function
set masters {}
foreach {role function count} [spare_contents] {
  if {$role eq "flop"} {
    dict set masters $role $flop_master
    continue
  }
  set best NULL
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name]} continue
      set unusable 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { set unusable 1 }
      }
      if {$unusable} continue
      if {$best eq "NULL" || [$master getWidth] < [$best getWidth]} { set best $master }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 1402 "Spare cells: no usable $function master in the $vt flavour."
  }
  dict set masters $role $best
}
utl::info FLW 1403 "Spare cells: [join [lmap role [dict keys $masters] { [dict get $masters $role] getName }] {, }]."

# Find the clock, scan enable and supply nets
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { dict set supplies [$net getSigType] $net }
}
if {$clock_net eq "NULL" || $enable_net eq "NULL" || [dict size $supplies] != 2} {
  utl::error FLW 1404 "Spare cells: clk or scan_en drives no net, or the supplies are not one POWER and one GROUND net."
}

# Plan the groups
set zones [spare_plan $block]
set anchors [concat {*}[lmap zone $zones { lindex $zone 2 }]]
if {![llength $anchors]} {
  utl::error FLW 1405 "Spare cells: the plan holds no group."
}

# List a group's cells
set order {}
set length 0
foreach {role function count} [spare_contents] {
  for {set index 0} {$index < $count} {incr index} {
    set name [expr {$count > 1 ? "${role}_$index" : $role}]
    lappend order $name [dict get $masters $role]
    incr length [[dict get $masters $role] getWidth]
  }
}
set row_height [[dict get $masters inv] getHeight]

# Create the groups
# NAND2 inputs are tied high and all others low, so that a NAND2 or a NOR2
# can serve as an inverter with one input moved. The flop's SE follows
# scan_en, since a tied SE would stop the chain from shifting through it.
# Gates and ties are dont_touch; the flop is not, or the tree builder stops
# on it (ODB-0370). Supply pins are connected here, because global_connect
# skips dont_touch cells (ODB-0383).
set group 0
set spare_area 0.0
foreach anchor $anchors {
  lassign $anchor anchor_x anchor_y
  set prefix [format spare_%02d $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]

  set x [expr {$anchor_x - $length / 4}]
  set y $anchor_y
  set placed 0
  foreach {name master} $order {
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    set role [lindex [split $name _] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        $iterm connect [dict get $supplies [$iterm getSigType]]
        continue
      }
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$role eq "flop"} {
        switch $pin {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          D { $iterm connect $low }
        }
      } else {
        $iterm connect [expr {$role eq "nand2" ? $high : $low}]
      }
    }
    if {$role eq "tiehi"} { [$inst findITerm H] connect $high }
    if {$role eq "tielo"} { [$inst findITerm L] connect $low }
    if {$role ne "flop"} { $inst setDoNotTouch 1 }

    # Start a second row once half the group is laid
    # Two rows of about equal length, centred on the anchor, leave detailed
    # placement little to move.
    if {$placed >= $length / 2 && $y == $anchor_y} {
      set x [expr {$anchor_x - $length / 4}]
      set y [expr {$anchor_y - $row_height}]
    }
    $inst setLocation [expr {round($x)}] $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    incr placed [$master getWidth]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr group
}
utl::info FLW 1406 [format "Spare cells: %d groups of %d cells and two ties, %.1f um2, in %s." \
  $group [expr {[llength $order] / 2 - 2}] $spare_area [join [lmap zone $zones { llength [lindex $zone 2] }] " + "]]
