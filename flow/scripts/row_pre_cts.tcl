# Row clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire resistance (51 ohm/um) is that of the thin
# layers, while the tree is routed mostly on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Take the register file clock gates off the tree
# Each macro port has its own clock gate beside its clock pin. The tree
# builder would balance the gates with the flops, while they must clock the
# macros ahead of them. They are joined to the clock port again in the
# post-tree hook, and sized up here because one gate drives a 25 fF pin.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    set net [[$inst findITerm $name] getNet]
    set gate NULL
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 1102 "Clock tree: [$inst getName]/$name is not driven by a clock gate."
    }
    $net setSigType CLOCK
    $gate swapMaster $gate_master
    [$gate findITerm CLK] disconnect
    incr detached
  }
}
utl::info FLW 1101 "Clock tree: $detached register file clock gates taken off the tree."
