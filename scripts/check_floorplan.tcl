# Floorplan check

# Load the database
# The flow settings come from the environment that the flow's make gives.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict "setting $name" 0 "not set"
    return ""
  }
  return $::env($name)
}

# Collect cells and macros
set macros {}
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Check the routing layers
set top_layer [expr {$::env(CHECK_LEVEL) eq "sps_row" ? "M6" : "M7"}]
verdict "routing layers" [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] \
  "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], limit $top_layer"
set limit [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} { incr above; break }
  }
}
verdict "signal wires" [expr {$above == 0}] "$above nets routed above $top_layer"

# Check the SLVT share of cells
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
verdict "SLVT share" [expr {$counted > 0 && $share <= 32.0}] [format "%d of %d cells (%.1f%%), limit 32%%" $slvt $counted $share]

# Spare groups on the plan, complete and within reach
source flow/scripts/spare_plan.tcl
if {[catch {spare_plan $block} zones]} {
  verdict "spare plan" 0 $zones
  set zones {}
}
set planned 0
foreach zone $zones { incr planned [llength [lindex $zone 2]] }
set groups [spare_groups $block]
set incomplete 0
dict for {group roles} $groups {
  if {[llength [spare_incomplete $roles]]} { incr incomplete }
}
verdict "spare groups" [expr {$planned > 0 && [dict size $groups] == $planned && !$incomplete}] \
  [format "%d groups of %d planned (%s), %d incomplete, %.1f um2" [dict size $groups] $planned \
  [join [lmap zone $zones { llength [lindex $zone 2] }] " + "] $incomplete $spare_area]
if {[dict size $groups]} {
  set results [spare_reach $block $zones [lmap {group roles} $groups { spare_centre $roles }]]
  set worst {}
  foreach zone $zones result [lrange $results 0 end-1] {
    lassign $result distance cells name limit
    if {$cells && $distance > $limit} { lappend worst [format "%.2f um (%s) over %s" $distance $name $limit] }
  }
  set reach [tcl::mathfunc::max 0 {*}[lmap result [lrange $results 0 end-1] { lindex $result 0 }]]
  lassign [lindex $results end] outside outside_cells
  verdict "spare reach" [expr {![llength $worst]}] [format "farthest cell %.2f um from a group, limits %s um; %d cells in no zone, up to %.1f um%s" \
    $reach [join [lsort -unique [lmap zone $zones { lindex $zone 1 }]] /] $outside_cells $outside \
    [expr {[llength $worst] ? ", over: [lindex $worst 0]" : ""}]]
} else {
  verdict "spare reach" 0 "no spare groups"
}

if {$::env(CHECK_LEVEL) eq "sps_row"} {
  # Starting utilization
  set planned [expr {([setting ROW_CELL_AREA] + $macro_area) / $core_area}]
  verdict "starting utilization" [expr {abs($planned - [setting ROW_UTILIZATION]) <= 0.01}] \
    [format "%.3f planned for %.0f um2 of cells, target %s" $planned [setting ROW_CELL_AREA] [setting ROW_UTILIZATION]]
  set now [expr {($cell_area + $macro_area) / $core_area}]
  set own [expr {($cell_area - $spare_area + $macro_area) / $core_area}]
  verdict "placed utilization" [expr {$now <= 0.65}] \
    [format "%.3f with %.0f um2 of cells, %.3f without the %.1f um2 of spares, limit 0.65" $now $cell_area $own $spare_area]

  # Macros by bank and word
  set columns {}
  foreach inst $macros {
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.g_word\\?\[(\d+)\\?\]} [$inst getName] -> bank word]} {
      verdict "macro names" 0 "[$inst getName] has no bank and word"
      continue
    }
    dict set columns $bank $word $inst
  }
  set words [expr {[llength $macros] / 2}]
  set complete [expr {[llength $macros] % 2 == 0 && [dict size $columns] == 2}]
  foreach bank {0 1} {
    for {set word 0} {$word < $words} {incr word} {
      if {![dict exists $columns $bank $word]} { set complete 0 }
    }
  }
  verdict "macro count" $complete "[llength $macros] macros, two banks of $words words"

  if {$complete} {
    # Orientation: bank 0 pins east (MY), bank 1 pins west (R0)
    set wrong {}
    set upper [expr {($words + 1) / 2}]
    foreach bank {0 1} {
      for {set word 0} {$word < $words} {incr word} {
        set inst [dict get $columns $bank $word]
        set want [expr {$bank == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $want} { lappend wrong "[$inst getName] [$inst getOrient]" }
      }
    }
    verdict "macro orientation" [expr {![llength $wrong]}] \
      [expr {[llength $wrong] ? "[llength $wrong] wrong, first [lindex $wrong 0]" : "bank 0 MY, bank 1 R0"}]

    # Columns A, B, C, D from west to east, B and C back to back
    set x_of {}
    foreach {name bank first last} [list A 0 0 $upper B 1 0 $upper C 0 $upper $words D 1 $upper $words] {
      set xs {}
      for {set word $first} {$word < $last} {incr word} {
        lappend xs [[[dict get $columns $bank $word] getBBox] xMin]
      }
      dict set x_of $name [lsort -unique $xs]
    }
    set aligned 1
    dict for {name xs} $x_of { if {[llength $xs] != 1} { set aligned 0 } }
    set ordered [expr {$aligned && [dict get $x_of A] < [dict get $x_of B] && [dict get $x_of B] < [dict get $x_of C] && [dict get $x_of C] < [dict get $x_of D]}]
    set width [[[dict get $columns 0 0] getMaster] getWidth]
    set abutted [expr {$aligned && [dict get $x_of C] - [dict get $x_of B] == $width}]
    verdict "macro columns" [expr {$ordered && $abutted}] "x of A B C D: [lmap x [dict values $x_of] { format %.3f [um [lindex $x 0]] }]"

    # Word 0 of each column next to the control strip (north)
    set stacked 1
    foreach bank {0 1} {
      for {set word 1} {$word < $words} {incr word} {
        if {$word == $upper} continue
        if {[[[dict get $columns $bank $word] getBBox] yMax] > [[[dict get $columns $bank [expr {$word - 1}]] getBBox] yMin]} { set stacked 0 }
      }
    }
    verdict "macro stacking" $stacked "lower words north of higher words in every column"
  }

  # Keep-outs: no cell in a macro's halo
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
          [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
        incr intruders
        break
      }
    }
  }
  verdict "macro keep-outs" [expr {$intruders == 0}] "$intruders cells within the halo"

  # Pins: signals on the north edge on M5, clk on M6 at the centre
  set misplaced {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {![llength $pins]} { lappend misplaced "[$term getName] unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$term getName] eq "clk"} {
      set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
      set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
      if {$layer ne "M6" || [um $dx] > 1.0 || [um $dy] > 1.0} { lappend misplaced "clk on $layer off centre" }
    } elseif {$layer ne "M5" || [$box yMax] != [$die yMax]} {
      lappend misplaced "[$term getName] on $layer at y [um [$box yMax]]"
    }
  }
  verdict "pin sides" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : "signals north on M5, clk on M6 at the centre"}]

  # M6 share: the top's tracks are those in a band that no partition shape
  # comes near; at least a third, in every strap period and after mirroring
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box getDX] == [[$block getDieArea] dx]} { lappend bands [list [$box yMin] [$box yMax]] }
  }
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m6} { lappend shapes [list [$wire yMin] [$wire yMax]] }
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m6} { lappend shapes [list [$box yMin] [$box yMax]] }
      }
    }
  }
  set pitch [expr {round(0.064 * $dbu)}]
  set half_wire [expr {round(0.016 * $dbu)}]
  set spacing [expr {round(0.032 * $dbu)}]
  set height [$die dy]
  set top_tracks {}
  set total 0
  for {set y [expr {round(0.016 * $dbu)}]} {$y < $height} {incr y $pitch} {
    incr total
    set in_band 0
    foreach band $bands {
      if {$y - $half_wire >= [lindex $band 0] && $y + $half_wire <= [lindex $band 1]} { set in_band 1; break }
    }
    if {!$in_band} continue
    set clear 1
    foreach shape $shapes {
      if {$y + $half_wire + $spacing > [lindex $shape 0] && $y - $half_wire - $spacing < [lindex $shape 1]} { set clear 0; break }
    }
    if {$clear} { lappend top_tracks $y }
  }
  set share [expr {double([llength $top_tracks]) / $total}]
  set period [expr {84 * $pitch}]
  set worst 1.0
  for {set start 0} {$start + $period <= $height} {incr start $period} {
    set count 0
    foreach y $top_tracks { if {$y >= $start && $y < $start + $period} { incr count } }
    set worst [expr {min($worst, $count / 84.0)}]
  }
  set mirrored [lsort -integer [lmap y $top_tracks { expr {$height - $y} }]]
  set on_grid [expr {($height - round(0.032 * $dbu)) % $pitch == 0}]
  verdict "M6 share" [expr {$share >= 1.0 / 3 && $worst >= 1.0 / 3}] \
    [format "top keeps %d of %d tracks (%.1f%%), least in a 5.376 um period %.1f%%" [llength $top_tracks] $total [expr {100 * $share}] [expr {100 * $worst}]]
  verdict "M6 mirror" [expr {$on_grid && $mirrored eq [lsort -integer $top_tracks]}] \
    "the top's tracks are the same for R0 and MX copies, height [um $height] um"

  # Scan: every flop a scan flop with its enable from scan_en through
  # buffers, and the chains stitched
  set enable [[$block findBTerm scan_en] getNet]
  set plain 0
  set loose 0
  set checked {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} { incr plain }
    if {![string match SDFH* $name]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} { incr loose; continue }
    if {![dict exists $checked $net]} {
      set source $net
      set inversions 0
      while {$source ne $enable} {
        set driver [$source getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$cell getName]]} break
        if {[string match INV* [$cell getName]]} { incr inversions }
        set source [[[$driver getInst] findITerm A] getNet]
      }
      dict set checked $net [expr {$source eq $enable && $inversions % 2 == 0}]
    }
    if {![dict get $checked $net]} { incr loose }
  }
  verdict "scan flops" [expr {$plain == 0 && $loose == 0}] "$plain flops without scan, $loose scan flops off scan_en or off a chain"
}

if {$::env(CHECK_LEVEL) eq "sps_top"} {
  # Rows: eight, north row mirrored, south row upright, west to east
  set rows {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "sps_row" && [regexp {^u_row(\d)$} [$inst getName] -> number]} {
      dict set rows $number $inst
    }
  }
  verdict "row count" [expr {[dict size $rows] == 8 && [llength $macros] == 8}] "[dict size $rows] rows of [llength $macros] blocks"
  if {[dict size $rows] == 8} {
    set wrong {}
    for {set number 0} {$number < 8} {incr number} {
      set inst [dict get $rows $number]
      set want [expr {$number < 4 ? "MX" : "R0"}]
      if {[$inst getOrient] ne $want} { lappend wrong "u_row$number [$inst getOrient]" }
      if {$number % 4 && [[$inst getBBox] xMin] <= [[[dict get $rows [expr {$number - 1}]] getBBox] xMin]} { lappend wrong "u_row$number out of order" }
      if {$number < 4 && [[$inst getBBox] yMin] <= [[[dict get $rows [expr {$number + 4}]] getBBox] yMax]} { lappend wrong "u_row$number not north" }
    }
    verdict "row orientation" [expr {![llength $wrong]}] \
      [expr {[llength $wrong] ? "[llength $wrong] wrong, first [lindex $wrong 0]" : "u_row0 to u_row3 MX north, u_row4 to u_row7 R0 south, west to east"}]

    # Channels between neighbours at most 12 um; the two rows a whole number
    # of M6 strap periods apart, origins on the M5 and M6 pitches
    set widest 0.0
    for {set number 0} {$number < 8} {incr number} {
      if {$number % 4 == 3} continue
      set gap [um [expr {[[[dict get $rows [expr {$number + 1}]] getBBox] xMin] - [[[dict get $rows $number] getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
    }
    verdict "channels" [expr {$widest <= 12.0}] [format "widest channel %.2f um, limit 12" $widest]
    set aligned 1
    set step [expr {[[[dict get $rows 0] getBBox] yMin] - [[[dict get $rows 4] getBBox] yMin]}]
    if {$step % round(5.376 * $dbu)} { set aligned 0 }
    dict for {number inst} $rows {
      if {[[$inst getBBox] xMin] % round(0.048 * $dbu) || [[$inst getBBox] yMin] % round(0.064 * $dbu)} { set aligned 0 }
    }
    verdict "row grid" $aligned [format "rows %.3f um apart, origins on the M5 and M6 pitches" [um $step]]
  }

  # Pins: header, alert, clock and core reset west at the spine; ring and
  # scan south at the central channel
  set misplaced {}
  set spine_low [expr {[dict size $rows] == 8 ? [[[dict get $rows 4] getBBox] yMax] : 0}]
  set spine_high [expr {[dict size $rows] == 8 ? [[[dict get $rows 0] getBBox] yMin] : 0}]
  set channel_low [expr {[dict size $rows] == 8 ? [[[dict get $rows 5] getBBox] xMax] : 0}]
  set channel_high [expr {[dict size $rows] == 8 ? [[[dict get $rows 6] getBBox] xMin] : 0}]
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set pins [$term getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^(hdr_|alert_|clk$|rst_n$)} $name]} {
      # Within the spine or beside it, up to 10 um along the rows' west edges
      set slack [expr {round(10.0 * $dbu)}]
      if {[$box xMin] != [$die xMin] || $y < $spine_low - $slack || $y > $spine_high + $slack} { lappend misplaced "$name at [um $x] [um $y]" }
    } elseif {[$box yMin] != [$die yMin] || $x < $channel_low || $x > $channel_high} {
      lappend misplaced "$name at [um $x] [um $y]"
    }
  }
  verdict "pin sides" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : "west at the spine, south at the central channel"}]

  # Scan: every flop of the top a scan flop on a chain
  set plain 0
  set loose 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} { incr plain }
    if {[string match SDFH* $name] && [[$inst findITerm SI] getNet] eq "NULL"} { incr loose }
  }
  verdict "scan flops" [expr {$plain == 0 && $loose == 0}] "$plain flops without scan, $loose scan flops off a chain"
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
