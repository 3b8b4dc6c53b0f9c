# Scan chain facts

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set level [$block getName]
set out $::env(SCAN_OUT)
file mkdir $out
set failures 0
puts "scan_chains: $level from $::env(SCAN_ODB)"

# Read the hardened blocks' chain facts
# A chain that passes a block counts the block's flops and inversions.
array set block_chain {}
if {[info exists ::env(SCAN_BLOCK_FACTS)]} {
  foreach facts_file $::env(SCAN_BLOCK_FACTS) {
    set facts [open $facts_file]
    set block_name ""
    while {[gets $facts line] >= 0} {
      if {[regexp {^level (\S+)$} $line -> block_name]} continue
      if {[regexp {^chain (\d+) length (\d+) inversions (\d+)} $line -> chain length inversions]} {
        set block_chain($block_name,$chain) [list $length $inversions]
      }
    }
    close $facts
  }
}

# Count the scan flops and the hardened blocks
set scan_flops 0
set hardened {}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} { incr scan_flops }
  if {[$master isBlock] && [info exists block_chain([$master getName],0)]} { lappend hardened [$inst getName] }
  incr instances
}

# Walk each chain back from scan_out
# The walk follows the driver of each net, so it reads the stitching as built,
# through buffers, inverters and the hardened blocks' chains.
set chained {}
set facts [open $out/chains.txt w]
puts $facts "level $level"
puts $facts "flops $scan_flops"
foreach chain {0 1} {
  set order {}
  set flops 0
  set spares 0
  set inversions 0
  set length 0
  set hops {}
  set broken ""
  set term [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set steps 0
  while {$broken eq ""} {
    if {$net eq "NULL"} { set broken "an unconnected pin"; break }
    if {[incr steps] > $instances} { set broken "a loop"; break }

    # Stop at the chain's input port
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port eq "scan_in\[$chain\]"} break
    if {$port ne ""} { set broken "port $port"; break }

    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { set broken "undriven net [$net getName]"; break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      # Step back over a scan flop, which inverts
      if {[dict exists $chained [$inst getName]]} { set broken "[$inst getName] twice"; break }
      dict set chained [$inst getName] $chain
      lappend order [$inst getName]
      incr flops
      if {[string match spare_* [$inst getName]]} { incr spares }
      incr length
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[info exists block_chain($master,$chain)] && $pin eq "scan_out\[$chain\]"} {
      # Step back over a hardened block's chain
      lassign $block_chain($master,$chain) block_length block_inversions
      lappend order "[$inst getName] ($block_length flops)"
      lappend hops [$inst getName]
      incr length $block_length
      incr inversions $block_inversions
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } else {
      set broken "$master [$inst getName] pin $pin"
    }
  }

  # Record the chain in shift order
  set listing [open $out/chain_$chain.txt w]
  foreach name [lreverse $order] { puts $listing $name }
  close $listing
  if {$broken ne ""} {
    puts "scan_chains: FAIL chain $chain: walking back from scan_out\[$chain\] after $flops flops, reached $broken"
    incr failures
    continue
  }
  set hop_order [expr {[llength $hops] ? [join [lreverse $hops] ,] : "-"}]
  puts $facts "chain $chain length $length inversions $inversions flops $flops blocks $hop_order spares $spares"
  puts "scan_chains: chain $chain: length $length, $inversions inversions, $flops flops of $level ($spares spare), blocks $hop_order"

  # Check that every hardened block is passed once
  if {[llength [lsort -unique $hops]] != [llength $hardened] || [llength $hops] != [llength $hardened]} {
    puts "scan_chains: FAIL chain $chain passes [llength $hops] hardened blocks, the level has [llength $hardened]"
    incr failures
  }
}
close $facts

# Check that every scan flop is on a chain
set unchained [expr {$scan_flops - [dict size $chained]}]
if {$unchained} {
  puts "scan_chains: FAIL $unchained of $scan_flops scan flops are on no chain"
  incr failures
} else {
  puts "scan_chains: all $scan_flops scan flops are on a chain"
}

# Check that scan_en reaches every scan flop, clock gate and block
# The trace passes buffers only, so the enable is never gated or inverted.
proc from_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set gates 0
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|ICG)} $master -> kind]} {
    set pin SE
  } elseif {[$inst getName] in $hardened} {
    set pin scan_en
  } else {
    continue
  }
  if {[string match ICG* $master]} { incr gates }
  if {![from_port [[$inst findITerm $pin] getNet] scan_en]} { lappend loose [$inst getName] }
}
if {[llength $loose]} {
  puts "scan_chains: FAIL [llength $loose] scan flops, clock gates or blocks take their enable from elsewhere than scan_en, first [lindex $loose 0]"
  incr failures
} else {
  puts "scan_chains: scan_en drives $scan_flops scan flops, $gates clock gates and [llength $hardened] blocks"
}

# Check that no net takes a port's name without being its net
# write_verilog names both after the port, which joins them in the netlist.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "scan_chains: FAIL net [$net getName] is not port [$bterm getName]'s net but has its name, so the netlist joins them"
    incr failures
  }
}

# Write the netlist
write_verilog $out/$level.v
puts "scan_chains: netlist $out/$level.v"

# Write empty models of the cells without signal pins
# Taps, fillers and decaps have no Liberty function, so the cell models lack them.
set physical [open $out/physical_cells.v w]
set written {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $written} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} {
    puts $physical "module [$master getName] (); endmodule"
    lappend written [$master getName]
  }
}
close $physical

# Write the bench's instance of the level
# Ports outside the scan test are tied low and outputs other than scan_out left open.
set inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
  set base [regsub {\[\d+\]$} [$bterm getName] {}]
  if {$base ni $inputs} { lappend inputs $base }
}
set bench_nets {clk clk ring_clk ring_clk scan_en scan_en scan_in scan_in rst_n reset_n ring_rst_n reset_n}
set instance [open $out/dut.svh w]
puts $instance "  $level dut ("
foreach port [lsort $inputs] {
  set connection [expr {[dict exists $bench_nets $port] ? [dict get $bench_nets $port] : "'0"}]
  puts $instance "    .$port ($connection),"
}
puts $instance "    .scan_out (scan_out)"
puts $instance "  );"
close $instance

if {$failures} {
  puts "scan_chains: FAIL $failures problems"
  exit 1
}
puts "scan_chains: PASS"
exit 0
