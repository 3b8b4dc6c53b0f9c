# Register file clocks

# Clock the register files ahead of the flops
# The register files take 50 ps of hold on every input and give read data
# 218 ps after their clock at every corner. Their inputs come straight from
# flops, so clocking them ahead of the register tree covers that hold
# without buffers, and the read path gains the same time. Each macro port
# has a clock gate of its own beside its clock pin, and each column a
# buffer that drives the gates from the clock port.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set column_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Find each macro's two clock gates and group the macros by column
set columns {}
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pair {}
  foreach name {rclk wclk} {
    set gate NULL
    set net [[$inst findITerm $name] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] ne "NULL"} {
      utl::error FLW 1112 "Register file clocks: [$inst getName]/$name has no clock gate, or its gate is still on the tree."
    }
    lappend pair $gate
  }
  dict set gates $inst $pair
  dict lappend columns [lindex [$inst getLocation] 0] $inst
}

# Find a place for a macro's clock gates
# The gates stand a few microns into the logic band beside the clock pins,
# one above the other. Right at the macro's edge the supply rails end and
# are fed from one side only, and cells there read the row's worst IR drop.
set inset [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc clock_gate_site {inst inset} {
  set box [[$inst findITerm rclk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [$inst getBBox]
  if {$pin_x < ([$macro xMin] + [$macro xMax]) / 2} {
    return [list [expr {$pin_x - $inset}] $pin_y]
  }
  return [list [expr {$pin_x + $inset}] $pin_y]
}

# Drive each column's gates and place them
set column 0
dict for {x insts} $columns {
  set column_net [odb::dbNet_create $block macro_clk_$column]
  $column_net setSigType CLOCK
  set column_buffer [odb::dbInst_create $block $column_master macro_clkbuf_$column]
  [$column_buffer findITerm A] connect $port_net
  [$column_buffer findITerm Y] connect $column_net

  set sum_y 0
  foreach inst $insts {
    lassign [clock_gate_site $inst $inset] site_x site_y
    incr sum_y $site_y
    set offset 0
    foreach gate [dict get $gates $inst] {
      [$gate findITerm CLK] connect $column_net
      $gate setLocation $site_x [expr {$site_y + $offset}]
      $gate setPlacementStatus PLACED
      incr offset $row_height
    }
  }
  $column_buffer setLocation $site_x [expr {$sum_y / [llength $insts]}]
  $column_buffer setPlacementStatus PLACED
  utl::info FLW 1113 "Register file clocks: column $column drives the gates of [llength $insts] macros."
  incr column
}
