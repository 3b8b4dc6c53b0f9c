# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $term connect $net
  }
  return $net
}

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
    $term connect $net
  }
  return $net
}

# Find the source behind a net through buffers
proc source_cell {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} { return [$master getName] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Detach an output port and remove the ties and buffers left driving nothing
proc detach_output {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  $term disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL"} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} return
    set next [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Order registers along a loop
# The east half is walked north to south and the west half south to north,
# in serpentine stripes, so a chain starts and ends near the north edge.
proc loop_order {block insts stripe} {
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set east {}
  set west {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($stripe * $dbu))}]
    if {$x >= $middle} { lappend east [list $band $x $inst] } else { lappend west [list $band $x $inst] }
  }
  set order {}
  set flip 0
  foreach {half direction} [list $east -decreasing $west -increasing] {
    set bands [lsort -integer -unique $direction [lmap item $half { lindex $item 0 }]]
    foreach band $bands {
      set row [lsearch -all -inline -index 0 -integer $half $band]
      set row [lsort -integer -index 1 [expr {$flip ? "-decreasing" : "-increasing"}] $row]
      foreach item $row { lappend order [lindex $item 2] }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Chain 0 links the clk registers and chain 1 the ring_clk registers. SDFH
# has only QN, so every link inverts.
foreach {chain clock} {0 clk 1 ring_clk} {
  # Collect the chain's registers
  set insts {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend insts $inst }
  }
  if {![llength $insts]} {
    utl::error FLW 931 "Scan stitch: no scan flops on $clock."
  }
  set order [loop_order $block $insts 5.0]

  # End on a register that is no synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *sync_meta* [[lindex $order $last] getName]]} { incr last -1 }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Start after the hardened blocks' chain, or at scan_in
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set source [expr {$out_net eq "NULL" ? "" : [source_cell $out_net]}]
  # Rename the blocks' net, which would otherwise keep the port's name after
  # the port moves to the last flop and be written as a second driver of it.
  if {$source ne "" && ![string match TIE* $source]} {
    $out_net rename "scan_chain${chain}_blocks"
    set previous $out_net

    # Enter the blocks' chain through the register nearest scan_in
    # The port's budget then covers only the wire to that register, and the
    # long run to the first block is a register-to-register path.
    set in_net [port_net $block "scan_in\[$chain\]"]
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set head ""
    set head_distance 0
    foreach inst [lrange $order 0 end-1] {
      if {[string match *sync* [$inst getName]]} { continue }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$head eq "" || $distance < $head_distance} {
        set head $inst
        set head_distance $distance
      }
    }
    set order [lsearch -all -inline -not -exact $order $head]
    set head_net [output_net $head]
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $head_net
      }
    }
    set term [$head findITerm SI]
    $term disconnect
    $term connect $in_net
    utl::info FLW 933 [format "Scan stitch: chain %d enters through %s, %.1f um from scan_in." \
      $chain [$head getName] [expr {$head_distance / double($dbu)}]]
  } else {
    set previous [port_net $block "scan_in\[$chain\]"]
  }

  # Link the registers and scan_out
  foreach inst $order {
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $previous
    set previous [output_net $inst]
  }
  detach_output $block "scan_out\[$chain\]"

  # Drive scan_out through a port buffer next to its pin
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out${chain}_buffer]
  set port_net [odb::dbNet_create $block scan_out${chain}_port]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # Receive scan_in through a port buffer next to its pin
  # The port had no load when the flow buffered the ports, so it got no
  # buffer there, and a hold buffer that repair may or may not add is no
  # port buffer to count on.
  # The port's new net takes the port's name, because write_verilog joins
  # an input port only to a net of its own name.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set chain_net [$port getNet]
  $chain_net rename "scan_in${chain}_chain"
  $port disconnect
  set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_in${chain}_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $chain_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "Scan stitch: chain $chain on $clock links [llength $order] flops, last [[lindex $order end] getName]."
}
