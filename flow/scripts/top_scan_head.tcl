# Top: start each scan chain at a port register
#
# The stitch enters the rows' chain through the register nearest scan_in. In
# func, the path from scan_in to that register's SI pin is timed from the
# mean clock arrival at the port registers, as the header inputs are, so the
# register joins the port registers, which must lie within 30 ps of their
# mean. The nearest register may sit on another branch of the tree: in the
# build of 558b705 it was u_header.header_count[15], 40.6 ps before the
# port registers' mean at SS. This step moves the head of each chain to the
# port register of the chain's clock nearest scan_in, and links the old head
# after it, so the chain keeps every register and adds none to the port set.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers on the functional ports' paths
# A register is on a port path where a functional input port (hdr_, alert_
# or ring_, not ring_clk or ring_rst_n) reaches its D pin through buffers
# and inverters, or where its QN reaches such an output port through them.
proc top_port_registers {block} {
  set registers {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^(hdr_|alert_|ring_)} $name] || $name in {ring_clk ring_rst_n}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[$term getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[$inst findITerm SI] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "D"} { dict set registers [$inst getName] 1 }
          } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend nets $out }
          }
        }
      }
    } else {
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
          dict set registers [$inst getName] 1
          break
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return $registers
}

# The scan flop whose SI pin is on a net, other than one to skip
proc top_scan_load {net skip} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set inst [$iterm getInst]
    if {$inst ne $skip} { lappend found $inst }
  }
  return $found
}

set port_regs [top_port_registers $block]
if {![dict size $port_regs]} {
  utl::error FLW 1311 "Top scan head: no register on a port path."
}
set moved 0
foreach {chain clock} {0 clk 1 ring_clk} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [$block findInst scan_in${chain}_buffer]
  if {$port eq "NULL" || $buffer eq "NULL"} {
    utl::error FLW 1312 "Top scan head: scan_in\[$chain\] has no port buffer from the stitch."
  }
  set chain_net [[$buffer findITerm Y] getNet]
  set heads [top_scan_load $chain_net ""]
  if {[llength $heads] != 1} {
    utl::error FLW 1313 "Top scan head: scan_in\[$chain\] reaches [llength $heads] SI pins, not 1."
  }
  set head [lindex $heads 0]
  if {[dict exists $port_regs [$head getName]]} {
    utl::info FLW 1314 "Top scan head: chain $chain starts at [$head getName], a port register."
    continue
  }

  # The port register of this clock nearest the pin, not the chain's last flop
  set clock_regs {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    dict set clock_regs [get_full_name $cell] 1
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set best ""
  set best_distance 0
  foreach name [dict keys $port_regs] {
    if {![dict exists $clock_regs $name] || [string match *sync* $name]} continue
    set inst [$block findInst $name]
    set out_net [[$inst findITerm QN] getNet]
    if {$out_net eq "NULL" || [llength [top_scan_load $out_net $inst]] != 1} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 1315 "Top scan head: chain $chain on $clock has no port register to start at; [$head getName] stays."
    continue
  }

  # Before: scan_in -> head ... A -> best -> B ...; after: scan_in -> best -> head ... A -> B ...
  set best_si [$best findITerm SI]
  set before_net [$best_si getNet]
  set best_out [[$best findITerm QN] getNet]
  set next [lindex [top_scan_load $best_out $best] 0]
  set head_si [$head findITerm SI]
  set next_si [$next findITerm SI]
  $best_si disconnect
  $head_si disconnect
  $next_si disconnect
  $best_si connect $chain_net
  $head_si connect $best_out
  $next_si connect $before_net
  incr moved
  utl::info FLW 1316 [format "Top scan head: chain %d now starts at %s, a port register %.1f um from scan_in, then %s." \
    $chain [$best getName] [expr {$best_distance / double($dbu)}] [$head getName]]
}
utl::info FLW 1317 "Top scan head: $moved chain heads moved."
